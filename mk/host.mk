# unit testbench of the host link, scenarios against the model of the register bridge
HOST_DIR := $(BUILD)/host
HOST_JOBS ?= 3
HOST_TIMEOUT ?= 300
HOST_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/host/*.json))))
HOST_TESTS := $(HOST_CASES) model_rules checker_selftest
HOST_SELFTEST_CASE := bridge_capture_retry

HOST_RTL := rtl/host_receive.v rtl/mac_rx.v rtl/rx_fifo.v rtl/host_transmit.v rtl/mac_tx.v rtl/crc32.v \
	rtl/host_link.v rtl/register_bridge.v rtl/register_file.v rtl/mdio_master.v rtl/adc_spi.v \
	rtl/async_fifo.v rtl/reset_sync.v rtl/sync_bits.v
HOST_BENCH := sim/primitives/ecp5_sim.v sim/top/rgmii_source.v sim/top/rgmii_sink.v sim/unitctl/host/tb_host.sv
HOST_BIN := $(HOST_DIR)/obj_dir/tb_host
HOST_CHECK := $(PYTHON) sim/unitctl/host/check_host.py
HOST_VERDICTS := $(foreach t,$(HOST_TESTS),$(HOST_DIR)/$(t)/verdict.txt)

HOST_ICARUS_CASES := $(filter-out phy_reset,$(HOST_CASES))
HOST_ICARUS_VERDICTS := $(foreach t,$(HOST_ICARUS_CASES) planted_unknown,$(HOST_DIR)/icarus/$(t)/verdict.txt)

.PHONY: sim-host sim-host-icarus

# a missing rtl file fails the build with its name, so every test then fails as unable to run
$(HOST_BIN): $(wildcard $(HOST_RTL)) $(HOST_BENCH) rtl/generated/plc_params.vh
	mkdir -p $(@D)
	@missing=""; for file in $(HOST_RTL); do [ -f $$file ] || missing="$$missing $$file"; done; \
	    if [ -n "$$missing" ]; then echo "FAIL  host build, missing$$missing"; exit 1; fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Irtl -Irtl/generated --top-module tb_host -Mdir $(@D) -o tb_host -CFLAGS -O1 -j $(HOST_JOBS) \
	    $(HOST_RTL) $(HOST_BENCH) > $(HOST_DIR)/verilator.log 2>&1 \
	    || { grep -v '^%Warning' $(HOST_DIR)/verilator.log | tail -30; echo "FAIL  host build"; exit 1; }

$(HOST_DIR)/%/verdict.txt: tests/cases/host/%.json $(HOST_BIN) sim/unitctl/host/check_host.py model/plcmodel/host.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(HOST_CHECK) prepare $< --out $(@D)
	-timeout $(HOST_TIMEOUT) $(HOST_BIN) +stimulus=$(@D)/stimulus.txt +log=$(@D)/bench.log \
	    +wire=$(@D)/wire.log +source=$(@D)/source.log > $(@D)/sim.log 2>&1
	@$(HOST_CHECK) check $(@D) > $(@D)/check.log 2>&1 \
	    && { cat $(@D)/check.log; echo "PASS  host $*"; cp $(@D)/check.log $@; } \
	    || { tail -3 $(@D)/sim.log; cat $(@D)/check.log; echo "FAIL  host $*"; exit 1; }

$(HOST_DIR)/model_rules/verdict.txt: model/tests/test_host.py model/plcmodel/host.py
	rm -rf $(@D) && mkdir -p $(@D)
	@cd model && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_host.py > $(abspath $(@D))/pytest.log 2>&1 \
	    && { tail -1 $(abspath $(@D))/pytest.log; echo "PASS  host model_rules"; cp $(abspath $(@D))/pytest.log $(abspath $@); } \
	    || { tail -20 $(abspath $(@D))/pytest.log; echo "FAIL  host model_rules"; exit 1; }

# the checker must reject copies of a passing run with one planted fault each
$(HOST_DIR)/checker_selftest/verdict.txt: $(HOST_DIR)/$(HOST_SELFTEST_CASE)/verdict.txt sim/unitctl/host/check_host.py
	rm -rf $(@D) && mkdir -p $(@D)
	@$(HOST_CHECK) selftest $(HOST_DIR)/$(HOST_SELFTEST_CASE) --out $(@D) > $(@D)/check.log 2>&1 \
	    && { cat $(@D)/check.log; echo "PASS  host checker_selftest"; cp $(@D)/check.log $@; } \
	    || { cat $(@D)/check.log; echo "FAIL  host checker_selftest"; exit 1; }

sim-host:
	rm -f $(HOST_VERDICTS)
	@status=0; $(MAKE) --no-print-directory -k -j $(HOST_JOBS) $(HOST_VERDICTS) || status=1; \
	passed=0; failed=0; \
	for test in $(HOST_TESTS); do \
	    if [ -f $(HOST_DIR)/$$test/verdict.txt ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL  host $$test"; fi; \
	done; \
	echo "host: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]

# four-state runs in Icarus, where the bench's unknown-value monitors can fire. phy_reset is
# left out because its 21 ms take minutes there.
$(HOST_DIR)/icarus/tb_host.vvp: $(wildcard $(HOST_RTL)) $(HOST_BENCH) rtl/generated/plc_params.vh
	mkdir -p $(@D)
	@missing=""; for file in $(HOST_RTL); do [ -f $$file ] || missing="$$missing $$file"; done; \
	    if [ -n "$$missing" ]; then echo "FAIL  host icarus build, missing$$missing"; exit 1; fi
	iverilog -g2012 -Irtl -Irtl/generated -s tb_host -o $@ $(HOST_RTL) $(HOST_BENCH) \
	    || { echo "FAIL  host icarus build"; exit 1; }

$(HOST_DIR)/icarus/%/verdict.txt: tests/cases/host/%.json $(HOST_DIR)/icarus/tb_host.vvp \
	    sim/unitctl/host/check_host.py model/plcmodel/host.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(HOST_CHECK) prepare $< --out $(@D)
	-timeout $(HOST_TIMEOUT) vvp -n $(HOST_DIR)/icarus/tb_host.vvp +stimulus=$(@D)/stimulus.txt \
	    +log=$(@D)/bench.log +wire=$(@D)/wire.log +source=$(@D)/source.log > $(@D)/sim.log 2>&1
	@$(HOST_CHECK) check $(@D) > $(@D)/check.log 2>&1 \
	    && { cat $(@D)/check.log; echo "PASS  host icarus $*"; cp $(@D)/check.log $@; } \
	    || { tail -3 $(@D)/sim.log; cat $(@D)/check.log; echo "FAIL  host icarus $*"; exit 1; }

# the same short case with one unknown pulse forced on phy_reset_n must be reported
$(HOST_DIR)/icarus/planted_unknown/verdict.txt: tests/cases/host/bridge_stale.json $(HOST_DIR)/icarus/tb_host.vvp \
	    sim/unitctl/host/check_host.py model/plcmodel/host.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(HOST_CHECK) prepare $< --out $(@D)
	-timeout $(HOST_TIMEOUT) vvp -n $(HOST_DIR)/icarus/tb_host.vvp +plant_unknown +stimulus=$(@D)/stimulus.txt \
	    +log=$(@D)/bench.log +wire=$(@D)/wire.log +source=$(@D)/source.log > $(@D)/sim.log 2>&1
	@grep -q "error unknown control output" $(@D)/bench.log \
	    && { echo "PASS  host icarus planted_unknown"; grep -m1 "error unknown" $(@D)/bench.log > $@; } \
	    || { echo "FAIL  host icarus planted_unknown, the forced unknown was not reported"; exit 1; }

sim-host-icarus:
	rm -f $(HOST_ICARUS_VERDICTS)
	@status=0; $(MAKE) --no-print-directory -k -j $(HOST_JOBS) $(HOST_ICARUS_VERDICTS) || status=1; \
	passed=0; failed=0; \
	for test in $(HOST_ICARUS_CASES) planted_unknown; do \
	    if [ -f $(HOST_DIR)/icarus/$$test/verdict.txt ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL  host icarus $$test"; fi; \
	done; \
	echo "host icarus: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]
