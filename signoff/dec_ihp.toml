include = "signoff/dec_ihp.limits.toml"
design = "designs/dec_ihp.json"

[files]
synth = "build/ihp/synth/raisin_dec.v"
def = "build/ihp/final/raisin_dec.def"
gds = "build/ihp/final/raisin_dec.gds"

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
