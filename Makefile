# Raisin-DEC top-level targets; per-kit work goes to the make fragments in mk/
KITS = asap7 ihp
THREADS ?= 4

.PHONY: test model-test cases coefs sim place final signoff checks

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

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# One whole sign-off runs at a time.
signoff: final
	status=0; \
	for kit in $(KITS); do \
	  signoff run signoff/dec_$$kit.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	exit $$status

SIGNOFF_JOBS ?= 8
