# The compact ASAP7 derivative at 1.2 GHz, from the project's root:
#   make -f mk/compact.mk src model-test
# Its function is ECO 2's on release 1.3's: the patches of eco/eco2 are
# applied to a copy of ECO 1's sources, whose model places the cases against
# the two release kits' clocks, as ECO 1's does.

ECO1_SRC = build/eco1/src
COMPACT_SRC = build/asap7_compact/src
PATCHES = $(sort $(wildcard eco/eco2/*.patch))

.PHONY: src model-test FORCE
.DELETE_ON_ERROR:

src: $(COMPACT_SRC)/.patched

$(ECO1_SRC)/.patched: FORCE
	$(MAKE) -f mk/eco.mk src

$(COMPACT_SRC)/.patched: $(ECO1_SRC)/.patched $(PATCHES)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(COMPACT_SRC)/
	rm -rf $(COMPACT_SRC)/model/__pycache__ $(COMPACT_SRC)/model/tests/__pycache__
	for patch in $(PATCHES); do \
	  patch -d $(COMPACT_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(COMPACT_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# The model's own tests, in the copy
model-test: $(COMPACT_SRC)/.patched
	cd $(COMPACT_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

FORCE:
