yosys -import

set gen_dir [file normalize rtl/generated]
verilog_defaults -add -I rtl -I rtl/generated
verilog_defaults -add "-DPLC_GEN_DIR=\"$gen_dir\""
foreach source $::env(COST_RTL) {
    read_verilog $source
}

# NAME=VALUE pairs for the top module, such as the scheduler built without its blanker
if {[info exists ::env(COST_PARAMETERS)]} {
    foreach setting $::env(COST_PARAMETERS) {
        lassign [split $setting =] name value
        chparam -set $name $value $::env(COST_TOP)
    }
}

synth_ecp5 -nowidelut -top $::env(COST_TOP)
tee -q -o $::env(COST_OUT) stat
