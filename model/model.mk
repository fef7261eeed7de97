# Reference model and generated test cases

.PHONY: model-test cases

MODEL_BUILD := $(BUILD)/model

# Run the model's unit tests
model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s tests -v

# Regenerate the cases and compare them with the committed ones
cases:
	rm -rf $(MODEL_BUILD)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py $(MODEL_BUILD)/cases
	@diff -r tests/cases $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.diff || \
	  { head -20 $(MODEL_BUILD)/cases.diff; \
	    echo "tests/cases differs from the generator's output; run '$(PYTHON) model/gen_cases.py tests/cases'"; \
	    exit 1; }
	@echo "tests/cases matches the generator"
