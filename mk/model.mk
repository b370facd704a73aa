# Reference model: its own test and the testbench cases

MODEL_PYTHON ?= python3

.PHONY: model-test cases

model-test:
	cd model && $(MODEL_PYTHON) test_model.py

cases:
	cd model && $(MODEL_PYTHON) make_cases.py --output $(CURDIR)/tests/cases
