# cells of the conditioning row and of the blanker, each synthesized alone
COST_DIR := $(BUILD)/cost
COST_SYNTH = COST_RTL="$(2)" COST_TOP=$(1) COST_OUT=$(COST_DIR)/$(1).txt TMPDIR=/tmp \
	yosys -q -c flow/cost/synth_unit.tcl > $(COST_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(COST_DIR)/$(1).log; exit 1; }

.PHONY: cost

cost:
	mkdir -p $(COST_DIR)
	$(call COST_SYNTH,conditioning_row,rtl/channel_conditioner.v rtl/overlap_buffer.v flow/cost/conditioning_row.v)
	$(PYTHON) flow/cost/cost_summary.py $(COST_DIR) conditioning_row
