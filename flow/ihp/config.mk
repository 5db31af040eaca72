# IHP SG13G2 settings for the layout flow

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_NAME = IHP SG13G2
export DESIGN_JSON = designs/dec_ihp.json

# Libraries
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Synthesis
# Scan flops, latches and clock gates stay out; the RTL places its own gates.
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export TIE_HIGH = sg13g2_tiehi L_HI
export TIE_LOW = sg13g2_tielo L_LO

# Floorplan
# The kit needs no tap cells.
export SITE = CoreSite
export CORE_MARGIN = 3.78
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
export TAP_CELL =
export TAP_DISTANCE =
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export ROUTING_LAYERS = Metal2-Metal5

# Grid
export RAIL_LAYERS = Metal1
export RAIL_WIDTH = 0.44
export RAIL_STRAP_LAYER =
export RAIL_STRAP_WIDTH =
export RAIL_STRAP_CUT_PITCH =
export RAIL_STRAP_PITCH =
export MESH_LAYER_HORIZONTAL = TopMetal2
export MESH_LAYER_VERTICAL = TopMetal1
export MESH_WIDTH = 2.2
export MESH_PITCH_HORIZONTAL = 37.8
export MESH_PITCH_VERTICAL = 37.8
export MESH_CUT_PITCH =
export SUPPLY_PIN_LAYER = TopMetal2

# Scan
export SCAN_SWAP_FROM = ^sg13g2_(dfrbpq?_[12])$$
export SCAN_SWAP_TO = sg13g2_s\1
export SCAN_ENABLE_PIN = SCE
export SCAN_IN_PIN = SCD
export SCAN_OUT_PIN = Q

# Regions
# Growth of each region from synthesis to the routed layout, the growth column
# of the region table of run 13; blocks not named take the default.
export REGION_GROWTH = front 1.21 lane2 1.09 correlators 1.09 sinc4 1.08 halfband1 1.09 output 1.10
export REGION_GROWTH_DEFAULT = 1.07
export CHANNEL_WIDTH = 14.4

# Placement
export PNR_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*
export PLACE_DENSITY = 0.70
export PORT_BUFFER = sg13g2_buf_2

# Clock structure: spine drivers at the pin, region taps and large clock
# gates as roots, a tree from each root, then the roots balanced by cell choice
export CLOCK_SPINE_BUFFER = sg13g2_buf_16
# Liberty limits every fanout to 8: the spine nets and the taps too.
export CLOCK_SPINE_FANOUT = 8
export CLOCK_GATE_ROOT_MIN = 64
export CLOCK_TAP_BUFFER = sg13g2_buf_8
export CLOCK_GATE_CLOCK_PIN = CLK
export CLOCK_GATE_OUTPUT_PIN = GCLK
export CLOCK_GATE_ROOT_CELL = sg13g2_slgcp_1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_MAX_FANOUT = 8
# Tap cells from fastest to slowest, and delay cells ahead of an early root
# from the least to the most delay. The balance stops the flow where the roots' middle arrivals end
# further apart than the tolerance, and passes over a cell whose output slew
# exceeds the limit (ns).
export CLOCK_TAP_CELLS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CLOCK_GATE_CELLS =
export CLOCK_DELAY_CELLS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
export CLOCK_ROOT_MAX_SLEW = 0.6
export CLOCK_BALANCE_TOLERANCE = 0.15
export CLOCK_LAYERS = Metal4-Metal5
export CLOCK_SPINE_WIDTH = 2
# Clock tree and repair, in ns
export CTS_MAX_SKEW = 0.08
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER =
# Leaves of four-times buffers drive their eight registers at under half the
# internal power of the eight-times ones that the builder picked before.
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_BUFFER = sg13g2_buf_4
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.03

# Routing
# Metal2 and Metal3 get the most room kept free, which shortens detailed routing.
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 20

# Fill and GDS
# Decap cells break rule M1.b, so the rows get plain fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# Leakage recovery
# One threshold flavour, so no recovery stage. Set empty here, because make
# runs both kits from one parent whose environment holds the ASAP7 values.
export VT_SUFFIXES =
export RECOVERY_SETUP_MARGIN =
