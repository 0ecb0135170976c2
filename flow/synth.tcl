yosys -import

set out_dir $::env(FLOW_OUT)
set gen_dir [file normalize rtl/generated]

verilog_defaults -add -I rtl -I rtl/generated
verilog_defaults -add "-DPLC_GEN_DIR=\"$gen_dir\""
foreach source $::env(FLOW_RTL) {
    read_verilog $source
}

synth_ecp5 -nowidelut -top plc_top -json $out_dir/plc_top.json
tee -q -o $out_dir/utilization.txt stat
