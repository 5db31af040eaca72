include = "signoff/dec_ihp_spares.limits.toml"
design = "eco/eco4/dec_ihp_spares_eco4.json"

[files]
synth = "build/eco4/ihp_spares/synth/raisin_dec.v"
def = "build/eco4/ihp_spares/final/raisin_dec.def"
gds = "build/eco4/ihp_spares/final/raisin_dec.gds"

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
# writes) are removed. The three clock leaf buffers that the new registers
# need on IHP are new cells of the tree.
[frozen]
start = "build/eco3/ihp_spares/final/raisin_dec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["crossings.bank_stage_*", "crossings.bank_staged$_DFF_P_", "crossings.bank_settled$_DFF_P_", "crossings.apb_reset_passed$_DFF_P_", "crossings.apb_reset_seen_sync.*", "eco4_clkbuf_leaf_*", "crossings._0584_", "crossings._0583_", "crossings._0566_", "crossings._0565_", "crossings._0590_", "crossings._0589_", "crossings._0569_", "crossings._0568_", "crossings._0593_", "crossings._0592_", "crossings._0572_", "crossings._0571_", "crossings._0595_", "crossings._0594_", "crossings._0574_", "crossings._0573_", "crossings._0597_", "crossings._0596_", "crossings._0576_", "crossings._0575_", "crossings._0654_", "crossings._0653_", "crossings._0621_", "crossings._0620_", "crossings._0656_", "crossings._0655_", "crossings._0623_", "crossings._0622_", "crossings._0658_", "crossings._0657_", "crossings._0625_", "crossings._0624_", "crossings._0660_", "crossings._0659_", "crossings._0627_", "crossings._0626_", "crossings._0662_", "crossings._0661_", "crossings._0629_", "crossings._0628_", "crossings._0664_", "crossings._0663_", "crossings._0631_", "crossings._0630_", "crossings._0666_", "crossings._0665_", "crossings._0633_", "crossings._0632_", "crossings._0668_", "crossings._0667_", "crossings._0635_", "crossings._0634_", "crossings._0670_", "crossings._0669_", "crossings._0637_", "crossings._0636_", "crossings._0672_", "crossings._0671_", "rebuffer484", "crossings._0639_", "crossings._0638_", "fanout6463", "fanout6285", "rebuffer1500", "crossings._0673_", "crossings._0599_", "crossings._0641_", "crossings._0640_", "crossings._0675_", "crossings._0674_", "crossings._0643_", "crossings._0642_", "crossings._0677_", "crossings._0676_", "crossings._0646_", "crossings._0645_", "crossings._0644_", "crossings._0679_", "crossings._0678_", "crossings._0648_", "crossings._0647_", "crossings._0681_", "crossings._0680_", "crossings._0650_", "crossings._0649_", "crossings._0683_", "crossings._0682_", "crossings._0652_", "crossings._0651_", "rebuffer494", "crossings._0613_", "crossings._0612_", "rebuffer1827", "rebuffer1824", "crossings._0602_", "crossings._0601_", "crossings._0600_", "crossings._0615_", "crossings._0614_", "crossings._0605_", "crossings._0604_", "crossings._0603_", "crossings._0617_", "crossings._0616_", "rebuffer1825", "crossings._0607_", "crossings._0606_", "crossings._0570_", "crossings._0559_", "crossings._0619_", "crossings._0618_", "rebuffer3209", "crossings._0611_", "crossings._0610_", "crossings._0609_", "crossings._0608_", "rebuffer1499", "rebuffer486", "rebuffer485", "crossings._0699_", "crossings._0698_", "crossings._0581_", "rebuffer1826", "rebuffer1822", "crossings._0580_", "rebuffer480", "crossings._0697_", "crossings._0696_", "rebuffer1501", "crossings._0688_", "crossings._0687_", "crossings._0579_", "crossings._0689_", "crossings._0686_", "crossings._0562_"]
reason = "the ports, the pin shapes and their order and the outline stay so that the chip's own layout is unchanged; every cell of ECO 3's layout keeps its place and the clock tree its cells, so that only the cells of the change are placed and only the nets that they touch are routed again"
