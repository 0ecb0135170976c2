# planted faults, each must be caught by its check
FAULTS_JOBS ?= 4

.PHONY: faults

# The ring copies take about eight minutes and the others one or less, so the ring copies
# start first and the rest share the fourth slot. The time-out of a check is kept above the
# ring bench's own 1,200 s limit on its lap case.
faults:
	$(MAKE) --no-print-directory -j $(FAULTS_JOBS) unit-vectors
	$(PYTHON) scripts/faults.py run --jobs $(FAULTS_JOBS) --first "make sim-ring" --timeout 1800 \
	    --share $(UNIT_DIR)/vectors --workdir $(BUILD)/faults
