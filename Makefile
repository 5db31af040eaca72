# Raisin-DEC top-level targets; per-kit work goes to the make fragments in mk/
KITS = asap7 ihp
THREADS ?= 4

.PHONY: test model-test cases coefs sim place final eco signoff checks eco-checks

# What CI runs
test:
	scripts/run_tests.sh

model-test cases coefs:
	$(MAKE) -f mk/model.mk $@

sim:
	for kit in $(KITS); do $(MAKE) -f mk/sim.mk sim-all KIT=$$kit || exit 1; done

place:
	for kit in $(KITS); do $(MAKE) -f mk/flow.mk KIT=$$kit THREADS=$(THREADS) place || exit 1; done

final:
	$(MAKE) -f mk/flow.mk THREADS=$(THREADS) layouts

# Own checks on the final layouts, the hand-off views read back, and the
# power of the sustained workload
checks:
	for kit in $(KITS); do \
	  $(MAKE) -f mk/checks.mk KIT=$$kit scan-sim x-check clock-report layout-report || exit 1; \
	  $(MAKE) -f mk/flow.mk KIT=$$kit region-table || exit 1; \
	  $(MAKE) -f mk/handoff.mk KIT=$$kit handoff-check handoff-check-bad || exit 1; \
	  $(MAKE) -f mk/power.mk KIT=$$kit workload-power || exit 1; \
	done

# ECO 1 on the release 1.2 layouts, both kits side by side
eco: final
	$(MAKE) -f mk/eco.mk src
	$(MAKE) -f mk/eco.mk KIT=asap7 THREADS=$(THREADS) final & asap7=$$!; \
	$(MAKE) -f mk/eco.mk KIT=ihp THREADS=$(THREADS) final & ihp=$$!; \
	wait $$asap7; asap7_status=$$?; \
	wait $$ihp; ihp_status=$$?; \
	test $$asap7_status -eq 0 -a $$ihp_status -eq 0

eco-checks:
	for kit in $(KITS); do $(MAKE) -f mk/eco.mk KIT=$$kit checks || exit 1; done

# Every level from a clean checkout to GDS, ECO 1 included, then sign-off and
# the own checks. The release levels are compared with their record, which
# shows that the rebuilt start of the ECO is release 1.2's layout. One whole
# sign-off runs at a time.
signoff: final eco
	status=0; \
	for level in $(foreach kit,$(KITS),dec_$(kit)) $(foreach kit,$(KITS),dec_$(kit)_eco1); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

SIGNOFF_JOBS ?= 8
