# ASAP7 settings for the layout flow

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export KIT_NAME = ASAP7
export DESIGN_JSON = designs/dec_asap7.json

# Libraries
# Synthesis and closure mix the RVT, LVT and SLVT libraries.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
export SLOW_LIB_FILES = $(call asap7_libs,SS)
export TYPICAL_LIB_FILES = $(call asap7_libs,TT)
export FAST_LIB_FILES = $(call asap7_libs,FF)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis
# Only the rising-edge flops with a scan twin (DFFHQN, later SDFH) are allowed.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export TIE_LOW = TIELOx1_ASAP7_75t_R L

# Floorplan
export SITE = asap7sc7p5t
export CORE_MARGIN = 1.08
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export ROUTING_LAYERS = M2-M7

# Grid
export RAIL_LAYERS = M1 M2
export RAIL_WIDTH = 0.018
export RAIL_STRAP_LAYER = M7
export RAIL_STRAP_WIDTH = 0.544
export RAIL_STRAP_CUT_PITCH = 0.078 0.078
export RAIL_STRAP_PITCH = 10.8
export MESH_LAYER_HORIZONTAL = M8
export MESH_LAYER_VERTICAL = M9
export MESH_WIDTH = 1.6
export MESH_PITCH_HORIZONTAL = 10.8
export MESH_PITCH_VERTICAL = 10.8
export MESH_CUT_PITCH = 0.114 0.114
export SUPPLY_PIN_LAYER = M9

# Scan
export SCAN_SWAP_FROM = ^DFFHQN(x[123]_ASAP7_75t_.*)$$
export SCAN_SWAP_TO = SDFH\1
export SCAN_ENABLE_PIN = SE
# The scan flop has only QN, so every stage of a chain inverts.
export SCAN_IN_PIN = SI
export SCAN_OUT_PIN = QN

# Regions
# Growth of each region from synthesis to the routed layout, the growth column
# of the region table of run 13; blocks not named take the default.
export REGION_GROWTH = front 1.26 control 1.06 correlators 1.05 sinc4 1.05 output 1.06
export REGION_GROWTH_DEFAULT = 1.04
export CHANNEL_WIDTH = 1.296

# Placement
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export PLACE_DENSITY = 0.70
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# Clock structure: spine drivers at the pin, region taps and large clock
# gates as roots, a tree from each root, then the roots balanced by cell choice
export CLOCK_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_SPINE_FANOUT = 16
export CLOCK_GATE_ROOT_MIN = 100
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_CLOCK_PIN = CLK
export CLOCK_GATE_OUTPUT_PIN = GCLK
export CLOCK_GATE_ROOT_CELL = ICGx6p67DC_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_MAX_FANOUT = 
# Tap cells from fastest to slowest, gate cells in any order, and delay cells ahead of an early root from the least to the most delay.
# The balance stops the flow where the roots' middle arrivals end further
# apart than the tolerance, and passes over a cell whose output slew exceeds
# the limit (ps).
export CLOCK_TAP_CELLS = $(foreach cell,BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R,$(cell))
export CLOCK_GATE_CELLS = $(foreach cell,ICGx8DC ICGx6p67DC ICGx4DC ICGx4 ICGx3 ICGx2,$(cell)_ASAP7_75t_L)
export CLOCK_DELAY_CELLS = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_R \
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
export CLOCK_ROOT_MAX_SLEW = 80
export CLOCK_BALANCE_TOLERANCE = 12
export CLOCK_LAYERS = M5-M7
# The width tables of M4 to M7 hold no width between one and five times the
# minimum. With a double-width rule the router drew both spine nets at the
# default width and spacing along their whole length, so here the spine
# doubles only the spacing.
export CLOCK_SPINE_WIDTH = 1
# Clock tree and repair, in ps
export CTS_MAX_SKEW = 30
# The tree takes LVT buffers. The builder's own choice was SLVT, whose 341
# cells the leakage recovery never touches; LVT costs 13 ps of insertion.
export CTS_BUFFERS = $(foreach size,4 6f 8,BUFx$(size)_ASAP7_75t_L)
export CTS_LEAF_BUFFER = BUFx6f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5

# Routing
# The kit has no antenna rules.
export ROUTING_ADJUSTMENTS = M2-M7 0.25
export DIODE_CELL =
export ANTENNA_MARGIN =

# Leakage recovery, flavours from fast to slow
export VT_SUFFIXES = _SL _L _R
export RECOVERY_SETUP_MARGIN = 10

# Fill and GDS
# Decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_LAYER_MAP =
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
