# ECO 1 on the release 1.2 layouts, from the project's root:
#   make -f mk/eco.mk KIT=asap7 final
# Release 1.2's sources stay as they are. The patches in eco/eco1 are applied
# to a copy under build/eco1/src, whose model writes that copy's test cases,
# and the layout change is a script on release 1.2's final database.

KIT ?= asap7
THREADS ?= 4
ECO = eco1

include tools/tools.mk
include mk/gate.mk
include flow/$(KIT)/config.mk

export KIT THREADS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc

ECO_DIR = eco/$(ECO)
ECO_SRC = build/$(ECO)/src
ECO_BUILD = build/$(ECO)/$(KIT)
ECO_DESIGN = $(ECO_DIR)/dec_$(KIT)_$(ECO).json
START_BUILD = build/$(KIT)
START = $(START_BUILD)/final/raisin_dec
ECO_NETLIST = $(ECO_BUILD)/synth/raisin_dec.v
FINAL = $(ECO_BUILD)/final/raisin_dec

# Release 1.2's layout, rebuilt from the frozen sources
FLOW = $(MAKE) -f mk/flow.mk KIT=$(KIT) THREADS=$(THREADS)
# The same stages on the ECO's folder, starting from its routed database
ECO_FLOW = $(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) ROUTED=$(ECO)

PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
FROZEN_SOURCES = $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' -not -path '*/__pycache__/*')

.PHONY: src model-test synth start layout final checks
.DELETE_ON_ERROR:

# Patched copy and its cases
src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(PATCHES) $(FROZEN_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# The patched model's own tests, in the copy
model-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

# The patched RTL through the release's synthesis, for the new registers'
# names and the equivalence reference
synth: $(ECO_SRC)/.patched
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

start:
	$(FLOW) $(START).odb

# Gate-level patch: the cones of the new registers and of the two read data
# bits whose values change (ID bit 0, STATUS bit 1). Synchronizer stages stay
# out of the chains, as in mk/flow.mk.
ECO_PATCH = $(ECO_BUILD)/patch.tcl
CHANGED = 'registers.apb_prdata[0]$$_DFFE_PP_' 'registers.apb_prdata[1]$$_DFFE_PP_'
SCAN_EXCLUDE = 'adc_reset.*' 'apb_reset.*' 'cfg_reset.*' 'crossings.*_sync.*'
$(eval $(call gate,$(ECO_BUILD)/inputs,patch,$(ECO_NETLIST) $(START).v $(ECO_DIR)/cones.py scripts/netlist.py,$(CHANGED)))
$(ECO_PATCH): $(ECO_BUILD)/inputs/patch.sha256
	@mkdir -p $(@D)
	python3 $(ECO_DIR)/cones.py --new $(ECO_NETLIST) --old $(START).v --lib $(SLOW_LIB_FILES) \
	  --changed $(CHANGED) --scan-exclude $(SCAN_EXCLUDE) --out $@

# The ECO on release 1.2's final database
layout: $(ECO_BUILD)/$(ECO).odb
$(eval $(call gate,$(ECO_BUILD)/inputs,$(ECO)_layout,$(START).odb $(START).spef $(ECO_DIR)/$(ECO).tcl flow/load.tcl $(ECO_PATCH),$(KIT)))
$(ECO_BUILD)/$(ECO).odb: $(ECO_BUILD)/inputs/$(ECO)_layout.sha256
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_PATCH=$(ECO_PATCH) START_SPEF=$(START).spef REPORT_DIR=$(ECO_BUILD)/reports \
	  CLOCK_TREE_BUILT=1 STAGE_IN=$(START).odb STAGE_OUT=$(basename $@) \
	  $(LAYOUT) $(ECO_DIR)/$(ECO).tcl > $(ECO_BUILD)/logs/$(ECO).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/$(ECO).log; exit 1; }

$(ECO_NETLIST): $(ECO_SRC)/.patched
	$(FLOW) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

# Fill, final database, views and GDS by the release's own stages
final: $(ECO_BUILD)/$(ECO).odb
	$(ECO_FLOW) $(FINAL).odb views gds $(ECO_BUILD)/final.png

# Own checks on the ECO layout: scan shift through every chain, the
# four-state run, clocks, layout and Vt mix, hand-off views and workload power
ECO_CHECKS = build/$(ECO)/checks/$(KIT)
ECO_POWER = build/$(ECO)/power/$(KIT)
ECO_CASE = $(ECO_SRC)/tests/cases/workload
ECO_CHECK_VARS = KIT=$(KIT) THREADS=$(THREADS) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
checks: $(ECO_SRC)/.patched
	$(MAKE) -f mk/checks.mk $(ECO_CHECK_VARS) CHECKS=$(ECO_CHECKS) \
	  CLOCK_ACTIVITY=$(ECO_POWER)/workload.saif WORK=$(ECO_POWER) CASE=$(ECO_CASE) \
	  scan-sim x-check clock-report layout-report
	python3 scripts/region_table.py $(START_BUILD)/scan.def $(FINAL).def --lef $(CELL_LEFS) --most 0.75 \
	  --title '$(KIT_NAME) ECO 1: local utilization by region' > $(ECO_CHECKS)/regions.txt
	cat $(ECO_CHECKS)/regions.txt
	$(MAKE) -f mk/handoff.mk KIT=$(KIT) FINAL=$(FINAL) WORK=build/$(ECO)/handoff/$(KIT) handoff-check handoff-check-bad
	$(MAKE) -f mk/power.mk $(ECO_CHECK_VARS) WORK=$(ECO_POWER) CASE=$(ECO_CASE) \
	  POWER_DATABASES=$(FINAL) workload-power
