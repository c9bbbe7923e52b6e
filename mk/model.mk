# ============================================================================
# model.mk : reference model tests and test vectors
# ============================================================================

MODEL_BUILD  := $(BUILD)/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache python3

.PHONY: model-test vectors vectors-check

test: model-test

model-test:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(MODEL_PYTHON) -m unittest discover -s model -p 'test_*.py' -v 2>&1 | tee $(MODEL_BUILD)/model-test.log

vectors:
	$(MODEL_PYTHON) model/make_vectors.py --out tests/cases

# Regenerate into build/ and compare with the committed cases.
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/make_vectors.py --out $(MODEL_BUILD)/cases
	for case in $$(ls $(MODEL_BUILD)/cases); do diff -r tests/cases/$$case $(MODEL_BUILD)/cases/$$case || exit 1; done
