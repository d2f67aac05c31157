# Reference model and test cases

MODEL_BUILD := $(BUILD)/model
CASES_DIR := tests/cases

.PHONY: cases model-check model-trace

# Regenerate the case files; files whose content is unchanged are left alone
cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# Cross-check every case, compare it with its files, run the hand-computed samples and the bad inputs
model-check:
	$(PYTHON) model/check_model.py --cases $(CASES_DIR) $(MODEL_CHECK_FLAGS)

# Write a per-block trace of every case
model-trace:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/check_model.py --cases $(CASES_DIR) --no-self-test --trace-dir $(MODEL_BUILD)
