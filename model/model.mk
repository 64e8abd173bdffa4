MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache python3

.PHONY: model-test cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m model.selftest > $(MODEL_BUILD)/selftest.log 2>&1; status=$$?; cat $(MODEL_BUILD)/selftest.log; exit $$status

cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m model.gen_cases > $(MODEL_BUILD)/gen_cases.log 2>&1; status=$$?; cat $(MODEL_BUILD)/gen_cases.log; exit $$status
