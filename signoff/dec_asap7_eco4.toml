include = "signoff/dec_asap7.limits.toml"
design = "eco/eco4/dec_asap7_eco4.json"

[files]
synth = "build/eco4/asap7/synth/raisin_dec.v"
def = "build/eco4/asap7/final/raisin_dec.def"
gds = "build/eco4/asap7/final/raisin_dec.gds"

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
scheme = "synchroniser"
from = ["apb_reset.held"]
reason = "the pclk side's reset, taken from its own synchroniser, through a two-flop dec_sync into clk_adc, where the bank's receiving side waits to see it asserted and released (ECO 4)"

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

# ECO 4 starts from ECO 3's final layout. Every cell keeps its place and
# master and the clock tree its cells; the 31 registers that the change adds
# are new sinks of that tree, and the gates that fed only the old inputs of
# the changed registers (the swept list of the patch that eco/eco1/cones.py
# writes) are removed.
[frozen]
start = "build/eco3/asap7/final/raisin_dec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["crossings.bank_stage_*", "crossings.bank_staged$_DFF_P_", "crossings.bank_settled$_DFF_P_", "crossings.apb_reset_passed$_DFF_P_", "crossings.apb_reset_seen_sync.*", "crossings._466_", "crossings._450_", "crossings._467_", "crossings._453_", "crossings._451_", "crossings._452_", "crossings._468_", "crossings._455_", "crossings._469_", "crossings._458_", "crossings._457_", "crossings._456_", "crossings._470_", "crossings._460_", "crossings._531_", "crossings._484_", "crossings._487_", "crossings._486_", "crossings._532_", "crossings._488_", "crossings._490_", "crossings._489_", "crossings._533_", "crossings._493_", "crossings._492_", "crossings._534_", "crossings._495_", "crossings._494_", "crossings._535_", "crossings._496_", "crossings._498_", "crossings._497_", "crossings._536_", "crossings._499_", "crossings._501_", "crossings._500_", "crossings._537_", "crossings._504_", "crossings._503_", "crossings._538_", "crossings._505_", "crossings._507_", "crossings._506_", "crossings._539_", "crossings._510_", "crossings._509_", "crossings._540_", "crossings._511_", "crossings._513_", "crossings._512_", "crossings._541_", "crossings._514_", "crossings._516_", "crossings._515_", "crossings._542_", "crossings._517_", "crossings._519_", "crossings._518_", "crossings._543_", "crossings._522_", "crossings._521_", "crossings._520_", "crossings._544_", "crossings._525_", "crossings._524_", "crossings._523_", "crossings._545_", "crossings._528_", "crossings._546_", "crossings._530_", "rebuffer801", "crossings._480_", "crossings._472_", "crossings._481_", "crossings._474_", "crossings._482_", "crossings._475_", "crossings._477_", "crossings._476_", "crossings._483_", "crossings._479_", "crossings._566_", "rebuffer802", "crossings._465_", "crossings._464_", "crossings._564_", "crossings._449_", "crossings._446_", "crossings._555_", "crossings._557_", "crossings._554_", "crossings._553_", "eco3_gate_1", "crossings._463_", "crossings._461_", "crossings._551_", "crossings._485_"]
reason = "the ports, the pin shapes and their order and the outline stay so that the chip's own layout is unchanged; every cell of ECO 3's layout keeps its place and the clock tree its cells, so that only the cells of the change are placed and only the nets that they touch are routed again"
