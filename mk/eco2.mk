# ECO 2 on the ASAP7 1.4 GHz grade, from the project's root:
#   make -f mk/eco2.mk src model-test final
# The patches in eco/eco2 are applied to a copy of the grade's sources, whose
# model writes the cases that ECO 2's bench reads. The layout change is made
# in metal alone on the grade's base: the gates of eco/eco2/gates.tcl are
# wired from its spares, the nets whose connections change are routed again
# on M1 to M4 with every other wire held, and the views and GDS come from the
# release's own final stage.

KIT = asap7
GRADE = 1400mhz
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
GRADE_SRC = build/asap7_1400mhz/src
ECO_SRC = build/$(ECO)/src
PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: src model-test base synth wired route final checks mask-check mask-check-bad pictures FORCE
.DELETE_ON_ERROR:

src: $(ECO_SRC)/.patched

$(GRADE_SRC)/.patched: FORCE
	$(MAKE) -f mk/grade.mk src

# Patched copy and its cases
$(ECO_SRC)/.patched: $(GRADE_SRC)/.patched $(PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__
	for patch in $(PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# The patched model's own tests, in the copy
model-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

ECO_DESIGN = $(ECO_DIR)/dec_asap7_1400mhz_eco2.json
BASE_BUILD = build/asap7_1400mhz
BASE = $(BASE_BUILD)/final/raisin_dec
ECO_BUILD = build/eco2/asap7_1400mhz
FINAL = $(ECO_BUILD)/final/raisin_dec
LOGS = $(ECO_BUILD)/logs
REPORTS = $(ECO_BUILD)/reports

# The layers that the change may redraw
export ECO_TOP_LAYER = M4
export ECO_ROUTING_LAYERS = M2-M4

# The base, rebuilt from the frozen sources with its spares
FLOW = $(MAKE) -f mk/flow.mk KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS)
# The release's fill and final stages on the ECO's folder
ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=eco2

base:
	$(FLOW) $(BASE).odb

# The patched RTL through the grade's synthesis, the reference of the
# equivalence checks
synth: $(ECO_SRC)/.patched
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

# Spares wired in; the touched nets lose their wires
wired: $(ECO_BUILD)/wired.odb
$(eval $(call gate,$(ECO_BUILD)/inputs,wired,$(BASE).odb $(ECO_DIR)/eco2.tcl $(ECO_DIR)/gates.tcl flow/load.tcl,$(ECO_TOP_LAYER)))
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
	$(ECO_FLOW) $(FINAL).odb views gds $(ECO_BUILD)/final.png

# Masks against the base's GDS: only M1 to M4 and V1 to V3 may differ
MASK_COMPARE = python3 scripts/mask_compare.py $(BASE).gds $(FINAL).gds --tech $(ECO_BUILD)/final/klayout.lyt
mask-check: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	$(MASK_COMPARE) --may-change M1 M2 M3 M4 V1 V2 V3 > $(ECO_BUILD)/checks/masks.txt \
	  || { cat $(ECO_BUILD)/checks/masks.txt; exit 1; }
	cat $(ECO_BUILD)/checks/masks.txt

# The compare must fail where a changed layer is not allowed: the same GDS
# pair with M4 and V3 left out of the list
mask-check-bad: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	! $(MASK_COMPARE) --may-change M1 M2 M3 V1 V2 > $(ECO_BUILD)/checks/masks_bad.txt 2>&1
	grep '^FAIL layers outside M1 M2 M3 V1 V2 differ: .*V3.*M4' $(ECO_BUILD)/checks/masks_bad.txt

# Own checks on the ECO layout: scan shift through every chain, the
# four-state run of its final netlist, clocks, layout and Vt mix, the spares
# in use, the hand-off views, the LEF against the base's, the masks and the
# workload power
ECO_CHECKS = build/eco2/checks
ECO_POWER = build/eco2/power
ECO_BENCH = BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases pclk_ns=4.95 CASE=$(ECO_SRC)/tests/cases/workload
ECO_CHECK_VARS = KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
checks: $(ECO_SRC)/.patched
	$(MAKE) -f mk/checks.mk $(ECO_CHECK_VARS) CHECKS=$(ECO_CHECKS) X_NETLIST=$(FINAL).v \
	  CLOCK_ACTIVITY=$(ECO_POWER)/workload.saif WORK=$(ECO_POWER) $(ECO_BENCH) \
	  scan-sim x-check clock-report layout-report spare-report
	$(MAKE) -f mk/handoff.mk KIT=$(KIT) GRADE=$(GRADE) FINAL=$(FINAL) WORK=build/eco2/handoff handoff-check handoff-check-bad
	python3 scripts/lef_compare.py $(BASE).lef $(FINAL).lef
	$(MAKE) -f mk/eco2.mk mask-check mask-check-bad
	$(MAKE) -f mk/power.mk $(ECO_CHECK_VARS) WORK=$(ECO_POWER) $(ECO_BENCH) POWER_DATABASES=$(FINAL) workload-power

# The pictures kept with the run records: the base with its spares, and the
# ECO with the spares in use
pictures: $(FINAL).gds
	python3 scripts/spare_picture.py $(BASE).gds $(BASE).def runs/asap7_1400mhz_spares.png
	python3 scripts/spare_picture.py $(FINAL).gds $(FINAL).def runs/asap7_1400mhz_eco2.png

FORCE:
