# release runs outside ci: netlist smoke test, line coverage and the whole set
REL_DIR := $(BUILD)/release
REL_RTL := $(sort $(wildcard rtl/*.v))
REL_DEPS := $(REL_RTL) $(wildcard rtl/*.vh rtl/generated/*)
REL_BENCH = $(TOP_BENCH)
REL_CHECK := $(PYTHON) scripts/check_top.py
REL_JOBS ?= 3
REL_TIMEOUT ?= 1800

.PHONY: sim-netlist netlist-compare coverage coverage-report

# netlist smoke test
NETLIST_DIR := $(REL_DIR)/netlist
NETLIST_CASE ?= two_modes
NETLIST_TIMEOUT ?= 10800
NETLIST_JOBS ?= 4
NETLIST_THREADS ?= 3
CELLS_SIM := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v

$(NETLIST_DIR)/plc_top_netlist.v: $(BUILD)/flow/plc_top.json
	mkdir -p $(@D)
	yosys -q -l $(NETLIST_DIR)/write_verilog.log -p "read_json $<; delete t:\$$scopeinfo; write_verilog -noattr $@"

# The installed library supplies the logic, carry and LUT RAM cells. It is read
# with -v, so the project's own DP16KD and TRELLIS_IO replace the library's, and
# NO_INCLUDES keeps its BB out of the way of the project's. The netlist becomes
# about 160 MB of C++, so it is split into 16 groups and only the evaluation code
# is optimized, which builds in minutes rather than an hour.
$(NETLIST_DIR)/obj_dir/tb_top: $(NETLIST_DIR)/plc_top_netlist.v sim/primitives/ecp5_netlist_sim.v $(REL_BENCH)
	@test -f $(CELLS_SIM) || { echo "sim-netlist: FAIL  no ECP5 cell library at $(CELLS_SIM)"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -DNETLIST -DNO_INCLUDES \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -I$(dir $(CELLS_SIM)) --top-module tb_top \
	    -Mdir $(NETLIST_DIR)/obj_dir -j $(NETLIST_JOBS) --threads $(NETLIST_THREADS) --output-groups 16 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o tb_top \
	    sim/primitives/ecp5_netlist_sim.v $(NETLIST_DIR)/plc_top_netlist.v $(REL_BENCH) \
	    -v $(CELLS_SIM) > $(NETLIST_DIR)/verilator.log 2>&1 \
	    || { tail -40 $(NETLIST_DIR)/verilator.log; exit 1; }

# The RTL is checked against the synthesis stamp once its testbench is built, so
# that both runs come from the same files. The RTL run is checked in full. The
# netlist run logs only its pins, so its frames and run record must equal the RTL
# run's, and the checker then runs once more on the RTL's internal logs with the
# netlist's frames in place of its own.
sim-netlist: $(NETLIST_DIR)/obj_dir/tb_top
	$(MAKE) --no-print-directory $(BUILD)/top/obj_dir/tb_top
	$(PYTHON) scripts/stamp.py check $(BUILD)/flow/plc_top.json.sha256 $(FLOW_DEPS) \
	    || { echo "sim-netlist: FAIL  the RTL changed after synthesis, run again"; exit 1; }
	{ git rev-parse HEAD; cat $(REL_DEPS) | sha256sum; } > $(NETLIST_DIR)/source.txt
	rm -rf $(NETLIST_DIR)/rtl $(NETLIST_DIR)/gate
	$(REL_CHECK) prepare tests/cases/top/$(NETLIST_CASE).json --out $(NETLIST_DIR)/rtl
	$(REL_CHECK) prepare tests/cases/top/$(NETLIST_CASE).json --out $(NETLIST_DIR)/gate
	timeout $(REL_TIMEOUT) $(BUILD)/top/obj_dir/tb_top +scenario=$(NETLIST_DIR)/rtl \
	    > $(NETLIST_DIR)/rtl/sim.log 2>&1 || { tail -20 $(NETLIST_DIR)/rtl/sim.log; exit 1; }
	$(REL_CHECK) check $(NETLIST_DIR)/rtl
	timeout $(NETLIST_TIMEOUT) $(NETLIST_DIR)/obj_dir/tb_top +scenario=$(NETLIST_DIR)/gate \
	    > $(NETLIST_DIR)/gate/sim.log 2>&1 || { tail -20 $(NETLIST_DIR)/gate/sim.log; exit 1; }
	$(MAKE) --no-print-directory netlist-compare

NETLIST_GATE ?= $(NETLIST_DIR)/gate
# lines of the run record that the bench writes from inside the core, which a netlist
# run cannot see, and which are therefore left out of the comparison
NETLIST_RTL_ONLY := ^(soft_reset_adc|rst_dsp|rst_tx|rst_rx|rst_sdram|aligner_active|mac_rx_active|zc_active)[[:space:]]

netlist-compare:
	rm -rf $(NETLIST_DIR)/joined
	cp -r $(NETLIST_DIR)/rtl $(NETLIST_DIR)/joined
	cp $(NETLIST_GATE)/frames.txt $(NETLIST_GATE)/info.txt $(NETLIST_DIR)/joined/
	$(REL_CHECK) check $(NETLIST_DIR)/joined
	grep -v -E '$(NETLIST_RTL_ONLY)' $(NETLIST_DIR)/rtl/info.txt > $(NETLIST_DIR)/rtl/info_pins.txt
	grep -v -E '$(NETLIST_RTL_ONLY)' $(NETLIST_GATE)/info.txt > $(NETLIST_GATE)/info_pins.txt
	@cmp $(NETLIST_DIR)/rtl/info_pins.txt $(NETLIST_GATE)/info_pins.txt \
	    || { echo "sim-netlist: FAIL  run records differ"; diff $(NETLIST_DIR)/rtl/info_pins.txt $(NETLIST_GATE)/info_pins.txt; exit 1; }
	@cmp $(NETLIST_DIR)/rtl/frames.txt $(NETLIST_GATE)/frames.txt \
	    || { echo "sim-netlist: FAIL  frames differ"; diff $(NETLIST_DIR)/rtl/frames.txt $(NETLIST_GATE)/frames.txt | cut -c1-160 | head -20; exit 1; }
	@test -s $(NETLIST_GATE)/frames.txt || { echo "sim-netlist: FAIL  no frame at the pins"; exit 1; }
	@echo "sim-netlist: $(NETLIST_CASE) passed, $$(wc -l < $(NETLIST_GATE)/frames.txt) frames equal to the RTL run's bit for bit and cycle for cycle"

# line coverage of rtl/ under the top-level testbench
COV_DIR := $(REL_DIR)/coverage
COV_CASES = $(TOP_CI) $(TOP_LONG)
COV_MIN ?= 90

$(COV_DIR)/obj_dir/tb_top: $(REL_DEPS) $(REL_BENCH)
	mkdir -p $(COV_DIR)
	verilator --binary --timing --timescale 1ns/1ps -O2 --coverage-line \
	    -Wno-fatal -Wno-lint -Wno-style -Irtl -Irtl/generated --top-module tb_top \
	    -Mdir $(COV_DIR)/obj_dir -j $(REL_JOBS) -CFLAGS -O2 -o tb_top \
	    $(REL_RTL) $(REL_BENCH) > $(COV_DIR)/verilator.log 2>&1 \
	    || { tail -40 $(COV_DIR)/verilator.log; exit 1; }

# one scenario with its check, so that only runs the checker passes are counted
$(COV_DIR)/%/verdict.txt: tests/cases/top/%.json $(COV_DIR)/obj_dir/tb_top scripts/check_top.py
	rm -rf $(COV_DIR)/$*
	$(REL_CHECK) prepare $< --out $(COV_DIR)/$*
	timeout $(REL_TIMEOUT) $(COV_DIR)/obj_dir/tb_top +scenario=$(COV_DIR)/$* \
	    +verilator+coverage+file+$(COV_DIR)/$*/coverage.dat $$(cat $(COV_DIR)/$*/plusargs.txt) \
	    > $(COV_DIR)/$*/sim.log 2>&1 \
	    || { tail -20 $(COV_DIR)/$*/sim.log; exit 1; }
	$(REL_CHECK) check $(COV_DIR)/$* > $(COV_DIR)/$*/check.log \
	    || { cat $(COV_DIR)/$*/check.log; exit 1; }
	tail -1 $(COV_DIR)/$*/check.log

# Every scenario runs even when one fails, and the report is written from
# whatever coverage files exist, so a failure never hides the figures.
coverage: $(COV_DIR)/obj_dir/tb_top
	{ git rev-parse HEAD; cat $(REL_DEPS) | sha256sum; } > $(COV_DIR)/source.txt
	status=0; \
	$(MAKE) --no-print-directory -k -j $(REL_JOBS) \
	    $(foreach s,$(COV_CASES),$(COV_DIR)/$(s)/verdict.txt) || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	exit $$status

coverage-report:
	verilator_coverage --write-info $(COV_DIR)/coverage.info \
	    $(foreach s,$(COV_CASES),$(wildcard $(COV_DIR)/$(s)/coverage.dat))
	$(PYTHON) scripts/coverage_report.py $(COV_DIR)/coverage.info --root rtl --min $(COV_MIN) \
	    --sources $(REL_RTL) --out $(COV_DIR)/coverage.txt

# Every full-size result from committed files. Steps run side by side within the
# machine's cores, each in its own log, and a failed step never stops the others.
# The record with the commit and the wall time of each step is written to
# $(REL_DIR)/record.md.
release:
	$(PYTHON) scripts/release.py --build $(BUILD)
