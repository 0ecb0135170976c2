# Impulse blanker cost

## Baseline of the conditioning row

The growth bar of the impulse blanker is measured against the conditioning
row of release 1.0 (commit 4dd9a13, whose RTL is unchanged up to this
record): twelve `channel_conditioner` and twelve `overlap_buffer` instances
connected as in `plc_core`, synthesized alone with the device's settings
(`synth_ecp5 -nowidelut`). `flow/cost/conditioning_row.v` is the wrapper.
LUTs count a CCU2C as two LUT4s, as nextpnr places them.

    make cost    (flow/cost/synth_unit.tcl, Yosys 0.69+post)

| Unit | LUTs | LUT4 | CCU2C | FFs | EBRs | multipliers |
|---|---|---|---|---|---|---|
| conditioning row, release 1.0 | 1,212 | 204 | 504 | 925 | 24 | 0 |

The bar is therefore under 121.2 LUTs (a tenth of 1,212), at most two more
EBRs and no multiplier. It stays fixed at this baseline.
