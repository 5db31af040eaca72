# Checks that sign-off leaves to us, for one kit:
#   make -f mk/checks.mk KIT=asap7 scan-sim x-check placed-equivalence clock-report layout-report

KIT ?= asap7
THREADS ?= 4

include tools/tools.mk
include tools/checks.mk
include flow/$(KIT)/config.mk
GRADE ?=
ifneq ($(GRADE),)
include flow/$(KIT)/$(GRADE).mk
endif

export KIT THREADS HB2_TAPS
export TOP = raisin_dec
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

BUILD = build/$(KIT)
CHECKS = build/checks/$(KIT)
SYNTH_DIR = $(BUILD)/synth
FINAL = $(BUILD)/final/$(TOP)
design_query = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))

.PHONY: scan-sim x-check placed-equivalence clock-report clock-leaves clock-leaves-bad clock-trial layout-report spare-report
.DELETE_ON_ERROR:

# Netlists written from the layout databases
$(CHECKS)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(CHECKS)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/$*_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/$*_netlist.log; exit 1; }

# Kit cell models for gate-level runs
cell_models = $(shell python3 scripts/kit_models.py $(KIT) $(CHECKS)/cells)

# Scan shift through every chain
# The synchronizer stages stay plain flops, off the chains.
NETLIST ?= $(FINAL).v
SCAN_EXCLUDE = adc_reset.* apb_reset.* cfg_reset.* crossings.*_sync.*
# The flow writes the chain order for the tester beside the final netlist.
SCAN_DESCRIPTION ?= $(wildcard $(dir $(NETLIST))scan_chains.tsv)
SCAN_PERIOD_NS_asap7 = 10
SCAN_PERIOD_NS_ihp = 40
scan_log = $(CHECKS)/scan_sim/shift.log
scan-sim: $(NETLIST)
	@mkdir -p $(CHECKS)/scan_sim
	python3 scripts/scan_chains.py $(NETLIST) --liberty $(SLOW_LIB_FILES) --scan-in-pin $(SCAN_IN_PIN) \
	  --scan-enable-pin $(SCAN_ENABLE_PIN) --clock clk_adc=0-7 --clock pclk=8 --exclude $(SCAN_EXCLUDE) \
	  $(if $(SPARE_CLUSTERS),--spares 'spare_*') \
	  $(addprefix --description ,$(SCAN_DESCRIPTION)) --plusargs $(CHECKS)/scan_sim/chains.args
	@$(call gate_simulation,scan_shift_tb,$(cell_models),$(NETLIST) scripts/scan_shift_tb.sv \
	  $$(cat $(CHECKS)/scan_sim/chains.args) +period_ns=$(SCAN_PERIOD_NS_$(KIT))) > $(scan_log) 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN)' $(scan_log) | head -30; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(scan_log) && ! grep -q '^SCAN FAIL' $(scan_log) \
	  || { echo "scan-sim failed, see $(scan_log)"; exit 1; }

# Four-state run of the synthesized netlist from X
X_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
X_TESTS = registers workload
pclk_ns = $(call design_query,design["clocks"][1]["period_ns"])
clk_adc_ns = $(call design_query,design["clocks"][0]["period_ns"])
bench_files = $(call design_query,*design["bench"]["files"])
x-check: $(X_NETLIST)
	@mkdir -p $(CHECKS)/x_check
	@failed=""; \
	for test in $(X_TESTS); do \
	  log=$(CHECKS)/x_check/$$test.log; \
	  $(call gate_simulation,raisin_dec_tb,$(cell_models),$(X_NETLIST) $(bench_files) scripts/x_monitor.sv \
	    +test=$$test +pclk_ns=$(pclk_ns) +period_ns=$(clk_adc_ns) $(BENCH_ARGS)) > $$log 2>&1; \
	  status=$$?; \
	  { grep -E '^(XCHECK|BENCH) FAIL' $$log | head -5; \
	    grep -E '^(XCHECK PASS|XCHECK FAIL [0-9]+ unknowns|BENCH PASS|BENCH FAIL [0-9]+ checks)' $$log; } | sed "s/^/$$test: /"; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $$log && grep -qx 'BENCH PASS' $$log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "x-check failed:$$failed, see $(CHECKS)/x_check"; exit 1; fi

# Placed netlist against the RTL, in functional mode
# The stitch stage ends global placement, with the scan flops in and the chains connected.
PLACED_NETLIST ?= $(CHECKS)/stitch.v
export REMOVED_PORTS = scan_out
placed-equivalence: $(PLACED_NETLIST) $(SYNTH_DIR)/stages
	python3 scripts/strip_netlist.py $(PLACED_NETLIST) $(CHECKS)/placed_compared.v $(addprefix --remove-port ,$(REMOVED_PORTS))
	@$(PLACED_EQUIVALENCE) $(CHECKS)/placed_compared.v $(SYNTH_DIR)/stages $(CHECKS)/placed_equivalence \
	  > $(CHECKS)/placed_equivalence.log 2>&1; \
	  status=$$?; tail -n 1 $(CHECKS)/placed_equivalence.log; exit $$status

# Clock insertion delay and skew of a routed design at each corner, and the
# clock gates' enable duty on the sustained workload
CLOCK_DESIGN ?= $(FINAL)
CLOCK_ACTIVITY ?= build/power/$(KIT)/workload.saif
CLOCK_ACTIVITY_SCOPE = raisin_dec_tb.dut
CLOCK_CORNERS = slow typical fast
corner_libs_slow = $(SLOW_LIB_FILES)
corner_libs_typical = $(TYPICAL_LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)
clock-report: $(CLOCK_DESIGN).odb $(CLOCK_DESIGN).sdc $(CLOCK_DESIGN).spef $(CLOCK_ACTIVITY)
	@mkdir -p $(CHECKS)
	@$(foreach corner,$(CLOCK_CORNERS), \
	  rm -f $(CHECKS)/clock_$(corner).txt; \
	  CLOCK_DB=$(CLOCK_DESIGN).odb CLOCK_SDC=$(CLOCK_DESIGN).sdc CLOCK_SPEF=$(CLOCK_DESIGN).spef \
	  CLOCK_CORNER=$(corner) CLOCK_LIB_FILES='$(corner_libs_$(corner))' CLOCK_WORK=$(CHECKS) \
	  CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) CLOCK_ACTIVITY_SCOPE=$(subst .,/,$(CLOCK_ACTIVITY_SCOPE)) \
	  $(LAYOUT) scripts/clock_report.tcl > $(CHECKS)/clock_$(corner).log 2>&1 \
	  || { rm -f $(CHECKS)/clock_$(corner).txt; tail -20 $(CHECKS)/clock_$(corner).log; exit 1; }; \
	  cat $(CHECKS)/clock_$(corner).txt; echo;)

# Every register on a clock leaf of its own region
clock_leaves = $(CHECKS)/clock_leaves.txt
clock-leaves: $(FINAL).odb scripts/clock_leaves.tcl
	@mkdir -p $(CHECKS)
	@LEAVES_DB=$(FINAL).odb REPORT_FILE=$(clock_leaves) $(LAYOUT) scripts/clock_leaves.tcl \
	  > $(CHECKS)/clock_leaves.log 2>&1; status=$$?; \
	  if [ -s $(clock_leaves) ]; then tail -4 $(clock_leaves); else tail -20 $(CHECKS)/clock_leaves.log; fi; \
	  exit $$status

# The check must fail on a lane 0 register moved onto a lane 3 leaf
clock-leaves-bad: $(FINAL).odb scripts/clock_leaves.tcl scripts/clock_leaves_bad.tcl
	@mkdir -p $(CHECKS)
	! LEAVES_DB=$(FINAL).odb REPORT_FILE=$(CHECKS)/clock_leaves_bad.txt $(LAYOUT) scripts/clock_leaves_bad.tcl \
	  > $(CHECKS)/clock_leaves_bad.log 2>&1
	grep -m1 '^clk_adc leaf outside lanes' $(CHECKS)/clock_leaves_bad.txt
	tail -1 $(CHECKS)/clock_leaves_bad.txt

# The same arrivals on the clock tree stage's database, with the wires
# estimated from the placement, for trials before routing
clock-trial: $(BUILD)/cts.odb
	@mkdir -p $(CHECKS)/cts
	@$(foreach corner,$(CLOCK_CORNERS), \
	  rm -f $(CHECKS)/cts/clock_$(corner).txt; \
	  CLOCK_TREE_BUILT=1 CLOCK_DB=$(BUILD)/cts.odb CLOCK_SDC=constraints/raisin_dec.sdc CLOCK_SPEF= \
	  CLOCK_CORNER=$(corner) CLOCK_LIB_FILES='$(corner_libs_$(corner))' CLOCK_WORK=$(CHECKS)/cts \
	  $(LAYOUT) scripts/clock_report.tcl > $(CHECKS)/cts/clock_$(corner).log 2>&1 \
	  || { rm -f $(CHECKS)/cts/clock_$(corner).txt; tail -20 $(CHECKS)/cts/clock_$(corner).log; exit 1; }; \
	  head -4 $(CHECKS)/cts/clock_$(corner).txt; echo;)

# The gates' enable nets are named as in the netlist written with the
# database, so a newer netlist makes the activity again.
$(CLOCK_ACTIVITY): $(CLOCK_DESIGN).v
	$(MAKE) -f mk/power.mk $@

# Outline, utilization, threshold mix and leakage of a placed or routed design
LAYOUT_DB ?= $(FINAL).odb
# The leakage budget allows at most 32% of cells in the fastest flavour and
# asks for at least 30% in the slowest.
export VT_FASTEST_MOST = 32
export VT_SLOWEST_LEAST = 30
layout_report = $(CHECKS)/layout_report.txt
layout-report: $(LAYOUT_DB)
	@mkdir -p $(CHECKS)
	@rm -f $(layout_report)
	@LAYOUT_DB=$(LAYOUT_DB) REPORT_FILE=$(layout_report) $(LAYOUT) scripts/layout_report.tcl \
	  > $(CHECKS)/layout_report.log 2>&1; \
	  status=$$?; \
	  if [ -s $(layout_report) ]; then cat $(layout_report); else tail -20 $(CHECKS)/layout_report.log; fi; \
	  exit $$status

# Spare cells of a layout that has them, and the farthest register from them
spare_report = $(CHECKS)/spare_report.txt
spare-report: $(FINAL).odb
	@mkdir -p $(CHECKS)
	@SPARE_DB=$(FINAL).odb SPARE_SPEF=$(FINAL).spef REPORT_FILE=$(spare_report) SDC_FILE=constraints/raisin_dec.sdc \
	  $(LAYOUT) scripts/spare_report.tcl > $(CHECKS)/spare_report.log 2>&1 \
	  || { tail -20 $(CHECKS)/spare_report.log; exit 1; }
	@cat $(spare_report)
