# Raisin-DEC top-level targets; per-kit work goes to the make fragments in mk/
KITS = asap7 ihp
THREADS ?= 4

.PHONY: test model-test cases coefs sim place final views signoff

# What CI runs
test:
	scripts/run_tests.sh

model-test cases coefs:
	$(MAKE) -f mk/model.mk $@

sim:
	for kit in $(KITS); do $(MAKE) -f mk/sim.mk sim-all KIT=$$kit || exit 1; done

place:
	for kit in $(KITS); do $(MAKE) -f mk/flow.mk KIT=$$kit THREADS=$(THREADS) place || exit 1; done
