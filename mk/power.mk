# Leakage, power and threshold mix on the sustained workload, for one kit:
#   make -f mk/power.mk KIT=asap7 workload-power

KIT ?= asap7
THREADS ?= 4

include tools/power.mk
include flow/$(KIT)/config.mk
GRADE ?=
ifneq ($(GRADE),)
include flow/$(KIT)/$(GRADE).mk
endif

TOP = raisin_dec

BUILD ?= build/$(KIT)
POWER_DIR = build/power
WORK = $(POWER_DIR)/$(KIT)
design_query = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))

.PHONY: workload-power
.DELETE_ON_ERROR:

# Activity of the final netlist on the sustained workload
# The sustained part starts at the rising edge of the first output transfer
# and ends with the stimulus, as the clocks-per-sample figure counts it.
NETLIST ?= $(BUILD)/final/$(TOP).v
ACTIVITY ?= $(WORK)/workload.saif
ACTIVITY_SCOPE = raisin_dec_tb.dut
CASE = tests/cases/workload
clk_adc_ns := $(call design_query,design["clocks"][0]["period_ns"])
pclk_ns := $(call design_query,design["clocks"][1]["period_ns"])
bench_files := $(call design_query,*design["bench"]["files"])
case_rows = $(shell grep -v '^\#' $(CASE).$(1) | grep -c .)
first_transfer := $(shell grep -v '^\#' $(CASE).out | awk 'NF { print $$1; exit }')
activity_from_ps := $(shell awk 'BEGIN { printf "%d", $(clk_adc_ns) * ($(first_transfer) + 0.5) * 1000 + 0.5 }')
activity_window_ns := $(shell awk 'BEGIN { printf "%.3f", $(clk_adc_ns) * $(call case_rows,stim) - $(activity_from_ps) / 1000 }')
cell_models = $(shell python3 scripts/kit_models.py $(KIT) $(WORK)/cells)

$(WORK)/workload.saif: $(NETLIST) $(bench_files) $(CASE).stim $(CASE).out $(CASE).apb $(CASE).coef
	@mkdir -p $(WORK)
	@rm -f $@.part
	@$(call activity_simulation,raisin_dec_tb,$(cell_models),$@.part,$(ACTIVITY_SCOPE),$(activity_from_ps), \
	  $(NETLIST) $(bench_files) +test=workload +pclk_ns=$(pclk_ns) +period_ns=$(clk_adc_ns) $(BENCH_ARGS)) > $(WORK)/workload.log 2>&1; \
	  status=$$?; grep -E '^(BENCH|FIGURE)' $(WORK)/workload.log | head -20; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(WORK)/workload.log && ! grep -q 'BENCH FAIL' $(WORK)/workload.log \
	  || { rm -f $@.part; echo "the workload run failed, see $(WORK)/workload.log"; exit 1; }
	@mv $@.part $@

# Power and threshold mix of each routed database, one column each
# On ASAP7 we compare the databases before and after leakage recovery, and the
# final database is the recovered one with fill added. IHP has no recovery, so
# its final database serves.
POWER_DATABASES_asap7 = $(BUILD)/eco $(BUILD)/recover
POWER_DATABASES_ihp = $(BUILD)/final/$(TOP)
POWER_DATABASES ?= $(POWER_DATABASES_$(KIT))
POWER_SDC ?= constraints/raisin_dec.sdc
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)
column_name = $(notdir $(patsubst %/$(TOP),%,$(1)))
columns = $(foreach database,$(POWER_DATABASES),$(WORK)/$(call column_name,$(database)).csv)

# Every connected pin takes its net's entry, so only output ports and open
# pins stay unannotated (under 0.1% on both kits). A netlist or scope that
# does not match the database leaves whole nets out and falls below this.
export POWER_COVERAGE_LEAST = 99

# The leakage budget allows at most 32% of cells in the fastest flavour and
# asks for at least 30% in the slowest. It holds for the hand-off database,
# the last one listed, and is only reported for the others.
export VT_FASTEST_MOST = 32
export VT_SLOWEST_LEAST = 30

define power_column
$(WORK)/$(call column_name,$(1)).csv: $(1).def $(1).spef $(ACTIVITY) $(POWER_SDC) scripts/workload_power.tcl
	@mkdir -p $(WORK)
	@POWER_DEF=$(1).def POWER_SPEF=$(1).spef POWER_SDC=$(POWER_SDC) POWER_SAIF=$(ACTIVITY) \
	  POWER_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) POWER_WINDOW_NS=$(activity_window_ns) \
	  POWER_VT_LIMITS=$(if $(filter $(1),$(lastword $(POWER_DATABASES))),1,0) POWER_OUT=$$@ \
	  $(OPENROAD) scripts/workload_power.tcl > $(WORK)/$(call column_name,$(1)).log 2>&1; \
	  status=$$$$?; grep -E '^(activity|pins|FAIL|Error)' $(WORK)/$(call column_name,$(1)).log; \
	  test $$$$status -eq 0 -a -s $$@ || { rm -f $$@; echo "power of $(1) failed, see $(WORK)/$(call column_name,$(1)).log"; exit 1; }
endef
$(foreach database,$(POWER_DATABASES),$(eval $(call power_column,$(database))))

# One table a kit, a column a database
empty :=
comma := ,
table = $(POWER_DIR)/$(KIT)_workload_power.csv
header = quantity,unit,$(subst $(empty) $(empty),$(comma),$(strip $(foreach database,$(POWER_DATABASES),$(call column_name,$(database)))))
workload-power: $(columns)
	@awk -F, -v OFS=, -v header='$(header)' 'FNR == 1 { files++ } \
	  files == 1 { keys[FNR] = $$1 OFS $$2; values[FNR] = $$3; rows = FNR; next } \
	  keys[FNR] != $$1 OFS $$2 { mismatch = 1 } { values[FNR] = values[FNR] OFS $$3 } \
	  END { print header; for (row = 1; row <= rows; row++) print keys[row], values[row]; exit mismatch }' \
	  $(columns) > $(table).part
	@mv $(table).part $(table)
	@column -s, -t $(table)
