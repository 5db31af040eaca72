# ECO 4's late presetn bench on one product's patched sources, on its ECO 3
# sources and on the staged-bank mutant, where it must fail, from the
# project's root:
#   make -f mk/eco4_tests.mk PRODUCT=asap7 late-presetn late-presetn-eco3 late-presetn-mutant
# PRODUCT is asap7, asap7_1400mhz, asap7_compact or ihp_spares.

PRODUCT ?= asap7
ifeq ($(filter $(PRODUCT),asap7 asap7_1400mhz asap7_compact ihp_spares),)
$(error PRODUCT $(PRODUCT) is none of asap7, asap7_1400mhz, asap7_compact, ihp_spares)
endif

include tools/tools.mk

ECO4_SRC ?= build/eco4/$(PRODUCT)/src
ECO3_SRC ?= build/eco3/$(PRODUCT)/src
WORK ?= build/eco4_tests/$(PRODUCT)
LATE_BENCH = eco/eco4/late_presetn_tb.sv
MUTANT_PATCH = tests/cases/eco4_stage_mutant.patch
MUTANT_SRC = $(WORK)/mutant_src

# The level's RTL files in its order, under the sources folder $(1). The
# bench goes first, so that its timescale holds for the RTL too.
level_files = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + path.split("/src/", 1)[1] \
  for path in json.load(open(sys.argv[1]))["files"]))' eco/eco4/dec_$(PRODUCT)_eco4.json $(1))
late_run = $(SIMULATION) $(LATE_BENCH) $(call level_files,$(1)) tb/kit_cells.sv

.PHONY: late-presetn late-presetn-eco3 late-presetn-mutant

# Every point of every sweep must pass, and the two-pulse and staged sweeps
# must report each of their clock pairs, the staged one at both latenesses
late-presetn:
	@mkdir -p $(WORK)
	@$(call late_run,$(ECO4_SRC)) > $(WORK)/late_presetn.log 2>&1; \
	status=$$?; \
	grep -E '^LATE PRESETN' $(WORK)/late_presetn.log | head -n 20; \
	test $$status -eq 0 && grep -qE '^LATE PRESETN PASS [0-9]+ points$$' $(WORK)/late_presetn.log \
	  && ! grep -q '^LATE PRESETN FAIL' $(WORK)/late_presetn.log \
	  && test $$(grep -cE '^LATE PRESETN two pulses [^:]+: [1-9][0-9]* points, [0-9]+ with .*, 0 failed$$' \
	    $(WORK)/late_presetn.log) -eq 5 \
	  && test $$(grep -cE '^LATE PRESETN staged [^:]+, [12] edges? late: [1-9][0-9]* points, [0-9]+ with .*, 0 failed$$' \
	    $(WORK)/late_presetn.log) -eq 10 \
	  || { echo "late-presetn failed on $(ECO4_SRC), see $(WORK)/late_presetn.log"; exit 1; }

# ECO 3 loads the held bank of the DUMP write after the pulse, so the bench
# must fail there, with that bank in its messages
late-presetn-eco3:
	@mkdir -p $(WORK)
	@$(call late_run,$(ECO3_SRC)) > $(WORK)/late_presetn_eco3.log 2>&1; \
	status=$$?; \
	grep -E '^LATE PRESETN (ihp|asap7|two pulses [^:]+:|staged [^:]+:|FAIL [0-9])' $(WORK)/late_presetn_eco3.log; \
	grep -m 1 '^LATE PRESETN FAIL .*: loaded bank' $(WORK)/late_presetn_eco3.log; \
	test $$status -ne 0 \
	  && grep -qE '^LATE PRESETN FAIL [0-9]+ of [0-9]+ points$$' $(WORK)/late_presetn_eco3.log \
	  && grep -q '^LATE PRESETN FAIL .*: loaded bank step 14 dump 1023 delay 9 freeze 0 at ' $(WORK)/late_presetn_eco3.log \
	  && ! grep -q '^LATE PRESETN PASS' $(WORK)/late_presetn_eco3.log \
	  || { echo "late-presetn-eco3: the bench did not fail as expected on $(ECO3_SRC), see $(WORK)/late_presetn_eco3.log"; exit 1; }

# The mutant loads the staged bank on every pclk edge but the staging one, so
# a write of the next burst that lands two edges before the staged start goes
# with it. The patch is applied to a copy, and the bench must fail in the
# staged sweep with DUMP 383 in the staged load.
late-presetn-mutant:
	@rm -rf $(MUTANT_SRC) && mkdir -p $(MUTANT_SRC) && cp -r $(ECO4_SRC)/rtl $(MUTANT_SRC)/ \
	  && patch --quiet --force -d $(MUTANT_SRC) -p1 < $(MUTANT_PATCH) \
	  || { echo "late-presetn-mutant: $(MUTANT_PATCH) does not apply to $(ECO4_SRC)"; exit 1; }
	@$(call late_run,$(MUTANT_SRC)) > $(WORK)/late_presetn_mutant.log 2>&1; \
	status=$$?; \
	grep -E '^LATE PRESETN (staged [^:]+:|FAIL [0-9])' $(WORK)/late_presetn_mutant.log; \
	grep -m 1 '^LATE PRESETN FAIL staged .*: staged load:' $(WORK)/late_presetn_mutant.log; \
	test $$status -ne 0 \
	  && grep -qE '^LATE PRESETN FAIL [0-9]+ of [0-9]+ points$$' $(WORK)/late_presetn_mutant.log \
	  && grep -q '^LATE PRESETN FAIL staged [^:]*: staged load: loaded bank step 12 dump 383 delay 6 freeze 0 at ' \
	    $(WORK)/late_presetn_mutant.log \
	  && ! grep -q '^LATE PRESETN PASS' $(WORK)/late_presetn_mutant.log \
	  || { echo "late-presetn-mutant: the bench did not catch the mutant on $(MUTANT_SRC), see $(WORK)/late_presetn_mutant.log"; exit 1; }
