# cells of the conditioning row and of the blanker, each synthesized alone
COST_DIR := $(BUILD)/cost
COST_BASELINE_LUTS := 1212
COST_SCHEDULER := rtl/overlap_scheduler.v rtl/impulse_blanker.v rtl/dsp_mult18.v
COST_HOST := rtl/host_link.v rtl/register_bridge.v rtl/register_file.v
COST_SYNTH = COST_RTL="$(3)" COST_TOP=$(2) COST_PARAMETERS="$(4)" COST_OUT=$(COST_DIR)/$(1).txt TMPDIR=/tmp \
	yosys -q -c flow/cost/synth_unit.tcl > $(COST_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(COST_DIR)/$(1).log; exit 1; }

.PHONY: cost

# The scheduler without its blanker (BLANKER=0) is built here only, to measure the blanker in place.
cost:
	mkdir -p $(COST_DIR)
	$(call COST_SYNTH,conditioning_row,conditioning_row,rtl/channel_conditioner.v rtl/overlap_buffer.v flow/cost/conditioning_row.v)
	$(call COST_SYNTH,impulse_blanker,impulse_blanker,rtl/impulse_blanker.v)
	$(call COST_SYNTH,overlap_scheduler,overlap_scheduler,$(COST_SCHEDULER))
	$(call COST_SYNTH,overlap_scheduler_direct,overlap_scheduler,$(COST_SCHEDULER),BLANKER=0)
	$(call COST_SYNTH,host_link,host_link,$(COST_HOST))
	$(PYTHON) flow/cost/cost_summary.py $(COST_DIR) conditioning_row impulse_blanker overlap_scheduler \
	    overlap_scheduler_direct host_link --growth overlap_scheduler overlap_scheduler_direct \
	    --check impulse_blanker --bar $(COST_BASELINE_LUTS)
