# the multiplier's synthesis branch on the primitive model against its behavioural branch
MULT_DIR := $(BUILD)/mult
MULT_BENCH := sim/unit/dsp_mult18/tb_dsp_mult18.sv

.PHONY: sim-mult

sim-mult: rtl/dsp_mult18.v sim/primitives/mult18x18d_sim.v $(MULT_BENCH)
	rm -rf $(MULT_DIR) && mkdir -p $(MULT_DIR)
	iverilog -g2012 -s tb_dsp_mult18 -o $(MULT_DIR)/behavioural.vvp rtl/dsp_mult18.v $(MULT_BENCH)
	iverilog -g2012 -DSYNTHESIS -s tb_dsp_mult18 -o $(MULT_DIR)/primitive.vvp rtl/dsp_mult18.v \
	    sim/primitives/mult18x18d_sim.v $(MULT_BENCH)
	vvp -n $(MULT_DIR)/behavioural.vvp +log=$(MULT_DIR)/behavioural.txt | tee $(MULT_DIR)/behavioural.log
	vvp -n $(MULT_DIR)/primitive.vvp +log=$(MULT_DIR)/primitive.txt | tee $(MULT_DIR)/primitive.log
	grep -q "^PASS" $(MULT_DIR)/behavioural.log && grep -q "^PASS" $(MULT_DIR)/primitive.log
	cmp $(MULT_DIR)/behavioural.txt $(MULT_DIR)/primitive.txt
	@echo "sim-mult: both branches equal cycle for cycle over $$(wc -l < $(MULT_DIR)/primitive.txt) cycles"
