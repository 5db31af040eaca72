# ECO 4 on each product's ECO 3 layout, from the project's root:
#   make -f mk/eco4.mk PRODUCT=asap7_1400mhz src synth final checks
# PRODUCT is asap7 (the 1.2 GHz block), asap7_1400mhz (the 1.4 GHz grade),
# asap7_compact (the compact derivative) or ihp_spares (the second IHP base).
# The patches in eco/eco4 are applied to a copy of the product's ECO 3
# sources, whose model writes the cases of the level's bench. The change adds
# 31 registers, more than the spares can give near the register bus, so on
# every product its cells are placed beside the registers that they work
# with, every cell of the ECO 3 layout held, and the touched nets routed
# again.

PRODUCT ?= asap7_1400mhz
THREADS ?= 4
ECO = eco4
ECO_DIR = eco/$(ECO)

ifeq ($(PRODUCT),asap7)
KIT = asap7
GRADE =
PCLK_NS = 5.0
PLAN = build/asap7/scan.def
else ifeq ($(PRODUCT),asap7_1400mhz)
KIT = asap7
GRADE = 1400mhz
PCLK_NS = 4.95
PLAN = build/asap7_1400mhz/scan.def
else ifeq ($(PRODUCT),asap7_compact)
KIT = asap7
GRADE = compact
PCLK_NS = 5.0
PLAN = build/asap7_compact/scan.def
else ifeq ($(PRODUCT),ihp_spares)
KIT = ihp
GRADE = spares
PCLK_NS = 20.0
PLAN = build/ihp_spares/scan.def
else
$(error PRODUCT $(PRODUCT) is none of asap7, asap7_1400mhz, asap7_compact, ihp_spares)
endif

ECO_LEVEL = dec_$(PRODUCT)_eco4
BASE_SRC = build/eco3/$(PRODUCT)/src
BASE_BUILD = build/eco3/$(PRODUCT)
BASE_MAKE = $(MAKE) -f mk/eco3.mk PRODUCT=$(PRODUCT) THREADS=$(THREADS)

include tools/tools.mk
include mk/gate.mk
include flow/$(KIT)/config.mk
ifneq ($(GRADE),)
include flow/$(KIT)/$(GRADE).mk
endif

FINAL_REGION_UTILIZATION ?= 0.75

export KIT THREADS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc

ECO_BUILD = build/$(ECO)/$(PRODUCT)
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_DIR)/$(ECO_LEVEL).json
ECO_NETLIST = $(ECO_BUILD)/synth/raisin_dec.v
BASE = $(BASE_BUILD)/final/raisin_dec
FINAL = $(ECO_BUILD)/final/raisin_dec
LOGS = $(ECO_BUILD)/logs
REPORTS = $(ECO_BUILD)/reports
PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: src model-test base synth patch layout final checks pictures FORCE
.DELETE_ON_ERROR:

src: $(ECO_SRC)/.patched

$(BASE_SRC)/.patched: FORCE
	$(BASE_MAKE) src

# Patched copy and its cases
$(ECO_SRC)/.patched: $(BASE_SRC)/.patched $(PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(BASE_SRC)/rtl $(BASE_SRC)/tb $(BASE_SRC)/model $(BASE_SRC)/tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__ $(ECO_SRC)/pytest_cache
	for patch in $(PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# The patched model's own tests, in the copy
model-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

# The product's ECO 3 layout, rebuilt from its frozen sources and scripts
base:
	$(BASE_MAKE) final

FLOW = $(MAKE) -f mk/flow.mk KIT=$(KIT) GRADE=$(GRADE) THREADS=$(THREADS)

# The patched RTL through the product's synthesis, for the new registers'
# names and the equivalence reference
synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SRC)/.patched
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

# Gate-level patch: the cones of the new registers and of the registers
# whose inputs change (the bank's pclk side, its held copy, and its clk_adc
# side, which leaves reset on the new condition). Synchronizer stages stay
# out of the chains, as in mk/flow.mk.
ECO_PATCH = $(ECO_BUILD)/patch.tcl
BANK_FIELDS = $(foreach bit,0 1 2 3 4,step[$(bit)]) $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,dump[$(bit)]) \
  $(foreach bit,0 1 2 3,delay[$(bit)]) freeze
CHANGED = $(foreach field,$(BANK_FIELDS),'crossings.bank_hold_$(field)$$_DFFE_PP_' 'crossings.bank_$(field)$$_DFFE_PP_') \
  'crossings.bank_request$$_DFFE_PP_' 'crossings.bank_pending$$_DFFE_PP_' \
  'crossings.bank_acknowledge$$_DFF_P_' 'crossings.bank_loaded$$_DFF_P_'
SCAN_EXCLUDE = 'adc_reset.*' 'apb_reset.*' 'cfg_reset.*' 'crossings.*_sync.*'
$(eval $(call gate,$(ECO_BUILD)/inputs,patch,$(ECO_NETLIST) $(BASE).v eco/eco1/cones.py scripts/netlist.py,$(CHANGED)))
patch: $(ECO_PATCH)
$(ECO_PATCH): $(ECO_BUILD)/inputs/patch.sha256
	@mkdir -p $(@D)
	python3 eco/eco1/cones.py --prefix $(ECO) --new $(ECO_NETLIST) --old $(BASE).v --lib $(SLOW_LIB_FILES) \
	  --changed $(CHANGED) --scan-exclude $(SCAN_EXCLUDE) --out $@

# The ECO on the product's ECO 3 database
layout: $(ECO_BUILD)/$(ECO).odb
$(eval $(call gate,$(ECO_BUILD)/inputs,$(ECO)_layout,$(BASE).odb $(BASE).spef $(ECO_DIR)/$(ECO).tcl flow/load.tcl $(ECO_PATCH),$(KIT) $(GRADE)))
$(ECO_BUILD)/$(ECO).odb: $(ECO_BUILD)/inputs/$(ECO)_layout.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_PATCH=$(ECO_PATCH) START_SPEF=$(BASE).spef REPORT_DIR=$(REPORTS) \
	  CLOCK_TREE_BUILT=1 STAGE_IN=$(BASE).odb STAGE_OUT=$(basename $@) \
	  $(LAYOUT) $(ECO_DIR)/$(ECO).tcl > $(LOGS)/$(ECO).log 2>&1 \
	  || { tail -30 $(LOGS)/$(ECO).log; exit 1; }

ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=$(ECO)

# Fill, final database, views and GDS by the product's own stages
final: $(ECO_BUILD)/$(ECO).odb
	$(ECO_FLOW) $(FINAL).odb views gds $(ECO_BUILD)/final.png

# Own checks on the ECO layout: scan shift through every chain, the
# four-state run of its final netlist, clocks, layout and Vt mix, regions
# against the product's plan,
# the spares left (and on IHP the clock leaves and density), the hand-off
# views, the LEF against the start's and the workload power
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
	python3 scripts/region_table.py $(PLAN) $(FINAL).def --lef $(CELL_LEFS) --most $(FINAL_REGION_UTILIZATION) \
	  --title '$(PRODUCT) ECO 4: local utilization by region' > $(ECO_CHECKS)/regions.txt
	cat $(ECO_CHECKS)/regions.txt
	$(MAKE) -f mk/handoff.mk KIT=$(KIT) GRADE=$(GRADE) FINAL=$(FINAL) WORK=$(ECO_BUILD)/handoff \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py $(BASE).lef $(FINAL).lef
ifeq ($(KIT),ihp)
	python3 scripts/density_report.py $(FINAL).gds
endif
	$(MAKE) -f mk/power.mk $(ECO_CHECK_VARS) WORK=$(ECO_POWER) POWER_DIR=$(ECO_POWER) $(ECO_BENCH) POWER_DATABASES=$(FINAL) workload-power

# The pictures kept with the run records
pictures: $(FINAL).gds
	cp $(ECO_BUILD)/final.png runs/$(PRODUCT)_eco4.png

FORCE:
