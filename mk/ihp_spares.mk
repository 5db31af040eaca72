# Sources of the second IHP base and of ECO 2 on it, from the project's root:
#   make -f mk/ihp_spares.mk src model-test
# The base's copy is ECO 1's patched sources as they are. ECO 2's copy has
# the patches of eco/eco2 applied on top, as the compact derivative's has,
# and its model writes the cases that its bench reads.

ECO1_SRC = build/eco1/src
BASE_SRC = build/ihp_spares/src
ECO2_SRC = build/ihp_spares_eco2/src
PATCHES = $(sort $(wildcard eco/eco2/*.patch))

.PHONY: src model-test FORCE
.DELETE_ON_ERROR:

src: $(BASE_SRC)/.patched $(ECO2_SRC)/.patched

$(ECO1_SRC)/.patched: FORCE
	$(MAKE) -f mk/eco.mk src

$(BASE_SRC)/.patched: $(ECO1_SRC)/.patched
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(BASE_SRC)/
	rm -rf $(BASE_SRC)/model/__pycache__ $(BASE_SRC)/model/tests/__pycache__
	touch $@

$(ECO2_SRC)/.patched: $(BASE_SRC)/.patched $(PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(BASE_SRC)/rtl $(BASE_SRC)/tb $(BASE_SRC)/model $(BASE_SRC)/tests $(ECO2_SRC)/
	for patch in $(PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# ECO 2's model tests, in its copy
model-test: $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

FORCE:
