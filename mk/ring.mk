# sdram ring with the SDRAM model
RING_DIR := $(BUILD)/ring
RING_JOBS ?= 4
RING_TIMEOUT ?= 600
RING_LAP_TIMEOUT ?= 7200

# ring_held_capture_lap runs for minutes, so it is listed first to start ahead of the short cases
RING_TESTS := ring_held_capture_lap ring_drop_gap ring_slow_sdram_drop ring_block_overtaken ring_overwritten \
	ring_sdram_reset_capture ring_reset_first_cycle ring_busy ring_invalid_marking ring_rate \
	ring_refresh_traffic ring_slot_wrap ring_empty_request ring_dsp_reset_capture ring_tx_reset_capture \
	ring_powerup_drop ring_tick_wrap ring_fast_ticks ring_capture_skid

RING_ARGS_ring_busy := +tx_stall=20
RING_ARGS_ring_invalid_marking := +tx_stall=30
RING_ARGS_ring_refresh_traffic := +tx_stall=30
RING_ARGS_ring_tx_reset_capture := +tx_stall=10
RING_ARGS_ring_slot_wrap := +start_tick=1397248
RING_ARGS_ring_tick_wrap := +start_tick=281474976675328 +tick_period=20
RING_ARGS_ring_fast_ticks := +tick_period=14
RING_ARGS_ring_capture_skid := +tx_stall=20
RING_ARGS_ring_held_capture_lap := +tick_period=14 +time_limit=650e6
$(RING_DIR)/ring_held_capture_lap/verdict.txt: RING_TIMEOUT = 1200

# the submodules of sdram_ring are found by name in rtl/
RING_SOURCES := sim/unitctl/ring/tb_ring.sv sim/models/sdram_model.v rtl/sdram_ring.v
RING_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-y rtl -Irtl/generated -CFLAGS -O2 -j $(RING_JOBS)
RING_VERDICTS := $(foreach t,$(RING_TESTS),$(RING_DIR)/$(t)/verdict.txt)

.PHONY: sim-ring ring-lap

$(RING_DIR)/obj_dir/tb_ring: $(RING_SOURCES) $(wildcard rtl/*.v)
	mkdir -p $(@D)
	$(RING_VERILATOR) --top-module tb_ring -Mdir $(@D) -o tb_ring $(RING_SOURCES) > $(RING_DIR)/verilator.log 2>&1 \
	    || { tail -30 $(RING_DIR)/verilator.log; echo "FAIL  ring build"; exit 1; }

# a test passes only on its own PASS line, so a crash or a time-out fails it
$(RING_DIR)/%/verdict.txt: $(RING_DIR)/obj_dir/tb_ring
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(RING_TIMEOUT) $< +test=$* $(RING_ARGS_$*) > $(@D)/sim.log 2>&1
	@grep -q "^PASS $*$$" $(@D)/sim.log \
	    && { grep -v '^- ' $(@D)/sim.log | tail -3; echo "PASS  ring $*"; cp $(@D)/sim.log $@; } \
	    || { grep -v '^- ' $(@D)/sim.log | tail -25; echo "FAIL  ring $*"; exit 1; }

# ring_overwritten and ring_block_overtaken share one lap, 210 ms of simulated time at a tick
# every 150 ns
$(RING_DIR)/lap_pair/sim.log: $(RING_DIR)/obj_dir/tb_ring
	rm -rf $(@D) && mkdir -p $(@D)
	-timeout $(RING_TIMEOUT) $< +test=ring_lap_pair +tick_period=15 +time_limit=400e6 > $@ 2>&1

$(RING_DIR)/ring_overwritten/verdict.txt $(RING_DIR)/ring_block_overtaken/verdict.txt: $(RING_DIR)/lap_pair/sim.log
	rm -rf $(@D) && mkdir -p $(@D)
	@grep -q "^PASS $(notdir $(@D))$$" $< \
	    && { echo "PASS  ring $(notdir $(@D))"; cp $< $@; } \
	    || { grep -v '^- ' $< | tail -25; echo "FAIL  ring $(notdir $(@D))"; exit 1; }

sim-ring:
	rm -f $(RING_VERDICTS) $(RING_DIR)/lap_pair/sim.log
	-$(MAKE) --no-print-directory -k -j $(RING_JOBS) $(RING_VERDICTS)
	@pass=0; fail=0; \
	for t in $(RING_TESTS); do \
	    if [ -f $(RING_DIR)/$$t/verdict.txt ]; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); echo "FAIL  ring $$t"; fi; \
	done; \
	echo "ring: $$pass passed, $$fail failed"; test $$fail -eq 0

# one lap and more at real rates, outside CI
ring-lap: $(RING_DIR)/obj_dir/tb_ring
	rm -rf $(RING_DIR)/ring_lap && mkdir -p $(RING_DIR)/ring_lap
	-cd $(RING_DIR)/ring_lap && /usr/bin/time -f "cpu %U s, wall %e s, memory %M kB" -o time.txt \
	    timeout $(RING_LAP_TIMEOUT) ../obj_dir/tb_ring +test=ring_lap +time_limit=1e9 > sim.log 2>&1
	@grep '^LAP\|^ERROR\|VIOLATION' $(RING_DIR)/ring_lap/sim.log | head -40; cat $(RING_DIR)/ring_lap/time.txt
	@grep -q "^PASS ring_lap$$" $(RING_DIR)/ring_lap/sim.log && echo "PASS  ring ring_lap" \
	    || { echo "FAIL  ring ring_lap"; exit 1; }
