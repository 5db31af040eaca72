# ASAP7 compact derivative at 1.2 GHz: ECO 2's function in a smaller 5:1
# strip, with spare cells, for the eight-channel radio

export DESIGN_JSON = designs/dec_asap7_compact.json
BUILD = build/asap7_compact
LEVEL = dec_asap7_compact

# Floorplan
# The core holds the netlist with its scan flops, the spares and the taps at
# 70% at least. Its width is a whole number of M7 strap pitches. doc/implementation.rst
# (Compact derivative) derives the outline and the region limit.
export FLOORPLAN_UTILIZATION = 0.70
export FLOORPLAN_WIDTH_STEP = 10.8
START_UTILIZATION = 0.70 0.74
PLACED_UTILIZATION = 0.70 0.82
PLANNED_REGION_UTILIZATION = 0.78
FINAL_REGION_UTILIZATION = 0.85
# Sides, layers and order of the signal pins are release 1.3's, which are
# release 1.2's floorplan's
export PIN_ORDER_REFERENCE_DEF = build/asap7/floorplan.def
# The LMS unit joins the correlators' tier above the lanes, and its copies of
# each lane's coefficients stand in that lane, with lane 0's copy of the
# previous word's last fine code.
export LMS_BLOCK = correlators
export LANE_REGISTERS = 1
# The port-register tier grows most (1.24 to 1.26 times) and keeps at least
# seven rows, which leaves it about 73% full at the end.
export FRONT_MIN_ROWS = 7

# Placement
# The placer's target density sits above the 73% of the core that the
# cells take at the start.
export PLACE_DENSITY = 0.80

# Both presetn synchronizers at the pin, beside the register bus
export APB_RESET_AT_PIN = 1

# Spare cells, release 1.5's population, clusters in proportion to each
# region's registers
export SPARE_CLUSTERS = 44
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = $(foreach cell,INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO21x1 AO22x1 OA21x2 OA22x2 \
  XOR2x1 XNOR2x1 SDFHx1 TIEHIx1,$(cell)_ASAP7_75t_R)
# The farthest a register may lie from a cluster's centre at 833.3 ps, in um
export SPARE_DISTANCE = 21.8

# Clock tree
# LVT leaf buffers instead of the RVT ones of the 1.2 GHz block: with RVT
# leaves the latest register sat at 190.4 ps at SS (run 22), over release
# 1.3's 186.1 ps, and the leaves are the one level that every root shares.
export CTS_LEAF_BUFFER = BUFx6f_ASAP7_75t_L

# Power
# Cells on paths with slack to spare are sized down at global route, keeping
# 5 ps of setup slack for the routes (run 22: 0.02 mW less at SS).
export POWER_RECOVERY = 100
export POWER_RECOVERY_MARGIN = 5
