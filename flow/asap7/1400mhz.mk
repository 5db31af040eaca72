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
