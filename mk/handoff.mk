# Hand-off views read back in the open tools, and the pin table, for one kit:
#   make -f mk/handoff.mk KIT=asap7 handoff-check handoff-check-bad pin-table

KIT ?= asap7

include flow/$(KIT)/config.mk
GRADE ?=
ifneq ($(GRADE),)
include flow/$(KIT)/$(GRADE).mk
endif

TOP = raisin_dec
FINAL ?= build/$(KIT)/final/$(TOP)
FINAL_DIR = $(patsubst %/,%,$(dir $(FINAL)))
WORK ?= build/handoff/$(KIT)
HANDOFF_SDC ?= $(FINAL)_views.sdc
CORNERS = slow typical fast
corner_libs_slow = $(SLOW_LIB_FILES)
corner_libs_typical = $(TYPICAL_LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)

# Model minus flat slack, ps: down to minus the setup uncertainty (latest clock met with earliest data), up to the hold uncertainty
OPTIMISM_asap7 = 8
PESSIMISM_asap7 = 25
OPTIMISM_ihp = 50
PESSIMISM_ihp = 170

.PHONY: handoff-check handoff-check-bad pin-table FORCE
.DELETE_ON_ERROR:

# Flat timing of the final netlist, the three corners side by side
$(WORK)/flat.sha256: FORCE
	@mkdir -p $(WORK)
	@python3 flow/hash_inputs.py $@ 'KIT=$(KIT) SDC=$(HANDOFF_SDC)' $(FINAL).v $(FINAL).spef $(HANDOFF_SDC) \
	  scripts/handoff_flat.tcl scripts/handoff_slack.tcl flow/$(KIT)/config.mk

FLAT_OUTPUTS = $(WORK)/netlist_ports.tsv $(foreach corner,$(CORNERS),$(WORK)/flat_$(corner).tsv \
  $(WORK)/clocks_$(corner).tsv $(WORK)/cell_$(corner).sdc)
$(WORK)/flat.done: $(WORK)/flat.sha256
	@rm -f $@ $(FLAT_OUTPUTS)
	@$(foreach corner,$(CORNERS),HANDOFF_FINAL=$(FINAL) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIB_FILES='$(corner_libs_$(corner))' HANDOFF_WORK=$(WORK) \
	  sta -no_splash -exit scripts/handoff_flat.tcl > $(WORK)/flat_$(corner).log 2>&1 & jobs="$$jobs $$!";) \
	failed=""; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	for output in $(FLAT_OUTPUTS); do test -s $$output || failed=1; done; \
	test -z "$$failed" || { tail -n 5 $(WORK)/flat_*.log; echo "flat timing failed, see $(WORK)/flat_*.log"; exit 1; }
	@touch $@

# One corner's Liberty against the flat timing, with the LEF's pins:
#   $(call cell_timing,LEF,LIBERTY,CORNER,LOG)
cell_timing = HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(1) HANDOFF_LIB=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_WORK=$(WORK) HANDOFF_OPTIMISM=$(OPTIMISM_$(KIT)) HANDOFF_PESSIMISM=$(PESSIMISM_$(KIT)) \
  openroad -no_splash -exit scripts/handoff_timing.tcl > $(4) 2>&1

# The GDS against a LEF: $(call gds_check,LEF,LOG)
gds_check = $(PYTHON_EXE) scripts/handoff_gds.py --gds $(FINAL).gds --lef $(1) --tech-lef $(TECH_LEF) \
  --lyt $(FINAL_DIR)/klayout.lyt $(if $(GDS_LAYER_MAP),--map $(GDS_LAYER_MAP)) > $(2) 2>&1

# A run passes on exit 0 and its PASS line. Its summary lines are shown.
handoff-check: $(WORK)/flat.done
	@failed=""; \
	for corner in $(CORNERS); do \
	  log=$(WORK)/timing_$$corner.log; \
	  $(call cell_timing,$(FINAL).lef,$(FINAL)_$$corner.lib,$$corner,$$log); status=$$?; \
	  grep -E '^(pins|arcs|largest|FAULT|Error)|latency left out' $$log | sed "s/^/$$corner: /"; \
	  test $$status -eq 0 && grep -qx "HANDOFF TIMING PASS $$corner" $$log || failed="$$failed $$corner"; \
	done; \
	log=$(WORK)/gds.log; \
	$(call gds_check,$(FINAL).lef,$$log); status=$$?; \
	grep -E '^(outline|pins|obstructions|FAULT|HANDOFF)' $$log | sed 's/^/gds: /'; \
	test $$status -eq 0 && grep -qx 'HANDOFF GDS PASS' $$log || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed, see $(WORK)"; exit 1; fi; \
	echo "HANDOFF PASS $(FINAL)"

# Bad copies of the views, each of which the check must fail on, naming the
# pin that was spoiled
BAD = $(WORK)/bad
BAD_PIN = mod_valid
BAD_ARC_PIN = ddc_ready
expect_fault = if [ $$status -eq 0 ] || ! grep -q '^FAULT $(2):' $(1); then \
	  echo "bad view $(3) was not caught, see $(1)"; failed=1; \
	else \
	  echo "bad view $(3) failed the check as it should: $$(grep -m1 '^FAULT $(2):' $(1))"; \
	fi
handoff-check-bad: $(WORK)/flat.done
	@mkdir -p $(BAD)
	@python3 scripts/handoff_bad_views.py move-pin $(FINAL).lef $(BAD)/moved_pin.lef $(BAD_PIN) 1.0
	@python3 scripts/handoff_bad_views.py remove-arc $(FINAL)_slow.lib $(BAD)/removed_arc.lib $(BAD_PIN) hold_rising
	@python3 scripts/handoff_bad_views.py shift-arc $(FINAL)_slow.lib $(BAD)/shifted_arc.lib $(BAD_ARC_PIN) \
	  setup_rising -$$((2 * $(OPTIMISM_$(KIT))))
	@failed=""; \
	$(call gds_check,$(BAD)/moved_pin.lef,$(BAD)/moved_pin.log); status=$$?; \
	$(call expect_fault,$(BAD)/moved_pin.log,$(BAD_PIN),"LEF with $(BAD_PIN) moved"); \
	$(call cell_timing,$(FINAL).lef,$(BAD)/removed_arc.lib,slow,$(BAD)/removed_arc.log); status=$$?; \
	$(call expect_fault,$(BAD)/removed_arc.log,$(BAD_PIN),"Liberty without the hold arc of $(BAD_PIN)"); \
	$(call cell_timing,$(FINAL).lef,$(BAD)/shifted_arc.lib,slow,$(BAD)/shifted_arc.log); status=$$?; \
	$(call expect_fault,$(BAD)/shifted_arc.log,$(BAD_ARC_PIN),"Liberty with the setup arc of $(BAD_ARC_PIN) eased"); \
	test -z "$$failed"

# Pin positions by side, from the final DEF
PIN_TABLE ?= doc/generated/pins_$(KIT).rst
pin-table:
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py $(FINAL).def $(PIN_TABLE)
