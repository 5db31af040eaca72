include = "signoff/dec_asap7.limits.toml"
design = "designs/dec_asap7.json"

[files]
synth = "build/asap7/synth/raisin_dec.v"
def = "build/asap7/final/raisin_dec.def"
gds = "build/asap7/final/raisin_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/raisin_dec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raisin_dec.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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

[power]
mode = "func"
