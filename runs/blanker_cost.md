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

## The blanker as built

`make cost` now also synthesizes the blanker alone, the scheduler with it,
the scheduler built without it (`BLANKER=0`, used by this target only) and
the host link with the register file, with the same settings as the
baseline. The growth row is the difference of the two scheduler builds. The
target fails if the blanker alone or the growth is not under a tenth of
1,212 LUTs, adds more than two EBRs or uses a multiplier.

    make cost    (working tree on 372fc37, Yosys 0.69+post)

| Unit | LUTs | LUT4 | CCU2C | distributed RAM | FFs | EBRs | multipliers |
|---|---|---|---|---|---|---|---|
| conditioning_row | 1212 | 204 | 504 | 0 | 925 | 24 | 0 |
| impulse_blanker | 117 | 51 | 33 | 0 | 378 | 2 | 0 |
| overlap_scheduler | 1409 | 1025 | 192 | 0 | 1970 | 3 | 1 |
| overlap_scheduler_direct | 1292 | 974 | 159 | 0 | 1593 | 1 | 1 |
| host_link | 2094 | 1554 | 218 | 26 | 2059 | 0 | 0 |
| overlap_scheduler less overlap_scheduler_direct | 117 | 51 | 33 | 0 | 377 | 2 | 0 |

    PASS  impulse_blanker: 117 LUTs of 121 allowed, 2 EBRs, no multiplier
    PASS  overlap_scheduler less overlap_scheduler_direct: 117 LUTs of 121 allowed, 2 EBRs, no multiplier

The scheduler built without the blanker has exactly the cells of release
1.0's scheduler (974 LUT4, 159 CCU2C, 1,593 FFs). The register file's five
settings and its counter are charged to the host link, which grew from
1,959 LUTs (1,451 LUT4, 202 CCU2C, 26 LUT RAM, 1,960 FFs, release 1.0 files
through the same script) to 2,094.

The carry chains are two of 17 and 16 CCU2C. One holds the sum pass's
compare and its 21-bit accumulator, the other the budget, the decision
compare and the hold count. The magnitude's sign fold, the clip and the
start value of the accumulator are folded into their LUTs, and the counts
are kept one below their value, so that their sign bit is the test. Of the
51 LUT4, 9 select the channel's enable bit and gate the budget's load with
it, 8 serialize `BLANK_T_MIN`, 6 select the hold count's load value, 10 form
the threshold bit by bit and 18 are control.

The first complete build missed the bar with 132 LUTs (66 LUT4). The
snapshot memory's read and write both used the channel now read as their
word address, so Yosys merged them into one port of 18 bits and selected the
lane with 14 LUT4. Reading through a one-cycle copy of the channel keeps the
two ports apart, and the memory is again a 1-bit read port and an 18-bit
write port with no LUT around it. Two more LUT4 were inverters in front of
flip-flop resets (`!sum_full` and `!sum_active`). The full flag was turned
into a flag set by an invalid sample, so that its own update and the
accumulator's clear take the polarity that the flip-flop needs. The next
build gave 117 LUTs.

## Delay line read order

The decision pass reads the delay line at the address written in the same
cycle and needs the old word, yet the memory carried `no_rw_check`, which
leaves that read undefined to synthesis. Yosys had put the read on the write
port in `READBEFOREWRITE` mode, but nothing required it. The attribute was
removed from the delay line only. Yosys now keeps the decision read before
the write, and it finds by itself that the sum read, whose address differs
in bit 8, never meets the write:

    Checking read port `\line'[0] in module `\impulse_blanker': merging output FF to cell.
        Write port 0: non-transparent.
    Checking read port `\line'[1] in module `\impulse_blanker': merging output FF to cell.
        Write port 0: don't care on collision.

`make cost` gives the same cells as before, and the netlist of the blanker
alone is identical line for line.

| Unit | LUTs | LUT4 | CCU2C | FFs | EBRs |
|---|---|---|---|---|---|
| impulse_blanker, with `no_rw_check` | 117 | 51 | 33 | 378 | 2 |
| impulse_blanker, without | 117 | 51 | 33 | 378 | 2 |

The scheduler synthesized with the blanker (`synth_ecp5 -nowidelut`,
`write_verilog -noattr`) ran on the conditioner and scheduler bench with the
project's DP16KD and MULT18X18D models and the installed cell library, from a
copy of the bench, since no make target runs it. All
seven cases passed, every window sample, blanked position and count equal to
the model's. The same netlist with the delay line's `WRITEMODE_A` set to
`WRITETHROUGH` failed `blank_impulses`:

    FAIL  win       294912 records compared; 287769 mismatches, first at record 8
    FAIL  count        941 blank_counted seen, 658 expected

## Timing

The scheduler with the blanker out of context, `make ooc-seeds` (seeds 1 to
3 side by side, `flow/ooc.sh overlap_scheduler 133`), against the same calls
on release 1.0's scheduler. Figures are nextpnr's maximum frequency after
routing, in MHz.

| Seed | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| 1 | 152.3 | window product into `win_sample` | 167.0 | window product into `win_sample` |
| 2 | 174.2 | window product into `win_sample` | 168.0 | grid (`slot`) into `rd_addr` |
| 3 | 165.1 | grid (`slot`) into `rd_addr` | 156.7 | `channel_now` through `next_hop` into `rd_addr` |

The blanker alone (`make ooc-seeds OOC_UNIT=impulse_blanker`) reaches 187.8,
189.7 and 188.6 MHz, limited on seed 1 by the delay line's clock-to-output
into the sum register:

```
Info:   clk-to-q  4.26  4.26 Source line.0.0.DOB7
Info:      setup  0.00  5.32 Source sum_sample_TRELLIS_FF_Q_3.M
```

No worst path of the three seeds passes through the blanker's logic. On seed
3 the grid's path into the read address is 0.32 ns longer than before
(6.38 against 6.06 ns) and now starts at `channel_now`, because `next_hop`
also enables the blanker's 42 setting flip-flops:

```
Info:   clk-to-q  0.40  0.40 Source channel_now_TRELLIS_FF_Q_2.Q
Info:    routing  1.40  3.48 Net channel_now_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_D_Z[1] (67,44) -> (63,49)
Info:    routing  0.73  4.39 Net next_hop (63,49) -> (61,48)
Info:      setup  0.00  6.38 Source rd_addr_TRELLIS_FF_Q_10.DI
```

Every seed is more than 17% above the target, so nothing was changed for
timing. The whole device was not placed and routed with the blanker.

## Checks

The RTL and the netlist of the scheduler synthesized with the instantiated
carry chains were both run on the conditioner and scheduler bench against
the bit-exact model. The four blanker cases (1,316 to 24,095 blanked
positions each) and the three older ones pass, every window sample, blanked
position and count equal to the model's. A case kept outside the repository sweeps `BLANK_K` through 0
to 3 with floors of 0 to 4,095, budgets of 0 to 1,023, holds of 0 to 63 and
two ADC losses, and also passes in both. A hold off by one sample, planted
in the RTL, failed the bench on 16 windows.

At the top level, `two_modes`, `all_channels` and `dsp_reset_traffic` pass
with the blanker at its reset settings, their correlator records and their
`BLANK_COUNT` equal to the model's (33 blanked samples in `two_modes`), and
the four-state run shows no unknown output. The host bench passes (35 of
35), and a stimulus kept outside the repository writes and reads back the
five settings and `BLANK_COUNT`. In the four-state host run
`read_only_and_unknown` fails, because the bench leaves the new input
`blank_counted` of `host_link` open and the counter reads as unknown. Tying
it to 0 in a copy of the bench makes the case pass.

The sweep and the readback stimulus have since been committed as the unit
case `blank_sweep` and the host case `blank_settings_readback`, the host
bench ties `blank_counted` to 0, and `make sim-unit-netlist` runs the
scheduler's netlist on `blank_impulses` and `blank_hop_start`.

Not run with the blanker: the other top-level scenarios, the rate run, the
netlist smoke test of the whole device and its placement and routing.

## Release 1.3: busy_half cleared by the reset

Commit d0e9d9b clears the blanker's `busy_half` with the clk_dsp reset, so
that no delay-line word from before a reset is decided or counted. `make
cost` on that commit:

| Unit | LUTs | LUT4 | CCU2C | distributed RAM | FFs | EBRs | multipliers |
|---|---|---|---|---|---|---|---|
| conditioning_row | 1212 | 204 | 504 | 0 | 925 | 24 | 0 |
| impulse_blanker | 116 | 50 | 33 | 0 | 377 | 2 | 0 |
| overlap_scheduler less overlap_scheduler_direct | 114 | 48 | 33 | 0 | 376 | 2 | 0 |

    PASS  impulse_blanker: 116 LUTs of 121 allowed, 2 EBRs, no multiplier
    PASS  overlap_scheduler less overlap_scheduler_direct: 114 LUTs of 121 allowed, 2 EBRs, no multiplier

The reset shares the flop's set-reset input with no LUT of its own, and the
count fell by one LUT4, within the two LUT4 by which Yosys moved the count
between equal builds.

Release 1.4 (b2f92a8) leaves the conditioning row, the blanker and the
scheduler unchanged, and `make cost` on that commit gives the same rows:

    PASS  impulse_blanker: 116 LUTs of 121 allowed, 2 EBRs, no multiplier
    PASS  overlap_scheduler less overlap_scheduler_direct: 114 LUTs of 121 allowed, 2 EBRs, no multiplier
