yosys -import

set gen_dir [file normalize rtl/generated]
verilog_defaults -add -I rtl -I rtl/generated
verilog_defaults -add "-DPLC_GEN_DIR=\"$gen_dir\""
foreach source {rtl/overlap_scheduler.v rtl/impulse_blanker.v rtl/dsp_mult18.v} {
    read_verilog $source
}

synth_ecp5 -nowidelut -top overlap_scheduler
delete t:\$scopeinfo
write_verilog -noattr $::env(NETLIST_OUT)
