# top-level testbench at the pins
TOP_DIR := $(BUILD)/top
TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_BENCH := sim/primitives/ecp5_sim.v sim/top/adc_source.v sim/top/rgmii_sink.v \
	sim/top/rgmii_source.v sim/models/sdram_model.v sim/top/tb_top.v
TOP_DEPS := $(TOP_RTL) $(TOP_BENCH) $(wildcard rtl/*.vh rtl/generated/*)
TOP_CHECK := $(PYTHON) scripts/check_top.py
TOP_JOBS ?= 4
TOP_TIMEOUT ?= 900

TOP_CI := all_channels two_modes one_symbol_continuous adc_stop_restart all_lost_open_event \
	zero_crossing domain_resets adc_return_phases missing_mains capture_preamble host_bridge \
	tick_wrap dsp_reset_traffic early_return zc_reset_levels tx_reset_frame_end mac_write_report \
	blank_all_channels blank_settings_traffic blank_count_reads blank_count_reset thresh_write_entry \
	mask_ratio_write_entry rx_stopped_power_up rx_stop_mid_frame tx_stop_mid_frame \
	counters_power_up
TOP_LONG := long_traffic
TOP_SHORT := short_smoke

.PHONY: sim-top sim-top-long sim-top-icarus

$(TOP_DIR)/obj_dir/tb_top: $(TOP_DEPS)
	mkdir -p $(TOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -O2 \
	    -Wno-fatal -Wno-lint -Wno-style -Irtl -Irtl/generated --top-module tb_top \
	    -Mdir $(TOP_DIR)/obj_dir -j $(TOP_JOBS) -CFLAGS -O2 -o tb_top \
	    $(TOP_RTL) $(TOP_BENCH) > $(TOP_DIR)/verilator.log 2>&1 \
	    || { tail -40 $(TOP_DIR)/verilator.log; exit 1; }

# one scenario: inputs, simulation, check
$(TOP_DIR)/%/verdict.txt: tests/cases/top/%.json $(TOP_DIR)/obj_dir/tb_top scripts/check_top.py \
	    scripts/top_host.py model/plcmodel/host.py
	rm -rf $(TOP_DIR)/$*
	$(TOP_CHECK) prepare $< --out $(TOP_DIR)/$*
	timeout $(TOP_TIMEOUT) $(TOP_DIR)/obj_dir/tb_top +scenario=$(TOP_DIR)/$* \
	    $$(cat $(TOP_DIR)/$*/plusargs.txt) > $(TOP_DIR)/$*/sim.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/$*/sim.log; exit 1; }
	$(TOP_CHECK) check $(TOP_DIR)/$*

# Every scenario runs even when one fails, and the planted faults of the checker
# run on whatever logs were written, so one failure never hides another.
sim-top: $(TOP_DIR)/obj_dir/tb_top
	status=0; \
	$(MAKE) --no-print-directory -k -j $(TOP_JOBS) \
	    $(foreach s,$(TOP_CI),$(TOP_DIR)/$(s)/verdict.txt) || status=1; \
	$(TOP_CHECK) selftest $(TOP_DIR) || status=1; \
	exit $$status

sim-top-long: $(TOP_DIR)/obj_dir/tb_top
	$(MAKE) --no-print-directory -k -j $(TOP_JOBS) $(foreach s,$(TOP_LONG),$(TOP_DIR)/$(s)/verdict.txt)

# four-state run of the short scenario with the unknown-output monitor, then a
# short run with one pin forced unknown, which the monitor must report
sim-top-icarus: $(TOP_DEPS) tests/cases/top/$(TOP_SHORT).json scripts/check_top.py
	rm -rf $(TOP_DIR)/icarus $(TOP_DIR)/icarus_planted
	mkdir -p $(TOP_DIR)/icarus
	$(TOP_CHECK) prepare tests/cases/top/$(TOP_SHORT).json --out $(TOP_DIR)/icarus
	cp -r $(TOP_DIR)/icarus $(TOP_DIR)/icarus_planted
	iverilog -g2012 -DXCHECK -Irtl -Irtl/generated -s tb_top -o $(TOP_DIR)/icarus/tb_top.vvp \
	    $(TOP_RTL) $(TOP_BENCH)
	timeout $(TOP_TIMEOUT) vvp -n $(TOP_DIR)/icarus/tb_top.vvp +scenario=$(TOP_DIR)/icarus \
	    > $(TOP_DIR)/icarus/sim.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/icarus/sim.log; exit 1; }
	timeout $(TOP_TIMEOUT) vvp -n $(TOP_DIR)/icarus/tb_top.vvp +scenario=$(TOP_DIR)/icarus_planted \
	    +plant_unknown +end_ns=60000 > $(TOP_DIR)/icarus_planted/sim.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/icarus_planted/sim.log; exit 1; }
	$(TOP_CHECK) xcheck $(TOP_DIR)/icarus
	$(TOP_CHECK) xcheck --planted $(TOP_DIR)/icarus_planted

