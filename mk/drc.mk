# Extra DRC runs:
#   make -f mk/drc.mk drc-draws SEEDS="1 2 3"
#   make -f mk/drc.mk antenna-strict antenna-kit GDS=build/ihp/final/raisin_dec.gds
#   make -f mk/drc.mk antenna-strict-bad

.PHONY: drc-draws drc-windows antenna-strict antenna-kit antenna-strict-bad

# ASAP7 window draws
# Each seed makes the sign-off DRC judge another sample of the die's windows.
# The draws run one at a time, and a draw that fails still counts toward the
# coverage, so the loop goes on and the target fails at the end.
DRC_CONFIG ?= signoff/dec_asap7.toml
DRC_DRAWS ?= build/drc_draws
DRC_JOBS ?= 2
DRC_DEF ?= build/asap7/final/raisin_dec.def
DRC_GDS ?= build/asap7/final/raisin_dec.gds
SEEDS ?=
drc_windows = python3 scripts/drc_windows.py --def $(DRC_DEF) --gds $(DRC_GDS) --tsv $(DRC_DRAWS)/windows.tsv

drc-draws:
	$(if $(strip $(SEEDS)),,$(error give the seeds, for example SEEDS="1 2 3"))
	@mkdir -p $(DRC_DRAWS)
	@failed=""; \
	for seed in $(SEEDS); do \
	  echo "draw with seed $$seed"; \
	  signoff run $(DRC_CONFIG) --only drc --out $(DRC_DRAWS)/seed_$$seed --seed $$seed -j $(DRC_JOBS) \
	    > $(DRC_DRAWS)/seed_$$seed.log 2>&1 || failed="$$failed $$seed"; \
	  tail -1 $(DRC_DRAWS)/seed_$$seed.log; \
	done; \
	$(drc_windows) $(addprefix $(DRC_DRAWS)/seed_,$(SEEDS)) || exit 1; \
	if [ -n "$$failed" ]; then echo "the sign-off DRC failed with seeds$$failed, see $(DRC_DRAWS)/seed_*.log"; exit 1; fi

# Coverage of every draw kept in the folder
drc-windows:
	$(drc_windows) $(shell ls -d $(DRC_DRAWS)/seed_*/ 2>/dev/null | sort -V)

# IHP antenna rules with protection judged layer by layer
GDS ?= build/ihp/final/raisin_dec.gds
ANTENNA_DIR ?= build/antenna_strict
ANTENNA_THREADS ?= 1
TOP ?= raisin_dec

antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py $(GDS) --top $(TOP) --work $(ANTENNA_DIR) --threads $(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/summary.txt; status=$$?; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# The kit's antenna deck as shipped, on the same GDS
antenna-kit:
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py $(GDS) --top $(TOP) --work $(ANTENNA_DIR) --threads $(ANTENNA_THREADS) \
	  --as-shipped > $(ANTENNA_DIR)/kit_summary.txt; status=$$?; cat $(ANTENNA_DIR)/kit_summary.txt; exit $$status

# A gate whose drain joins its net only through Metal3. The layer-by-layer
# copy must flag it on Metal2, where the kit's deck, which counts the drain
# for every layer, passes it.
ANTENNA_BAD = $(ANTENNA_DIR)/bad
antenna-strict-bad:
	@mkdir -p $(ANTENNA_BAD)
	$(PYTHON_EXE) scripts/antenna_test_layout.py $(ANTENNA_BAD)/antenna_test.gds
	@python3 scripts/antenna_strict.py $(ANTENNA_BAD)/antenna_test.gds --top antenna_test --work $(ANTENNA_BAD) \
	  > $(ANTENNA_BAD)/summary.txt; status=$$?; cat $(ANTENNA_BAD)/summary.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^Ant.b_Metal2 ' $(ANTENNA_BAD)/summary.txt; then \
	  echo "the layer-by-layer copy missed the gate joined above Metal2"; exit 1; fi
	@python3 scripts/antenna_strict.py $(ANTENNA_BAD)/antenna_test.gds --top antenna_test --work $(ANTENNA_BAD) \
	  --as-shipped > $(ANTENNA_BAD)/kit_summary.txt; status=$$?; cat $(ANTENNA_BAD)/kit_summary.txt; \
	if [ $$status -ne 0 ]; then echo "the kit's deck was expected to pass the test layout"; exit 1; fi
	@echo "antenna test layout: the layer-by-layer copy fails it and the kit's deck passes it, as expected"
