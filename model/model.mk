# Reference model: its own checks, then the testbench cases in tests/cases/

MODEL_PYTHON ?= python3

.PHONY: model model-check model-cases

model: model-check model-cases

model-check:
	cd model && $(MODEL_PYTHON) -m unittest -v test_model

model-cases: model-check
	cd model && $(MODEL_PYTHON) runs.py
