FLOW_DIR := $(BUILD)/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_DEPS := $(FLOW_RTL) $(wildcard rtl/*.vh rtl/generated/*) flow/synth.tcl
SEED ?= 1
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/plc.lpf

.PHONY: pins-check pnr-seeds FORCE

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl -Irtl/generated \
	    --top-module plc_top $(FLOW_RTL) sim/primitives/ecp5_sim.v

# A fresh checkout gives every file a new date, so the netlist is kept when the
# content of its inputs is unchanged rather than when its date is newer.
$(FLOW_DIR)/plc_top.json: FORCE
	mkdir -p $(FLOW_DIR)
	if [ -f $@ ] && $(PYTHON) scripts/stamp.py check $@.sha256 $(FLOW_DEPS); then \
	    echo "synth: inputs unchanged, $@ kept"; \
	else \
	    rm -f $@.sha256 && \
	    FLOW_OUT=$(FLOW_DIR) FLOW_RTL="$(FLOW_RTL)" yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl && \
	    $(PYTHON) scripts/stamp.py write $@.sha256 $(FLOW_DEPS); \
	fi
	$(PYTHON) flow/cost/cost_summary.py --synth $(FLOW_DIR)/utilization.txt

FORCE:

synth: $(FLOW_DIR)/plc_top.json

pack: $(FLOW_DIR)/plc_top.json constraints/plc.lpf
	$(NEXTPNR) --json $< --pack-only --report $(FLOW_DIR)/pack_report.json -l $(FLOW_DIR)/pack.log

# router2 is used because router1 stopped converging on the full design,
# with about 177,000 arcs still to route after 40,000 iterations. The picture
# is drawn even when timing fails, because nextpnr still writes the netlist.
pnr: $(FLOW_DIR)/plc_top.json constraints/plc.lpf flow/floorplan.py
	rm -f $(FLOW_DIR)/*_seed$(SEED).*
	$(NEXTPNR) --json $< --placer static --router router2 --seed $(SEED) --threads 2 \
	    --pre-place flow/floorplan.py \
	    --report $(FLOW_DIR)/pnr_seed$(SEED).json --detailed-timing-report --write $(FLOW_DIR)/routed_seed$(SEED).json \
	    --textcfg $(FLOW_DIR)/plc_top_seed$(SEED).config -l $(FLOW_DIR)/pnr_seed$(SEED).log; \
	status=$$?; \
	if [ -f $(FLOW_DIR)/routed_seed$(SEED).json ]; then \
	    $(PYTHON) flow/placement_png.py $(FLOW_DIR)/routed_seed$(SEED).json $(FLOW_DIR)/placement_seed$(SEED).png || status=1; \
	fi; \
	exit $$status

# nextpnr writes the configuration even when timing fails, so the seed is
# judged before it is packed.
bit:
	$(PYTHON) flow/seed_summary.py $(FLOW_DIR) $(SEED)
	ecppack --compress $(FLOW_DIR)/plc_top_seed$(SEED).config $(FLOW_DIR)/plc_top_seed$(SEED).bit

# Seed 1 is the committed seed. Every seed runs before the result is judged,
# so one failing seed still leaves the reports of the others.
# Each seed's SDRAM pins must have every register in its I/O cell, and the routed
# delay from every data input register into the fabric is listed against clk_sdram.
pnr-seeds: $(FLOW_DIR)/plc_top.json
	for seed in 1 2 3 4; do \
	    $(MAKE) --no-print-directory pnr SEED=$$seed > $(FLOW_DIR)/make-seed$$seed.log 2>&1 & \
	done; wait; \
	    status=0; $(PYTHON) flow/seed_summary.py $(FLOW_DIR) 1 2 3 4 || status=1; \
	    $(PYTHON) flow/sdram_io_report.py $(FLOW_DIR) 1 2 3 4 || status=1; \
	    exit $$status

pins-check:
	$(PYTHON) scripts/check_pins.py --plan doc/pin_plan.rst --lpf constraints/plc.lpf \
	    --top rtl/plc_top.v --iodb /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
