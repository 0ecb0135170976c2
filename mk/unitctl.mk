# unit testbenches of the acquisition and reporting control units
UNITCTL_DIR := $(BUILD)/unitctl
UNITCTL_JOBS ?= 3
UNITCTL_TIMEOUT ?= 300
UNITCTL_BENCHES := aligner arbiter report mac fifo

UNITCTL_TESTS_aligner := steady steady_slow adc_stop_restart adc_return_every_phase \
	adc_return_every_phase_early all_lost all_lost_long_return all_lost_return_phases adc_reset dsp_reset
UNITCTL_DIRECTED_arbiter := two_modes_200_ticks repeats_across_channels one_symbol_then_continuous \
	table_full zc_before_after missing_mains_boundary all_lost_close tick_wrap merge_tol_mid_hit zc_hop_step_50
UNITCTL_FAST_arbiter := zc_hop_step_25
UNITCTL_VECTORS_arbiter := two_modes one_symbol_continuous repeats zero_crossing missing_mains \
	partial_invalid all_channels own_frame_hold jammers
UNITCTL_TESTS_arbiter := $(UNITCTL_DIRECTED_arbiter) $(UNITCTL_VECTORS_arbiter) $(UNITCTL_FAST_arbiter)
UNITCTL_TESTS_report := frames tx_reset dsp_reset
UNITCTL_TESTS_mac := mac_sweep mac_word_alone
UNITCTL_TESTS_fifo := random slow_read slow_write wr_reset rd_reset

UNITCTL_RTL_aligner := rtl/adc_deserializer.v rtl/sample_aligner.v rtl/sync_bits.v
UNITCTL_RTL_arbiter := rtl/event_arbiter.v rtl/zero_crossing.v rtl/tick_register.v rtl/sync_bits.v
UNITCTL_RTL_report := rtl/report_framer.v rtl/async_fifo.v rtl/mac_tx.v rtl/crc32.v
UNITCTL_RTL_mac := rtl/register_file.v rtl/report_framer.v
UNITCTL_RTL_fifo := rtl/async_fifo.v

UNITCTL_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Irtl/generated -CFLAGS -O1 -j $(UNITCTL_JOBS)
UNITCTL_ARBITER := $(PYTHON) sim/unitctl/arbiter/arbiter_vectors.py
UNITCTL_VERDICTS := $(foreach b,$(UNITCTL_BENCHES),$(foreach t,$(UNITCTL_TESTS_$(b)),$(UNITCTL_DIR)/$(b)/$(t)/verdict.txt))

.PHONY: sim-unitctl $(addprefix sim-unitctl-,$(UNITCTL_BENCHES))


# Verilator for the long benches, Icarus for the short ones, which then also run four-state
$(UNITCTL_DIR)/aligner/obj_dir/tb_aligner: sim/unitctl/aligner/tb_aligner.sv $(UNITCTL_RTL_aligner)
	mkdir -p $(@D)
	$(UNITCTL_VERILATOR) --top-module tb_aligner -Mdir $(@D) -o tb_aligner $^ \
	    > $(UNITCTL_DIR)/aligner/verilator.log 2>&1 \
	    || { tail -30 $(UNITCTL_DIR)/aligner/verilator.log; echo "FAIL  unitctl aligner build"; exit 1; }

$(UNITCTL_DIR)/arbiter/obj_dir/tb_arbiter: sim/unitctl/arbiter/tb_arbiter.sv $(UNITCTL_RTL_arbiter) \
	    rtl/generated/plc_params.vh
	mkdir -p $(@D)
	$(UNITCTL_VERILATOR) --top-module tb_arbiter -Mdir $(@D) -o tb_arbiter $(filter %.v %.sv,$^) \
	    > $(UNITCTL_DIR)/arbiter/verilator.log 2>&1 \
	    || { tail -30 $(UNITCTL_DIR)/arbiter/verilator.log; echo "FAIL  unitctl arbiter build"; exit 1; }

# the same bench with 25-cycle ticks
$(UNITCTL_DIR)/arbiter/obj_dir_25/tb_arbiter: sim/unitctl/arbiter/tb_arbiter.sv $(UNITCTL_RTL_arbiter) \
	    rtl/generated/plc_params.vh
	mkdir -p $(@D)
	$(UNITCTL_VERILATOR) --top-module tb_arbiter -GTICK_CYCLES=25 -Mdir $(@D) -o tb_arbiter $(filter %.v %.sv,$^) \
	    > $(UNITCTL_DIR)/arbiter/verilator_25.log 2>&1 \
	    || { tail -30 $(UNITCTL_DIR)/arbiter/verilator_25.log; echo "FAIL  unitctl arbiter build"; exit 1; }

$(UNITCTL_DIR)/report/tb_report.vvp: sim/unitctl/report/tb_report.sv $(UNITCTL_RTL_report)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ $^ || { echo "FAIL  unitctl report build"; exit 1; }

$(UNITCTL_DIR)/mac/tb_report_mac.vvp: sim/unitctl/report/tb_report_mac.sv $(UNITCTL_RTL_mac) \
	    rtl/generated/plc_params.vh
	mkdir -p $(@D)
	iverilog -g2012 -Irtl/generated -o $@ $(filter %.v %.sv,$^) || { echo "FAIL  unitctl mac build"; exit 1; }

$(UNITCTL_DIR)/fifo/tb_async_fifo.vvp: sim/unitctl/fifo/tb_async_fifo.sv $(UNITCTL_RTL_fifo)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ $^ || { echo "FAIL  unitctl fifo build"; exit 1; }

# a test passes only on its own PASS line, so a crash or a time-out fails it
define unitctl_verdict
	@grep -q "^PASS $(2)" $(1)/sim.log \
	    && { grep -v '^- ' $(1)/sim.log | tail -3; echo "PASS  unitctl $(3) $(2)"; cp $(1)/sim.log $(1)/verdict.txt; } \
	    || { grep -v '^- ' $(1)/sim.log | tail -25; echo "FAIL  unitctl $(3) $(2)"; exit 1; }
endef

$(UNITCTL_DIR)/aligner/%/verdict.txt: $(UNITCTL_DIR)/aligner/obj_dir/tb_aligner
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(UNITCTL_TIMEOUT) $< +test=$* > $(@D)/sim.log 2>&1
	$(call unitctl_verdict,$(@D),$*,aligner)

$(UNITCTL_DIR)/report/%/verdict.txt: $(UNITCTL_DIR)/report/tb_report.vvp
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(UNITCTL_TIMEOUT) vvp -n $< +$* > $(@D)/sim.log 2>&1
	$(call unitctl_verdict,$(@D),$*,report)

$(UNITCTL_DIR)/mac/%/verdict.txt: $(UNITCTL_DIR)/mac/tb_report_mac.vvp
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(UNITCTL_TIMEOUT) vvp -n $< +$* > $(@D)/sim.log 2>&1
	$(call unitctl_verdict,$(@D),$*,mac)

$(UNITCTL_DIR)/fifo/%/verdict.txt: $(UNITCTL_DIR)/fifo/tb_async_fifo.vvp
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(UNITCTL_TIMEOUT) vvp -n $< +$* > $(@D)/sim.log 2>&1
	$(call unitctl_verdict,$(@D),$*,fifo)

# model vectors of one case, marked done only when the runner finished
$(UNITCTL_DIR)/vectors/%.done: tests/cases/%.json $(wildcard model/plcmodel/*.py)
	mkdir -p $(@D)
	cd model && OMP_NUM_THREADS=1 $(PYTHON) -m plcmodel.runner $(CURDIR)/$< --out $(abspath $(UNITCTL_DIR))/vectors
	touch $@

define unitctl_arbiter
$(UNITCTL_DIR)/arbiter/$(1)/verdict.txt: $(UNITCTL_DIR)/arbiter/obj_dir$(4)/tb_arbiter sim/unitctl/arbiter/arbiter_vectors.py $(2)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(UNITCTL_ARBITER) prepare $(1) --out $$(@D) $(3)
	-timeout $(UNITCTL_TIMEOUT) $$< +stimulus=$$(@D)/stimulus.txt +log=$$(@D)/sim.log > $$(@D)/run.log 2>&1
	@$(UNITCTL_ARBITER) check $(1) --out $$(@D) > $$(@D)/check.log 2>&1 \
	    && { cat $$(@D)/check.log; echo "PASS  unitctl arbiter $(1)"; cp $$(@D)/check.log $$@; } \
	    || { tail -5 $$(@D)/run.log; cat $$(@D)/check.log; echo "FAIL  unitctl arbiter $(1)"; exit 1; }
endef

$(foreach c,$(UNITCTL_DIRECTED_arbiter),$(eval $(call unitctl_arbiter,$(c),,)))
$(foreach c,$(UNITCTL_VECTORS_arbiter),$(eval $(call unitctl_arbiter,$(c),$(UNITCTL_DIR)/vectors/$(c).done,\
	--case tests/cases/$(c).json --vectors $(UNITCTL_DIR)/vectors/$(c))))
$(foreach c,$(UNITCTL_FAST_arbiter),$(eval $(call unitctl_arbiter,$(c),,,_25)))

define unitctl_bench
sim-unitctl-$(1):
	rm -f $(foreach t,$(UNITCTL_TESTS_$(1)),$(UNITCTL_DIR)/$(1)/$(t)/verdict.txt)
	$(MAKE) --no-print-directory -k -j $(UNITCTL_JOBS) \
	    $(foreach t,$(UNITCTL_TESTS_$(1)),$(UNITCTL_DIR)/$(1)/$(t)/verdict.txt)
endef

$(foreach b,$(UNITCTL_BENCHES),$(eval $(call unitctl_bench,$(b))))

sim-unitctl:
	rm -f $(UNITCTL_VERDICTS)
	$(MAKE) --no-print-directory -k -j $(UNITCTL_JOBS) $(UNITCTL_VERDICTS)
