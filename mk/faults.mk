# planted faults, each must be caught by its check
.PHONY: faults

faults:
	$(MAKE) --no-print-directory $(sort $(foreach b,$(UNIT_BENCHES),$(foreach c,$(UNIT_CASES_$(b)),$(UNIT_DIR)/vectors/$(c).done)))
	$(PYTHON) scripts/faults.py run --share $(UNIT_DIR)/vectors --workdir $(BUILD)/faults
