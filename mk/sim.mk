# Testbench runs on the RTL with Verilator

KIT ?= asap7
TEST ?= workload
SIM_THREADS ?= 4

sim_design := designs/dec_$(KIT).json
sim_dir := build/sim/$(KIT)
sim_binary := $(sim_dir)/obj/Vraisin_dec_tb

# File lists, clock period and runs come from the design description
sim_query = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(sim_design))
sim_sources := $(call sim_query,*design["files"]) tb/kit_cells.sv $(call sim_query,*design["bench"]["files"])
sim_timescale := $(call sim_query,design["bench"]["timescale"])
sim_period := $(call sim_query,design["clocks"][0]["period_ns"])
sim_tests := $(call sim_query,*[run.split()[0].removeprefix("+test=") for run in design["bench"]["plusargs"]])
sim_plusargs = $(call sim_query,*[run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=$(1)"]) +period_ns=$(sim_period)

$(sim_binary): $(sim_sources) $(sim_design)
	mkdir -p $(sim_dir)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale $(sim_timescale) \
	  --top-module raisin_dec_tb -Mdir $(sim_dir)/obj $(sim_sources) > $(sim_dir)/build.log 2>&1 \
	  || (tail -n 30 $(sim_dir)/build.log; exit 1)

# A run passes on exit 0, a BENCH PASS line and no BENCH FAIL line
define sim_run
$(sim_binary) $(call sim_plusargs,$(1)) > $(sim_dir)/$(1).log 2>&1; \
status=$$?; \
grep -E '^(BENCH|FIGURE)' $(sim_dir)/$(1).log | sed 's/^/$(1): /' | head -n 20; \
test $$status -eq 0 && grep -qx 'BENCH PASS' $(sim_dir)/$(1).log && ! grep -q 'BENCH FAIL' $(sim_dir)/$(1).log
endef

.PHONY: sim sim-all

sim: $(sim_binary)
	@$(call sim_run,$(TEST))

sim-all: $(sim_binary)
	@failed=""; \
	for test in $(sim_tests); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim KIT=$(KIT) TEST=$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
