# Test cases of the ASAP7 1.4 GHz grade, from the project's root:
#   make -f mk/grade.mk src model-test
# The grade runs ECO 1's RTL and testbench as they are. Its copy of the
# patched model places the cases' accesses, clips and resets against the
# grade's clock ratio instead of the two release kits', and writes the cases
# that the grade's bench reads.

GRADE_DIR = grade/1400mhz
ECO_SRC = build/eco1/src
GRADE_SRC = build/asap7_1400mhz/src
PATCHES = $(sort $(wildcard $(GRADE_DIR)/*.patch))

.PHONY: src model-test
.DELETE_ON_ERROR:

src: $(GRADE_SRC)/.patched

$(ECO_SRC)/.patched: FORCE
	$(MAKE) -f mk/eco.mk src

$(GRADE_SRC)/.patched: $(ECO_SRC)/.patched $(PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GRADE_SRC)/
	rm -rf $(GRADE_SRC)/model/__pycache__ $(GRADE_SRC)/model/tests/__pycache__
	for patch in $(PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GRADE_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 model/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

# The grade model's own tests, in its copy
model-test: $(GRADE_SRC)/.patched
	cd $(GRADE_SRC) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 python3 -m pytest -q -s -o cache_dir=pytest_cache model

.PHONY: FORCE
FORCE:
