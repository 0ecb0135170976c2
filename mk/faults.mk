# planted faults, each must be caught by its check
FAULTS_JOBS ?= 4

.PHONY: faults

# The conditioner copy with F3 runs into the bench's 600 s time-out on blank_resets, so its
# check starts first. The time-out of a check is kept well above that limit.
faults:
	$(MAKE) --no-print-directory -j $(FAULTS_JOBS) unit-vectors
	$(PYTHON) scripts/faults.py run --jobs $(FAULTS_JOBS) --first "make sim-unit-conditioner_scheduler" --timeout 1800 \
	    --share $(UNIT_DIR)/vectors --workdir $(BUILD)/faults
