# ECO 3 on each product's latest layout, from the project's root:
#   make -f mk/eco3.mk PRODUCT=asap7_1400mhz src synth final checks
# PRODUCT is asap7 (the 1.2 GHz block, ECO 1's layout), asap7_1400mhz (the
# 1.4 GHz grade, ECO 2's layout), asap7_compact (the compact derivative) or
# ihp_spares (ECO 2 of the second IHP base). The patches in eco/eco3 are
# applied to a copy of the product's sources, whose model writes the cases
# of the level's bench. Where the layout has spares, the gates of the
# product's gate file are wired from them and the touched nets are routed
# again on the lower metals with every other wire held. The 1.2 GHz block
# has no spares, so its gates are placed and routed as ECO 1's were.

PRODUCT ?= asap7_1400mhz
THREADS ?= 4
ECO = eco3
ECO_DIR = eco/$(ECO)

ifeq ($(PRODUCT),asap7)
KIT = asap7
GRADE =
ECO_LEVEL = dec_asap7_eco3
BASE_SRC = build/eco1/src
BASE_SRC_MAKE = $(MAKE) -f mk/eco.mk src
BASE_BUILD = build/eco1/asap7
BASE_MAKE = $(MAKE) -f mk/eco.mk KIT=asap7 THREADS=$(THREADS) final
PCLK_NS = 5.0
else ifeq ($(PRODUCT),asap7_1400mhz)
KIT = asap7
GRADE = 1400mhz
ECO_LEVEL = dec_asap7_1400mhz_eco3
BASE_SRC = build/eco2/src
BASE_SRC_MAKE = $(MAKE) -f mk/eco2.mk src
BASE_BUILD = build/eco2/asap7_1400mhz
BASE_MAKE = $(MAKE) -f mk/eco2.mk THREADS=$(THREADS) final
PCLK_NS = 4.95
else ifeq ($(PRODUCT),asap7_compact)
KIT = asap7
GRADE = compact
ECO_LEVEL = dec_asap7_compact_eco3
BASE_SRC = build/asap7_compact/src
BASE_SRC_MAKE = $(MAKE) -f mk/compact.mk src
BASE_BUILD = build/asap7_compact
BASE_MAKE = $(MAKE) -f mk/flow.mk KIT=asap7 GRADE=compact THREADS=$(THREADS) final
PCLK_NS = 5.0
else ifeq ($(PRODUCT),ihp_spares)
KIT = ihp
GRADE = spares
ECO_LEVEL = dec_ihp_spares_eco3
BASE_SRC = build/ihp_spares_eco2/src
BASE_SRC_MAKE = $(MAKE) -f mk/ihp_spares.mk src
BASE_BUILD = build/eco2/ihp_spares
BASE_MAKE = $(MAKE) -f mk/ihp_eco2.mk THREADS=$(THREADS) final
PCLK_NS = 20.0
else
$(error PRODUCT $(PRODUCT) is none of asap7, asap7_1400mhz, asap7_compact, ihp_spares)
endif

include tools/tools.mk
include mk/gate.mk
include flow/$(KIT)/config.mk
ifneq ($(GRADE),)
include flow/$(KIT)/$(GRADE).mk
endif

export KIT THREADS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc

ECO_BUILD = build/$(ECO)/$(PRODUCT)
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_DIR)/$(ECO_LEVEL).json
BASE = $(BASE_BUILD)/final/raisin_dec
FINAL = $(ECO_BUILD)/final/raisin_dec
LOGS = $(ECO_BUILD)/logs
REPORTS = $(ECO_BUILD)/reports
PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: src model-test base synth layout final checks mask-check mask-check-bad fill-check pictures FORCE
.DELETE_ON_ERROR:

src: $(ECO_SRC)/.patched

$(BASE_SRC)/.patched: FORCE
	$(BASE_SRC_MAKE)

# Patched copy and its cases
$(ECO_SRC)/.patched: $(BASE_SRC)/.patched $(PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(BASE_SRC)/rtl $(BASE_SRC)/tb $(BASE_SRC)/model $(BASE_SRC)/tests $(ECO_SRC)/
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

# The product's layout, rebuilt from its frozen sources and scripts
base:
	$(BASE_MAKE)

FLOW = $(MAKE) -f mk/flow.mk KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS)

# The patched RTL through the product's synthesis, the reference of the
# equivalence checks
synth: $(ECO_SRC)/.patched
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

ifeq ($(PRODUCT),asap7)

# Placed gates
# The gates of the patch are placed beside the cells that they connect,
# legalized with every release cell held, and the touched nets routed again,
# by ECO 1's script on ECO 1's final database and parasitics.
ECO_PATCH = $(ECO_DIR)/patch_asap7.tcl
$(eval $(call gate,$(ECO_BUILD)/inputs,$(ECO)_layout,$(BASE).odb $(BASE).spef eco/eco1/eco1.tcl flow/load.tcl $(ECO_PATCH),$(KIT)))
$(ECO_BUILD)/$(ECO).odb: $(ECO_BUILD)/inputs/$(ECO)_layout.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_PATCH=$(ECO_PATCH) START_SPEF=$(BASE).spef REPORT_DIR=$(REPORTS) \
	  CLOCK_TREE_BUILT=1 STAGE_IN=$(BASE).odb STAGE_OUT=$(basename $@) \
	  $(LAYOUT) eco/eco1/eco1.tcl > $(LOGS)/$(ECO).log 2>&1 \
	  || { tail -30 $(LOGS)/$(ECO).log; exit 1; }

ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=$(ECO)

else

# Spares
ifeq ($(KIT),ihp)
export ECO_TOP_LAYER = Metal3
export ECO_ROUTING_LAYERS = Metal2-Metal3
# The library's fanout limit, which sign-off holds every net to
export ECO_MAX_FANOUT = 8
MAY_CHANGE = Metal1 Metal2 Metal3 Via1 Via2
MAY_CHANGE_BAD = Metal1 Metal2 Via1
BAD_PATTERN = .*Metal3
MASK_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --by-layer
# Fill drawn again on the layers that the change may redraw, every other
# layer's fill taken from the base
FILL_VARS = FILL_KEEP_FROM=$(BASE).gds FILL_LAYERS=Metal1,Metal2,Metal3
else ifeq ($(PRODUCT),asap7_1400mhz)
# The grade's buffered cfg_reset output, which cfg_settled's D leaves, runs
# on M5, so M5 and V4 are drawn again too
export ECO_TOP_LAYER = M5
export ECO_ROUTING_LAYERS = M2-M5
MAY_CHANGE = M1 M2 M3 M4 M5 V1 V2 V3 V4
MAY_CHANGE_BAD = M1 M2 M3 M4 V1 V2 V3
BAD_PATTERN = .*V4.*M5
MASK_TECH = $(ECO_BUILD)/final/klayout.lyt
FILL_VARS =
else
export ECO_TOP_LAYER = M4
export ECO_ROUTING_LAYERS = M2-M4
MAY_CHANGE = M1 M2 M3 M4 V1 V2 V3
MAY_CHANGE_BAD = M1 M2 M3 V1 V2
BAD_PATTERN = .*V3.*M4
MASK_TECH = $(ECO_BUILD)/final/klayout.lyt
FILL_VARS =
endif
export ECO_GATES = $(ECO_DIR)/gates_$(PRODUCT).tcl

# Spares wired in; the touched nets lose their wires
$(eval $(call gate,$(ECO_BUILD)/inputs,wired,$(BASE).odb $(ECO_DIR)/eco3.tcl $(ECO_GATES) flow/load.tcl,$(ECO_TOP_LAYER) $(ECO_MAX_FANOUT)))
$(ECO_BUILD)/wired.odb: $(ECO_BUILD)/inputs/wired.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 STAGE_IN=$(BASE).odb STAGE_OUT=$(basename $@) \
	  $(LAYOUT) $(ECO_DIR)/eco3.tcl > $(LOGS)/wired.log 2>&1 || { tail -30 $(LOGS)/wired.log; exit 1; }
$(ECO_BUILD)/wired.def: $(ECO_BUILD)/wired.odb

# Those nets routed in a scratch layout with every other net held, and
# spliced back
$(eval $(call gate,$(ECO_BUILD)/inputs,route_held,$(ECO_BUILD)/wired.def flow/route_held.tcl,$(ECO_ROUTING_LAYERS)))
$(ECO_BUILD)/route_held.def: $(ECO_BUILD)/inputs/route_held.sha256
	ROUTE_DEF_IN=$(ECO_BUILD)/wired.def ROUTE_DEF_OUT=$@ ROUTE_DRC=$(REPORTS)/route_held_drc.rpt \
	  $(LAYOUT) flow/route_held.tcl > $(LOGS)/route_held.log 2>&1 || { tail -30 $(LOGS)/route_held.log; exit 1; }
$(eval $(call gate,$(ECO_BUILD)/inputs,spliced,$(ECO_BUILD)/wired.def $(ECO_BUILD)/route_held.def flow/splice_nets.py,))
$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/inputs/spliced.sha256
	python3 flow/splice_nets.py $(ECO_BUILD)/wired.def $(ECO_BUILD)/route_held.def $@

# The spliced layout as the routed database of the release's fill stage
$(eval $(call gate,$(ECO_BUILD)/inputs,$(ECO)_layout,$(ECO_BUILD)/spliced.def flow/load.tcl flow/load_routed.tcl,$(KIT)))
$(ECO_BUILD)/$(ECO).odb: $(ECO_BUILD)/inputs/$(ECO)_layout.sha256
	REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_BUILD)/spliced.def STAGE_OUT=$(basename $@) \
	  $(LAYOUT) flow/load_routed.tcl > $(LOGS)/$(ECO).log 2>&1 || { tail -30 $(LOGS)/$(ECO).log; exit 1; }

ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=$(ECO) $(FILL_VARS)

# Masks against the base's GDS: only the lower metals and their vias may
# differ
MASK_COMPARE = python3 scripts/mask_compare.py $(BASE).gds $(FINAL).gds --tech $(MASK_TECH)
mask-check: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	$(MASK_COMPARE) --may-change $(MAY_CHANGE) > $(ECO_BUILD)/checks/masks.txt \
	  || { cat $(ECO_BUILD)/checks/masks.txt; exit 1; }
	cat $(ECO_BUILD)/checks/masks.txt

# The compare must fail where a changed layer is not allowed: the same GDS
# pair with the top changed layer left out of the list
mask-check-bad: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	! $(MASK_COMPARE) --may-change $(MAY_CHANGE_BAD) > $(ECO_BUILD)/checks/masks_bad.txt 2>&1
	grep '^FAIL layers outside $(MAY_CHANGE_BAD) differ: $(BAD_PATTERN)' $(ECO_BUILD)/checks/masks_bad.txt

endif

# The fill taken from the base must be what the fill script draws from the
# ECO's own layers: a fresh fill of the whole ECO GDS equals it
LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
fill-check: $(FINAL).gds
	@mkdir -p $(ECO_BUILD)/checks
	python3 flow/metal_fill.py $(FINAL)_merged.gds $(ECO_BUILD)/checks/refilled.gds > $(ECO_BUILD)/checks/refill.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/checks/refill.log; exit 1; }
	python3 scripts/mask_compare.py $(FINAL).gds $(ECO_BUILD)/checks/refilled.gds --tech $(LAYER_NAMES) \
	  > $(ECO_BUILD)/checks/fill_check.txt || { cat $(ECO_BUILD)/checks/fill_check.txt; exit 1; }
	tail -2 $(ECO_BUILD)/checks/fill_check.txt

layout: $(ECO_BUILD)/$(ECO).odb

final: $(ECO_BUILD)/$(ECO).odb
	$(ECO_FLOW) $(FINAL).odb views gds $(ECO_BUILD)/final.png

# Own checks on the ECO layout: scan shift through every chain, the
# four-state run of its final netlist, clocks, layout and Vt mix, the spares
# in use, the hand-off views, the LEF against the base's, the masks (and on
# IHP the clock leaves, density and fill) and the workload power
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_POWER = $(ECO_BUILD)/power
ECO_BENCH = BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases pclk_ns=$(PCLK_NS) CASE=$(ECO_SRC)/tests/cases/workload
ECO_CHECK_VARS = KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
ifeq ($(PRODUCT),asap7)
LAYOUT_CHECKS = scan-sim x-check clock-report layout-report
else ifeq ($(KIT),ihp)
LAYOUT_CHECKS = scan-sim x-check clock-report clock-leaves layout-report spare-report
else
LAYOUT_CHECKS = scan-sim x-check clock-report layout-report spare-report
endif
checks: $(ECO_SRC)/.patched
	$(MAKE) -f mk/checks.mk $(ECO_CHECK_VARS) CHECKS=$(ECO_CHECKS) X_NETLIST=$(FINAL).v \
	  CLOCK_ACTIVITY=$(ECO_POWER)/workload.saif WORK=$(ECO_POWER) $(ECO_BENCH) $(LAYOUT_CHECKS)
	$(MAKE) -f mk/handoff.mk KIT=$(KIT) GRADE=$(GRADE) FINAL=$(FINAL) WORK=$(ECO_BUILD)/handoff \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py $(BASE).lef $(FINAL).lef
ifneq ($(PRODUCT),asap7)
	$(MAKE) -f mk/eco3.mk PRODUCT=$(PRODUCT) mask-check mask-check-bad
endif
ifeq ($(KIT),ihp)
	python3 scripts/density_report.py $(FINAL).gds
	$(MAKE) -f mk/eco3.mk PRODUCT=$(PRODUCT) fill-check
endif
	$(MAKE) -f mk/power.mk $(ECO_CHECK_VARS) WORK=$(ECO_POWER) POWER_DIR=$(ECO_POWER) $(ECO_BENCH) POWER_DATABASES=$(FINAL) workload-power

# The pictures kept with the run records: the ECO with the spares in use
pictures: $(FINAL).gds
ifeq ($(KIT),ihp)
	python3 scripts/spare_picture.py $(FINAL).gds $(FINAL).def runs/$(PRODUCT)_eco3.png --layers 189/0 10/0 30/0
else ifeq ($(PRODUCT),asap7)
	cp $(ECO_BUILD)/final.png runs/asap7_eco3.png
else
	python3 scripts/spare_picture.py $(FINAL).gds $(FINAL).def runs/$(PRODUCT)_eco3.png
endif

FORCE:
