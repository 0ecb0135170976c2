# bit-exact model, parameter generator, vectors and statistics
MODEL_DIR := model
CASE_FILES := $(sort $(wildcard tests/cases/*.json))

.PHONY: params params-check vectors model-test thresholds

params:
	$(PYTHON) $(MODEL_DIR)/gen_params.py --out rtl/generated

# fails when the committed files differ from a fresh run
params-check:
	rm -rf $(BUILD)/params
	$(PYTHON) $(MODEL_DIR)/gen_params.py --out $(BUILD)/params
	diff -r rtl/generated $(BUILD)/params

vectors:
	cd $(MODEL_DIR) && $(PYTHON) -m plcmodel.runner $(addprefix $(CURDIR)/,$(CASE_FILES)) \
		--out $(abspath $(BUILD))/vectors

model-test:
	cd $(MODEL_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# outside CI, about seventeen minutes on 4 cores
stats:
	cd $(MODEL_DIR) && OMP_NUM_THREADS=1 $(PYTHON) -m plcmodel.stats --runs 250 --jobs 4 \
		--out $(abspath $(BUILD))/stats

thresholds:
	cd $(MODEL_DIR) && OMP_NUM_THREADS=1 $(PYTHON) -m plcmodel.thresholds \
		--out $(abspath $(BUILD))/thresholds.json
