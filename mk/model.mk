# Reference model, half-band design and the testbench cases

MODEL_PYTHON ?= python3
model_dir := build/model
model_env := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4

.PHONY: coefs cases model-test

coefs:
	$(model_env) $(MODEL_PYTHON) model/design_filters.py

cases:
	$(model_env) $(MODEL_PYTHON) model/gen_cases.py

# pytest itself must be installed (pip install pytest)
model-test:
	mkdir -p $(model_dir)
	$(model_env) $(MODEL_PYTHON) -m pytest -q -s -o cache_dir=$(model_dir)/pytest_cache model
