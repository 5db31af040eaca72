# ASAP7 1.4 GHz speed grade: release 1.3's function in the 1.2 GHz grade's
# slot, with clk_adc at 714.2 ps

export DESIGN_JSON = designs/dec_asap7_1400mhz.json
BUILD = build/asap7_1400mhz
LEVEL = dec_asap7_1400mhz

# Clock
export ADC_PERIOD = 714.2

# Floorplan
# The die, the regions and the signal pins are the 1.2 GHz grade's, so the
# starting utilization follows from this grade's netlist.
export FLOORPLAN_REFERENCE_DEF = build/asap7/floorplan.def
START_UTILIZATION = 0.57 0.65

# Clock structure
# Every clock gate is a root of its own. Under a region tap the tree builder
# left the registers behind small gates up to 28 ps later than the tap's own
# registers (half-band 1), which the balance of the roots cannot see. Each
# change of the balance also moves the other roots on its spine net, so the
# roots are trimmed one at a time afterwards.
export CLOCK_GATE_ROOT_MIN = 1
export CLOCK_BALANCE_TRIM = 40

# Both presetn synchronizers at the pin, beside the register bus
export APB_RESET_AT_PIN = 1

# Spare cells
# Clusters in proportion to each region's registers; doc/implementation.rst
# derives the kinds, the count and the distance that they must keep.
export SPARE_CLUSTERS = 44
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = $(foreach cell,INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO21x1 AO22x1 OA21x2 OA22x2 \
  XOR2x1 XNOR2x1 SDFHx1 TIEHIx1,$(cell)_ASAP7_75t_R)
# The farthest a register may lie from a cluster's centre, in um
export SPARE_DISTANCE = 16.5
