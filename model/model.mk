# reference model and bench cases

PYTHON ?= python3
MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

# regenerate the cases, then read them back through the model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/dce_model.py check tests/cases

model-test:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(PYTHON) model/dce_model.py selftest | tee $(MODEL_BUILD)/selftest.log
	set -o pipefail; $(PYTHON) model/dce_model.py check tests/cases | tee $(MODEL_BUILD)/check.log
