#!/bin/bash
# out-of-context timing of one unit: ooc.sh UNIT FREQ_MHZ OUT_DIR FILE...
set -euo pipefail
unit="$1"
freq="$2"
out="$3"
shift 3
mkdir -p "$out"

yosys -q -l "$out/$unit.synth.log" -p "read_verilog -I rtl -I rtl/generated $*; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$unit.json" \
    --freq "$freq" --placer static --router router2 --seed 1 --threads 1 \
    --report "$out/$unit.report.json" -l "$out/$unit.pnr.log" || true

test -s "$out/$unit.report.json"
