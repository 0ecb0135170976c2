# full-length rate run of the whole device, a release step outside ci
RATES_DIR := $(BUILD)/rates
RATES_CASE := rates_full_lost_adc
RATES_RUN := $(RATES_DIR)/$(RATES_CASE)
RATES_SOURCES := sim/rates/window_monitor.v sim/rates/tb_rates.v
RATES_JOBS ?= 3
RATES_TIMEOUT ?= 3600
RATES_RECORD ?= runs/rates.md

.PHONY: rates

# the top-level bench list is taken when the recipe runs, since top.mk is read after this file
$(RATES_DIR)/obj_dir/tb_rates: $(wildcard rtl/*.v rtl/*.vh rtl/generated/*) $(wildcard sim/top/*.v) \
	    sim/models/sdram_model.v sim/primitives/ecp5_sim.v $(RATES_SOURCES)
	mkdir -p $(RATES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -O2 \
	    -Wno-fatal -Wno-lint -Wno-style -Irtl -Irtl/generated --top-module tb_rates \
	    -Mdir $(RATES_DIR)/obj_dir -j $(RATES_JOBS) -CFLAGS -O2 -o tb_rates \
	    $(sort $(wildcard rtl/*.v)) $(TOP_BENCH) $(RATES_SOURCES) > $(RATES_DIR)/verilator.log 2>&1 \
	    || { tail -40 $(RATES_DIR)/verilator.log; echo "rates: FAIL  build"; exit 1; }

# The checks run on whatever the simulation left, so a crash or a time-out fails them.
rates: $(RATES_DIR)/obj_dir/tb_rates
	rm -rf $(RATES_RUN)
	$(PYTHON) scripts/check_top.py prepare tests/cases/top/$(RATES_CASE).json --out $(RATES_RUN)
	-/usr/bin/time -f "%e" -o $(RATES_RUN)/wall.txt timeout $(RATES_TIMEOUT) \
	    $< +scenario=$(RATES_RUN) > $(RATES_RUN)/sim.log 2>&1
	status=0; \
	$(PYTHON) scripts/check_top.py check $(RATES_RUN) > $(RATES_RUN)/check_top.log 2>&1 || status=1; \
	grep -v '^[^:]*: ok ' $(RATES_RUN)/check_top.log | tail -8; \
	$(PYTHON) scripts/check_rates.py check $(RATES_RUN) --record $(RATES_RECORD) || status=1; \
	exit $$status
