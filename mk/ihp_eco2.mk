# ECO 2 on the second IHP base, from the project's root:
#   make -f mk/ihp_eco2.mk synth final checks
# The change is made in metal alone, as on the ASAP7 grade: the gates of
# eco/eco2/gates_ihp.tcl are wired from the base's spares, the nets whose
# connections change are routed again on Metal2 and Metal3 with every other
# wire held, the release's own final stage writes the views, and the GDS
# gets its fill again on Metal1 to Metal3 alone.

KIT = ihp
GRADE = spares
THREADS ?= 4

include tools/tools.mk
include mk/gate.mk
include flow/$(KIT)/config.mk
include flow/$(KIT)/$(GRADE).mk

export KIT THREADS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc

ECO = eco2
ECO_DIR = eco/$(ECO)
ECO_SRC = build/ihp_spares_eco2/src
ECO_DESIGN = $(ECO_DIR)/dec_ihp_spares_eco2.json
BASE_BUILD = build/ihp_spares
BASE = $(BASE_BUILD)/final/raisin_dec
ECO_BUILD = build/eco2/ihp_spares
FINAL = $(ECO_BUILD)/final/raisin_dec
LOGS = $(ECO_BUILD)/logs
REPORTS = $(ECO_BUILD)/reports

.PHONY: src base synth wired route final checks mask-check mask-check-bad fill-check pictures FORCE
.DELETE_ON_ERROR:

# The layers that the change may redraw
export ECO_TOP_LAYER = Metal3
export ECO_ROUTING_LAYERS = Metal2-Metal3
export ECO_GATES = $(ECO_DIR)/gates_ihp.tcl
# The library's fanout limit, which sign-off holds every net to
export ECO_MAX_FANOUT = 8

src:
	$(MAKE) -f mk/ihp_spares.mk src

# The base, rebuilt from its sources with its spares
FLOW = $(MAKE) -f mk/flow.mk KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS)
# The release's fill and final stages on the ECO's folder, and metal fill
# drawn again on the layers that the change may redraw, every other layer's
# fill taken from the base
ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=eco2 \
  FILL_KEEP_FROM=$(BASE).gds FILL_LAYERS=Metal1,Metal2,Metal3

base:
	$(FLOW) $(BASE).odb $(BASE).gds

# The patched RTL through the base's synthesis, the reference of the
# equivalence checks
synth: src
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

# Spares wired in; the touched nets lose their wires
wired: $(ECO_BUILD)/wired.odb
$(eval $(call gate,$(ECO_BUILD)/inputs,wired,$(BASE).odb $(ECO_DIR)/eco2.tcl $(ECO_GATES) flow/load.tcl,$(ECO_TOP_LAYER) $(ECO_MAX_FANOUT)))
$(ECO_BUILD)/wired.odb: $(ECO_BUILD)/inputs/wired.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 STAGE_IN=$(BASE).odb STAGE_OUT=$(basename $@) \
	  $(LAYOUT) $(ECO_DIR)/eco2.tcl > $(LOGS)/wired.log 2>&1 || { tail -30 $(LOGS)/wired.log; exit 1; }
$(ECO_BUILD)/wired.def: $(ECO_BUILD)/wired.odb

# Those nets routed in a scratch layout with every other net held, and
# spliced back
route: $(ECO_BUILD)/spliced.def
$(eval $(call gate,$(ECO_BUILD)/inputs,route_held,$(ECO_BUILD)/wired.def flow/route_held.tcl,$(ECO_ROUTING_LAYERS)))
$(ECO_BUILD)/route_held.def: $(ECO_BUILD)/inputs/route_held.sha256
	ROUTE_DEF_IN=$(ECO_BUILD)/wired.def ROUTE_DEF_OUT=$@ ROUTE_DRC=$(REPORTS)/route_held_drc.rpt \
	  $(LAYOUT) flow/route_held.tcl > $(LOGS)/route_held.log 2>&1 || { tail -30 $(LOGS)/route_held.log; exit 1; }
$(eval $(call gate,$(ECO_BUILD)/inputs,spliced,$(ECO_BUILD)/wired.def $(ECO_BUILD)/route_held.def flow/splice_nets.py,))
$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/inputs/spliced.sha256
	python3 flow/splice_nets.py $(ECO_BUILD)/wired.def $(ECO_BUILD)/route_held.def $@

# The spliced layout as the routed database of the release's fill stage
$(eval $(call gate,$(ECO_BUILD)/inputs,eco2_layout,$(ECO_BUILD)/spliced.def flow/load.tcl flow/load_routed.tcl,$(KIT)))
$(ECO_BUILD)/eco2.odb: $(ECO_BUILD)/inputs/eco2_layout.sha256
	REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_BUILD)/spliced.def STAGE_OUT=$(basename $@) \
	  $(LAYOUT) flow/load_routed.tcl > $(LOGS)/eco2.log 2>&1 || { tail -30 $(LOGS)/eco2.log; exit 1; }

final: $(ECO_BUILD)/eco2.odb
	$(FLOW) $(BASE).gds
	$(ECO_FLOW) $(FINAL).odb views gds $(ECO_BUILD)/final.png

# Masks against the base's GDS, fill included: only Metal1 to Metal3 and
# Via1 and Via2 may differ, every purpose of each
LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_COMPARE = python3 scripts/mask_compare.py $(BASE).gds $(FINAL).gds --tech $(LAYER_NAMES) --by-layer
mask-check: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	$(MASK_COMPARE) --may-change Metal1 Metal2 Metal3 Via1 Via2 > $(ECO_BUILD)/checks/masks.txt \
	  || { cat $(ECO_BUILD)/checks/masks.txt; exit 1; }
	cat $(ECO_BUILD)/checks/masks.txt

# The compare must fail where a changed layer is not allowed: the same GDS
# pair with Metal3 and Via2 left out of the list
mask-check-bad: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	! $(MASK_COMPARE) --may-change Metal1 Metal2 Via1 > $(ECO_BUILD)/checks/masks_bad.txt 2>&1
	grep '^FAIL layers outside Metal1 Metal2 Via1 differ: .*Metal3' $(ECO_BUILD)/checks/masks_bad.txt

# The fill taken from the base must be what the fill script draws from the
# ECO's own layers: every layer of a fresh fill of the whole ECO GDS equals
# the ECO's GDS
fill-check: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	python3 flow/metal_fill.py $(FINAL)_merged.gds $(ECO_BUILD)/checks/refilled.gds > $(ECO_BUILD)/checks/refill.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/checks/refill.log; exit 1; }
	python3 scripts/mask_compare.py $(FINAL).gds $(ECO_BUILD)/checks/refilled.gds --tech $(LAYER_NAMES) \
	  > $(ECO_BUILD)/checks/fill_check.txt || { cat $(ECO_BUILD)/checks/fill_check.txt; exit 1; }
	tail -2 $(ECO_BUILD)/checks/fill_check.txt

# Own checks on the ECO layout: scan shift through every chain, the
# four-state run of its final netlist, clocks, layout, the spares in use,
# the hand-off views, the LEF against the base's, density, the masks, the
# fill and the workload power
ECO_CHECKS = build/eco2/checks/ihp_spares
ECO_POWER = build/eco2/power/ihp_spares
ECO_BENCH = BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases CASE=$(ECO_SRC)/tests/cases/workload
ECO_CHECK_VARS = KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
checks: src
	$(MAKE) -f mk/checks.mk $(ECO_CHECK_VARS) CHECKS=$(ECO_CHECKS) X_NETLIST=$(FINAL).v \
	  CLOCK_ACTIVITY=$(ECO_POWER)/workload.saif WORK=$(ECO_POWER) $(ECO_BENCH) \
	  scan-sim x-check clock-report clock-leaves layout-report spare-report
	$(MAKE) -f mk/handoff.mk KIT=$(KIT) GRADE=$(GRADE) FINAL=$(FINAL) WORK=build/eco2/handoff/ihp_spares \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py $(BASE).lef $(FINAL).lef
	python3 scripts/density_report.py $(FINAL).gds
	$(MAKE) -f mk/ihp_eco2.mk mask-check mask-check-bad fill-check
	$(MAKE) -f mk/power.mk $(ECO_CHECK_VARS) WORK=$(ECO_POWER) $(ECO_BENCH) POWER_DATABASES=$(FINAL) workload-power

# The pictures kept with the run records: the base with its spares, a close
# view of its fill, and the ECO with the spares in use
IHP_PICTURE_LAYERS = --layers 189/0 10/0 30/0
pictures: $(FINAL).gds
	python3 scripts/spare_picture.py $(BASE).gds $(BASE).def runs/ihp_spares.png $(IHP_PICTURE_LAYERS)
	python3 scripts/fill_picture.py $(BASE).gds runs/ihp_spares_fill.png --window 1000 200 1060 230
	python3 scripts/spare_picture.py $(FINAL).gds $(FINAL).def runs/ihp_spares_eco2.png $(IHP_PICTURE_LAYERS)

FORCE:
