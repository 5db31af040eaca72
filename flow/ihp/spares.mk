# IHP SG13G2 second base: ECO 1's function from synthesis in release 1.2's
# outline and pins, with spare cells, so that later changes are made in
# metal alone, and with metal fill in its GDS

export DESIGN_JSON = designs/dec_ihp_spares.json
BUILD = build/ihp_spares
LEVEL = dec_ihp_spares

# Floorplan
# The die, the regions and the signal pins are release 1.2's, so the
# starting utilization follows from this netlist and its spares.
export FLOORPLAN_REFERENCE_DEF = build/ihp/floorplan.def
START_UTILIZATION = 0.57 0.63

# Both presetn synchronizers at the pin, beside the register bus
export APB_RESET_AT_PIN = 1

# Spare cells
# Clusters in proportion to each region's registers; doc/implementation.rst
# (Second IHP base) derives the kinds, the count and the distance that they
# must keep.
export SPARE_CLUSTERS = 45
# The grid spans the box around each region's boxes, so that half-band 2's
# arm under the output block is served (run 25: a register there lay
# 198.4 um from the clusters of the largest box alone).
export SPARE_GRID_BOX = bound
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_CELLS = $(foreach cell,inv_1 inv_1 buf_1 nand2_1 nand2_1 nor2_1 nor2_1 a21o_1 a21oi_1 a22oi_1 o21ai_1 \
  xor2_1 xnor2_1 sdfrbpq_1 tiehi,sg13g2_$(cell))
# The farthest a register may lie from a cluster's centre at 5.556 ns, in um
export SPARE_DISTANCE = 196

# Clock structure
# After the pass over all roots, the root furthest from the aim is trimmed
# alone, one at a time, until the roots' middles lie within 90 ps. Release
# 1.2's pass alone left them 102 ps apart, and the first trial's 108 ps,
# which the routed tree turned into 163.8 ps of skew (run 25).
export CLOCK_BALANCE_TRIM = 40
export CLOCK_BALANCE_TOLERANCE = 0.09

# Hold
# The sign-off timer puts the scan_in ports' reference arrival about 35 ps
# later at the fast corner than the flow's timer does, and the late clock
# of the LMS gate's delay cell later again; with 30 ps of margin scan_in[5]
# missed by 2.3 ps (run 25). Every repair keeps 80 ps.
export HOLD_MARGIN = 0.08

# Metal fill in the GDS's top cell, every layer that the kit's density
# rules count
export METAL_FILL = 1
