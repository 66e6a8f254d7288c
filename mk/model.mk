# ==============================================================================
# mk/model.mk
# Reference model self-tests
# ==============================================================================

MODEL_BUILD := build/model

.PHONY: model-test
model-test: ## Run the reference model self-tests
	@mkdir -p $(MODEL_BUILD)
	set -o pipefail; PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(PYTHON) model/test_hpg_model.py 2>&1 | tee $(MODEL_BUILD)/test.log
