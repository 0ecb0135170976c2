yosys -import

set gen_dir [file normalize rtl/generated]
verilog_defaults -add -I rtl -I rtl/generated
verilog_defaults -add "-DPLC_GEN_DIR=\"$gen_dir\""
foreach source $::env(COST_RTL) {
    read_verilog $source
}

synth_ecp5 -nowidelut -top $::env(COST_TOP)
tee -q -o $::env(COST_OUT) stat
