#!/bin/bash
# out-of-context timing of one unit: ooc.sh UNIT TARGET OUT_DIR FILE...
# TARGET is one frequency in MHz for every clock, or clock:MHz pairs separated by commas.
# OOC_TOP names the module when it differs from UNIT, and OOC_PARAMS sets its parameters
# as NAME=VALUE words, so that a unit is timed as it is built.
set -euo pipefail
unit="$1"
target="$2"
out="$3"
shift 3
mkdir -p "$out"

top="${OOC_TOP:-$unit}"
chparam=""
for setting in ${OOC_PARAMS:-}; do
    chparam+=" -set ${setting%%=*} ${setting#*=}"
done
if [[ -n "$chparam" ]]; then
    chparam="chparam$chparam $top;"
fi

yosys -q -l "$out/$unit.synth.log" -p "read_verilog -I rtl -I rtl/generated $*; $chparam synth_ecp5 -nowidelut -top $top -json $out/$unit.json"

# A clock named in the target gets its own constraint before packing. --freq then
# covers only the clocks left unnamed, at the highest target given.
clocks=()
freq="$target"
if [[ "$target" == *:* ]]; then
    rm -f "$out/$unit.clocks.py"
    freq=0
    for pair in ${target//,/ }; do
        echo "ctx.addClock(\"${pair%%:*}\", ${pair#*:})" >> "$out/$unit.clocks.py"
        if (( ${pair#*:} > freq )); then
            freq=${pair#*:}
        fi
    done
    clocks=(--pre-pack "$out/$unit.clocks.py")
fi

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$unit.json" \
    --freq "$freq" "${clocks[@]}" --placer static --router router2 --seed "${OOC_SEED:-1}" --threads 1 \
    --report "$out/$unit.report.json" -l "$out/$unit.pnr.log" || true

test -s "$out/$unit.report.json"
