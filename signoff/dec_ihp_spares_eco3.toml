include = "signoff/dec_ihp_spares.limits.toml"
design = "eco/eco3/dec_ihp_spares_eco3.json"

[files]
synth = "build/eco3/ihp_spares/synth/raisin_dec.v"
def = "build/eco3/ihp_spares/final/raisin_dec.def"
gds = "build/eco3/ihp_spares/final/raisin_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/raisin_dec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raisin_dec.sdc"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports keep half of each period outside in functional mode too, as
# in the shift mode above.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n", "presetn"]
modes = ["func"]
reason = "each reset enters its domains through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "presetn"]
modes = ["shift"]
reason = "in test mode the tester drives the resets past the synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["crossings.bank_request", "crossings.bank_acknowledge", "crossings.coef_request", "crossings.coef_acknowledge", "crossings.overflow_request", "crossings.overflow_acknowledge"]
reason = "handshake toggles, each through a two-flop dec_sync into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["crossings.saturated_request", "crossings.saturated_acknowledge"]
reason = "the saturation handshake of ECO 1: request and acknowledge toggles, each through a two-flop dec_sync into the other clock, as for overflow"

[[crossing]]
scheme = "qualified"
from = ["crossings.bank_hold_step", "crossings.bank_hold_dump", "crossings.bank_hold_delay", "crossings.bank_hold_freeze"]
to = ["crossings.bank_step", "crossings.bank_dump", "crossings.bank_delay", "crossings.bank_freeze"]
reason = "configuration bank held still in pclk from the request toggle until its acknowledge returns; clk_adc loads it when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["crossings.coef_hold_g", "crossings.coef_hold_c"]
to = ["crossings.mirror_g", "crossings.mirror_c"]
reason = "coefficient pair held still in clk_adc from the request toggle until its acknowledge returns; the pclk mirror loads it when the synchronized request differs from its acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register bus answers on the first selected cycle whatever apb_penable is, and no register has bits above 15"

[power]
mode = "func"

# ECO 3 is made on ECO 2's final layout of the second base in metal alone.
[frozen]
start = "build/eco2/ihp_spares/final/raisin_dec.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only change: the ports, the pin shapes and their order and the outline stay so that the satellite chip's own layout is unchanged; the base layers, fill included, and the clock tree stay so that no new cell masks are made and the clock's timing is the base's; the wires, vias, fill and power grid from Metal4 up stay so that only the masks of Metal1 to Metal3 and Via1 and Via2 are remade"
