# Raisin-DEC on IHP SG13G2, second base with spare cells and metal fill:
# the specification's limits, with the kit's density rules after fill
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[decks]
density = true

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 5.5555
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.17]

[[timing.port]]
name = ["mod_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_clocks_per_sample"
max = 4.0

# Outline, fixed at RTL freeze: a 5:1 die at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1040000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.9
max = 5.1
