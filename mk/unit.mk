# unit testbenches, bit for bit against the model's vectors
UNIT_DIR := $(BUILD)/unit
UNIT_JOBS ?= 4
UNIT_TIMEOUT ?= 600
UNIT_SEED ?= 1
UNIT_CASE_DIR ?= tests/cases
UNIT_SCRIPT := $(PYTHON) sim/unit/unit_vectors.py
UNIT_BENCHES := conditioner_scheduler transform noise correlator

UNIT_CASES_conditioner_scheduler := partial_invalid jammers long_loss blank_impulses blank_train blank_steps \
	blank_settings blank_hop_start blank_overrun blank_fast_ticks blank_sweep hop_accept_slots blank_resets
UNIT_CASES_transform := jammers partial_invalid
UNIT_CASES_noise := own_frame_hold jammers partial_invalid release_short_hold other_registers long_loss \
	hold_guard warmup_loss own_frame_all
UNIT_CASES_correlator := two_modes all_channels own_frame_hold partial_invalid release_short_hold other_registers \
	hold_guard

UNIT_RTL_conditioner_scheduler := rtl/channel_conditioner.v rtl/overlap_buffer.v \
	rtl/overlap_scheduler.v rtl/impulse_blanker.v rtl/dsp_mult18.v
UNIT_RTL_transform := rtl/forward_transform.v $(sort $(wildcard rtl/fft_*.v)) rtl/dsp_mult18.v
UNIT_RTL_noise := $(sort $(wildcard rtl/noise_*.v)) rtl/dsp_mult18.v
UNIT_RTL_correlator := rtl/mode_correlator.v $(sort $(wildcard rtl/correlator_*.v)) \
	rtl/ifft_dit_r22.v rtl/fft_butterfly.v rtl/fft_delay.v rtl/fft_twiddle.v rtl/fft_twiddle_rom.v \
	rtl/dsp_mult18.v

UNIT_MODEL := $(wildcard model/plcmodel/*.py)

.PHONY: sim-unit unit-vectors $(addprefix sim-unit-,$(UNIT_BENCHES))

.PRECIOUS: $(UNIT_DIR)/vectors/%.done

# vectors of one case from the model, marked done only when the writer finished
$(UNIT_DIR)/vectors/%.done: $(UNIT_CASE_DIR)/%.json $(UNIT_MODEL)
	mkdir -p $(@D)
	cd model && OMP_NUM_THREADS=1 $(PYTHON) -m plcmodel.runner $(CURDIR)/$< --out $(abspath $(UNIT_DIR))/vectors
	touch $@

define unit_bench
$(UNIT_DIR)/$(1)/obj_dir/tb_$(1): sim/unit/$(1)/tb_$(1).sv $(UNIT_RTL_$(1)) rtl/generated/plc_params.vh
	mkdir -p $(UNIT_DIR)/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	    -Irtl/generated --top-module tb_$(1) -Mdir $(UNIT_DIR)/$(1)/obj_dir -j $(UNIT_JOBS) \
	    -CFLAGS -O1 -o tb_$(1) $(UNIT_RTL_$(1)) sim/unit/$(1)/tb_$(1).sv \
	    > $(UNIT_DIR)/$(1)/verilator.log 2>&1 || { tail -40 $(UNIT_DIR)/$(1)/verilator.log; exit 1; }

# one case: stimulus, simulation, comparison
$(UNIT_DIR)/$(1)/%/verdict.txt: $(UNIT_DIR)/vectors/%.done $(UNIT_DIR)/$(1)/obj_dir/tb_$(1) \
	    sim/unit/unit_vectors.py
	rm -rf $(UNIT_DIR)/$(1)/$$*
	$(UNIT_SCRIPT) prepare $(1) --vectors $(UNIT_DIR)/vectors/$$* --out $(UNIT_DIR)/$(1)/$$* \
	    --case $(UNIT_CASE_DIR)/$$*.json --seed $(UNIT_SEED) $(UNIT_HOPS_$(1))
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/$(1)/obj_dir/tb_$(1) \
	    $$$$(cat $(UNIT_DIR)/$(1)/$$*/plusargs) > $(UNIT_DIR)/$(1)/$$*/sim.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/$(1)/$$*/sim.log; echo "FAIL  $(1) $$*: simulation"; exit 1; }
	$(UNIT_SCRIPT) check $(1) --vectors $(UNIT_DIR)/vectors/$$* --out $(UNIT_DIR)/$(1)/$$* \
	    $(UNIT_HOPS_$(1)) > $(UNIT_DIR)/$(1)/$$*/check.log \
	    || { cat $(UNIT_DIR)/$(1)/$$*/check.log; echo "FAIL  $(1) $$*"; exit 1; }
	cat $(UNIT_DIR)/$(1)/$$*/check.log
	cp $(UNIT_DIR)/$(1)/$$*/check.log $$@

sim-unit-$(1):
	rm -f $(foreach c,$(UNIT_CASES_$(1)),$(UNIT_DIR)/$(1)/$(c)/verdict.txt)
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) \
	    $(foreach c,$(UNIT_CASES_$(1)),$(UNIT_DIR)/$(1)/$(c)/verdict.txt)
endef

$(foreach b,$(UNIT_BENCHES),$(eval $(call unit_bench,$(b))))

# every unit case's vectors, made before the benches and the faults step share them
unit-vectors: $(sort $(foreach b,$(UNIT_BENCHES),$(foreach c,$(UNIT_CASES_$(b)),$(UNIT_DIR)/vectors/$(c).done)))

sim-unit:
	rm -f $(foreach b,$(UNIT_BENCHES),$(foreach c,$(UNIT_CASES_$(b)),$(UNIT_DIR)/$(b)/$(c)/verdict.txt))
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) \
	    $(foreach b,$(UNIT_BENCHES),$(foreach c,$(UNIT_CASES_$(b)),$(UNIT_DIR)/$(b)/$(c)/verdict.txt))

# The scheduler's synthesized netlist on the same bench. It is the only simulation of the
# blanker's instantiated carry chains, which the RTL models behaviorally.
UNIT_NETLIST_DIR := $(UNIT_DIR)/netlist
UNIT_NETLIST_CASES := blank_impulses blank_hop_start
CELLS_SIM_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v

.PHONY: sim-unit-netlist

$(UNIT_NETLIST_DIR)/overlap_scheduler.v: rtl/overlap_scheduler.v rtl/impulse_blanker.v rtl/dsp_mult18.v \
	    rtl/generated/plc_params.vh sim/unit/conditioner_scheduler/netlist.tcl
	mkdir -p $(@D)
	NETLIST_OUT=$@ TMPDIR=/tmp yosys -q -l $(@D)/synth.log -c sim/unit/conditioner_scheduler/netlist.tcl \
	    > /dev/null || { tail -20 $(@D)/synth.log; exit 1; }

$(UNIT_NETLIST_DIR)/obj_dir/tb_conditioner_scheduler: $(UNIT_NETLIST_DIR)/overlap_scheduler.v \
	    sim/unit/conditioner_scheduler/tb_conditioner_scheduler.sv sim/primitives/ecp5_netlist_sim.v
	test -f $(CELLS_SIM_ECP5) || { echo "FAIL  no cells_sim.v of Yosys"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-INITIALDLY -Irtl/generated -I$(dir $(CELLS_SIM_ECP5)) --top-module tb_conditioner_scheduler \
	    -Mdir $(@D) -j $(UNIT_JOBS) \
	    -CFLAGS -O1 -o tb_conditioner_scheduler sim/primitives/ecp5_netlist_sim.v rtl/channel_conditioner.v \
	    rtl/overlap_buffer.v $< sim/unit/conditioner_scheduler/tb_conditioner_scheduler.sv \
	    -v $(CELLS_SIM_ECP5) > $(UNIT_NETLIST_DIR)/verilator.log 2>&1 \
	    || { tail -30 $(UNIT_NETLIST_DIR)/verilator.log; exit 1; }

$(UNIT_NETLIST_DIR)/%/verdict.txt: $(UNIT_DIR)/vectors/%.done $(UNIT_NETLIST_DIR)/obj_dir/tb_conditioner_scheduler \
	    sim/unit/unit_vectors.py
	rm -rf $(UNIT_NETLIST_DIR)/$*
	$(UNIT_SCRIPT) prepare conditioner_scheduler --vectors $(UNIT_DIR)/vectors/$* --out $(UNIT_NETLIST_DIR)/$* \
	    --case $(UNIT_CASE_DIR)/$*.json --seed $(UNIT_SEED)
	timeout $(UNIT_TIMEOUT) $(UNIT_NETLIST_DIR)/obj_dir/tb_conditioner_scheduler \
	    $$(cat $(UNIT_NETLIST_DIR)/$*/plusargs) > $(UNIT_NETLIST_DIR)/$*/sim.log 2>&1 \
	    || { tail -20 $(UNIT_NETLIST_DIR)/$*/sim.log; echo "FAIL  netlist $*: simulation"; exit 1; }
	$(UNIT_SCRIPT) check conditioner_scheduler --vectors $(UNIT_DIR)/vectors/$* --out $(UNIT_NETLIST_DIR)/$* \
	    > $(UNIT_NETLIST_DIR)/$*/check.log || { cat $(UNIT_NETLIST_DIR)/$*/check.log; echo "FAIL  netlist $*"; exit 1; }
	sed 's/^/netlist /' $(UNIT_NETLIST_DIR)/$*/check.log
	cp $(UNIT_NETLIST_DIR)/$*/check.log $@

sim-unit-netlist:
	rm -f $(foreach c,$(UNIT_NETLIST_CASES),$(UNIT_NETLIST_DIR)/$(c)/verdict.txt)
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) $(foreach c,$(UNIT_NETLIST_CASES),$(UNIT_NETLIST_DIR)/$(c)/verdict.txt)
