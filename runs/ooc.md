# Out-of-context timing of the units

`make ooc` places and routes every unit alone (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --placer static --router router2`, seed 1)
against a target a third above its clock: 133 MHz for clk_dsp, 167 MHz for
clk_tx and clk_rx, 178 MHz for clk_sdram and 22 MHz for the ADC bit clock.
A unit on several clocks now names a target for each clock in `mk/ooc.mk`,
`flow/ooc.sh` hands them to nextpnr as `ctx.addClock` calls before packing,
and `flow/ooc_summary.py` judges each clock against its own target. A named
clock missing from the report, or a clock without a target, fails the run.

The baseline is commit aa4a4e9. The second column is the tree at the time of
the run, which also holds the SDRAM ring and host units still being written,
so their figures are provisional. Figures are nextpnr's maximum frequency
after routing, in MHz.

| Unit | Clock | Target | aa4a4e9 | Now | Result | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| fft_dif_r22 | clk | 133 | 143.4 | 157.8 | met | 4723 | 3463 | 6 | 16 |
| ifft_dit_r22 | clk | 133 | 139.8 | 157.9 | met | 4520 | 3375 | 6 | 16 |
| mode_correlator | clk | 133 | 134.8 | 158.8 | met | 6509 | 5548 | 8 | 22 |
| noise_estimator | clk | 133 | 116.4 | 135.2 | met | 5263 | 3704 | 13 | 6 |
| sample_aligner | clk | 133 | 126.4 | 158.3 | met | 1452 | 942 | 0 | 0 |
| channel_conditioner | clk | 133 | 243.0 | 243.0 | met | 115 | 122 | 0 | 0 |
| overlap_scheduler | clk | 133 | 129.9 | 162.6 | met | 1405 | 1530 | 1 | 1 |
| event_arbiter | clk | 133 | 118.6 | 127.0 | not met | 2903 | 3010 | 2 | 0 |
| zero_crossing | clk | 133 | 194.8 | 195.0 | met | 254 | 472 | 0 | 0 |
| report_framer | clk | 133 | 202.4 | 173.0 | met | 1387 | 180 | 0 | 0 |
| register_file | clk | 133 | 311.3 | 207.7 | met | 1100 | 1017 | 0 | 0 |
| async_fifo | rd_clk | 133 | 194.1 | 156.2 | met | 132 | 145 | 1 | 0 |
| async_fifo | wr_clk | 133 | 175.3 | 189.2 | met | 132 | 145 | 1 | 0 |
| mac_tx | clk | 167 | 229.6 | 236.9 | met | 155 | 68 | 0 | 0 |
| adc_deserializer | clk | 22 | 223.3 | 223.3 | met | 78 | 163 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | none | 179.6 | met | 3300 | 3003 | 7 | 0 |
| sdram_ring | clk_sdram | 178 | none | 161.3 | not met | 3300 | 3003 | 7 | 0 |
| sdram_ring | clk_tx | 167 | none | 176.1 | met | 3300 | 3003 | 7 | 0 |
| host_receive | clk_dsp | 133 | none | 193.5 | met | 429 | 255 | 3 | 0 |
| host_receive | clk_rx | 167 | none | 193.2 | met | 429 | 255 | 3 | 0 |
| host_transmit | clk | 167 | none | 171.6 | met | 190 | 81 | 0 | 0 |
| host_link | clk | 133 | none | 197.2 | met | 2110 | 1952 | 0 | 0 |
| mdio_master | clk | 133 | none | 231.5 | met | 92 | 83 | 0 | 0 |
| adc_spi | clk | 133 | none | 255.7 | met | 66 | 58 | 0 | 0 |

The units that were changed were also routed on seeds 2 and 3, from the same
netlists except where noted:

| Unit | aa4a4e9 seeds 1, 2, 3 | Now seeds 1, 2, 3 |
|---|---|---|
| overlap_scheduler | 129.9, not run, not run | 162.6, 166.2, 166.4 |
| mode_correlator | 134.8, 140.9, 133.2 | 158.8, 158.3, 150.3 |
| fft_dif_r22 | 143.4, not run, not run | 157.8, 168.7, 163.3 |
| ifft_dit_r22 | 139.8, not run, not run | 157.9, 163.9, 161.0 |
| noise_estimator | 116.4, not run, not run | 135.2, 141.6, 145.4 |
| sample_aligner | 126.4, not run, not run | 158.3, 151.6, 152.1 |
| event_arbiter | 118.6, not run, not run | 127.0, 129.8, 127.8 |

## Causes and fixes

The transforms and the correlator were limited by block RAM reads feeding a
multiplier operand directly. The EBR clock-to-output is 4.26 ns, and the
route to the MULT18X18D took the rest of the cycle:

```
Info:   clk-to-q  4.26  4.26 Source inverse.block_rom.block_table.table_data.0.0.DOB6
Info:      setup  0.04  7.42 Source inverse.twiddle_3.multiply_bd.multiplier.B6
```

Each twiddle stage now forms its table address one cycle earlier, from the
position that the preceding butterfly will output next, and registers the
word in the fabric, one copy per multiplier. The correlator's template is
read the same way from the next position. Neither changes a latency. The
next limit in the butterflies was the halved difference, an adder followed by
an incrementer. `-x` is now registered beside `x`, so the round-up bit is the
only carry-in and one adder remains.

In the scheduler the twelve window bounds were selected by `channel_e` into
`win_inv_first` (5.27 ns of routing from the select). The bounds are now
selected in two registered steps from stage c on, which no accept can
disturb. The sample select into the window multiplier, the worst clk_dsp path
of the whole device in run 7 of the timing record, now has its own register.
The buffer address is formed from the next grid state, one cycle ahead, so
the unit's latency is unchanged. The rounding of the windowed sample tests
its limits on the quotient.

In the correlator the step decodes of the refinement, including the dividers'
start, are flops decoded from the next step, each divider has a running flag
instead of a count compare, the metric saturates one step after its quotient
is complete, `den` is formed over two steps, `a > c` is the borrow of `c - a`
and the peak search matches the right neighbour's lag a cycle early.

The noise estimator, aligner and arbiter were released during the session.
The noise estimator takes the hold compare a cycle ahead, tests the `Y`
limits before the increment and reads its floor, fresh and detection state
through registered copies of the channel. The aligner loads its capture data
without the resync clears (its enable was a deep term of all three ADCs) and
selects the error after the flops. The arbiter selects the offset adder's
operands and the repeat test of `TRY` from flops, takes the winner one cycle
after `CHANNEL_LOAD` and prepares both drop counts beside the drop decode.
The arbiter as released, with its own changes to the time wrap, already
reached 127.9, 130.3 and 118.9 MHz on seeds 1 to 3, so these changes raise
only its worst seed (to 127.0 MHz).

## Later runs

Three units changed after the table above and were run again alone with
`flow/ooc.sh`, seeds 1 to 3 side by side, on the RTL that was then committed.

| Unit | Clock | Target | Seeds 1, 2, 3 | Commit of the RTL |
|---|---|---|---|---|
| event_arbiter | clk | 133 | 156.3, 148.6, 141.6 | 265d00c |
| sdram_ring | clk_sdram | 178 | 165.4, 176.0, 177.1 | 57d801b |
| sdram_ring | clk_tx | 167 | 174.3, 171.4, 160.5 | 57d801b |
| host_link | clk | 133 | 197.2, 187.9, 193.4 | 96d4da5 |

The arbiter gained a fourth scan cycle, registered adder operands and one
compare per repeat test. The capture reader sends its header from a shift
register and writes the capture FIFO through a skid buffer. The later reset
copies of the host link and the framer's select copies were not timed alone;
they were placed and routed in the whole device (`runs/timing.md`).

## The ring without the request loop

The capture reader, the SDRAM controller, the block crossing, the command and
status handshakes and the dual-clock FIFO were changed so that no path of the
ring's clk_sdram logic runs from the reader's request through the controller
and back into the reader's enables, and the ring was then run alone on seeds
1 to 3 side by side, each in its own build folder:

    OOC_SEED=n make ooc BUILD=<folder n> OOC_UNITS=sdram_ring

"Before" is the same `flow/ooc.sh` call on commit bcd3e43. "After" is the
working tree on top of 223d17e. Neither commit changes the ring, FIFO or flow
files of the other. Twenty-one runs of the three seeds came between them,
each fixing the worst paths of the one before.

| Clock | Target | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| clk_sdram | 178 | 163.0, 149.8, 158.5 | 186.3, 181.2, 167.9 |
| clk_tx | 167 | 180.9, 165.2, 172.1 | 181.6, 181.6, 177.2 |
| clk_dsp | 133 | 158.5, 170.7, 146.7 | 152.5, 151.0, 163.2 |

The ring grew from 3,348 to 3,405 LUT4 and from 3,256 to 3,633 flip-flops,
most of them registered copies and terms formed a cycle ahead.

Before, the worst clk_sdram paths were the capture FIFO's write enable behind
its clear (seed 2), the continuity update of `span` behind the job decode
(seed 3) and `row_release` into `written_end` (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source capture_fifo.wr_rst_TRELLIS_FF_Q.Q
Info:    routing  2.51  3.82 Net capture_fifo.frames_unreported_LUT4_D_Z[1] (52,76) -> (54,74)
Info:    routing  0.94  6.67 Net capture_fifo.write_mark_LUT4_B_Z (51,81) -> (53,81)
Info:      setup  0.00  6.67 Source capture_fifo.wr_frames_gray_TRELLIS_FF_Q_7.CE
```

The fixes, in the order the runs called for them:

- The reader acts on its own flop copies of `read_grant` and `read_refused`
  and of the controller's ring registers and pulses, and the controller
  chooses from flop copies of the request, the readable flag and the
  crossing's pending flag. The crossing registers its descriptor.
- The controller forms the continuity rules ahead into registers, loads the
  descriptor in every choosing cycle and keeps copies of its reset, of
  `start_apply` and of `row_release` for the ring registers.
- The dual-clock FIFO decides its write enable and `wr_ready` from two flops
  set from the next values of the clear, full and discard flags, decodes
  the pointer clear beside the write, and registers its empty flag from the
  next read pointer. The write side is cycle for cycle the same as before,
  and the empty flag now sees a write one read cycle later.
- Each handshake registers its response while armed and not yet answered,
  instead of in the cycle of the answer, which reached 111 flops
  (`status_valid`, 3.99 to 4.34 ns of routing on two seeds).
- The reader loads its command fields through four kept flops (one flop
  reached 240, 5.42 ns of routing) and its setup strobe through three, takes
  the command valid through a flop, forms the verdict a cycle ahead, keeps a
  `running` flag and registered room and count compares, and loads the first
  burst's row a cycle after the other fields.

After, seeds 1 and 2 meet every target. Seed 3 misses clk_sdram on the
capture FIFO's release count, whose enable still waits for the write side's
clear:

```
Info:   clk-to-q  0.40  0.40 Source capture_fifo.wr_rst_TRELLIS_FF_Q.Q
Info:    routing  2.45  3.93 Net capture_fifo.frames_unreported_LUT4_C_Z[1] (59,42) -> (60,41)
Info:    routing  0.81  5.95 Net capture_fifo.wr_released_TRELLIS_FF_Q_CE (59,40) -> (59,39)
Info:      setup  0.00  5.95 Source capture_fifo.wr_released_TRELLIS_FF_Q_9.CE
```

The results move by far more than these fixes from one netlist to the next.
The tree of the fifteenth run, without the copy of `row_release`, the later
load of the first row and a registered `first + 1`, met every target
(clk_sdram 183.0, 188.8 and 179.5 MHz). Moving one register declaration in
the reader of that tree, which changes no logic, took seed 1 to 165.1 MHz.
A kept copy of the FIFO's clear for the release count left that path the
worst of seed 1 (168.1 MHz) and cost seed 3 of clk_dsp 32 MHz (130.9 MHz,
on the ring writer's tick compares), so it was taken out again.
The unit therefore sits inside the spread of placement around its clk_sdram
target. The whole device was not placed and routed again with these changes,
so the clk_sdram misses of seeds 2 to 4 in the timing record are not yet
known to be gone.

## The held capture fix

The capture reader now clears `ring_intact` when its distance above `first`
is negative, so a capture held back for more than 2^14 block starts stays
overtaken. The new term is the flop `block_offset[14]`, which joins the one
LUT4 on the clock enable of `ring_intact`. The ring's count of released
capture frames, its field in the status handshake and the `frames_released`
counter were taken out, with one copy of the clk_sdram reset. The ring was
run alone on seeds 1 to 3 side by side, each in its own build folder:

    OOC_SEED=n make ooc OOC_UNITS=sdram_ring BUILD=<folder n>

"Before" is commit 31f51bd, whose ring files are those of the run above and
give the same figures. "After" is the working tree on top of 31f51bd.

| Clock | Target | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| clk_sdram | 178 | 186.3, 181.2, 167.9 | 192.1, 180.5, 186.4 |
| clk_tx | 167 | 181.6, 181.6, 177.2 | 172.3, 176.8, 176.6 |
| clk_dsp | 133 | 152.5, 151.0, 163.2 | 161.2, 153.0, 165.0 |

The ring went from 3,405 to 3,348 LUT4 and from 3,633 to 3,568 flip-flops.
Every seed now meets every target. The worst clk_sdram paths after are a
block RAM read into the controller's write word (seed 1), the frame buffer
read into `buffer_word` (seed 2) and the command handshake's response enable
(seed 3). None passes through `ring_intact` or `read_readable`.

```
Info:   clk-to-q  4.26  4.26 Source reader.buffer.0.0.DOB9
Info:    routing  1.28  5.54 Net reader.buffer_read[9] (58,46) -> (59,45)
Info:      setup  0.00  5.54 Source reader.buffer_word_TRELLIS_FF_Q_9.M
```

Seed 3 no longer ends on the capture FIFO's release count, which this change
did not touch. The spread of placement noted above is larger than the
change, so that path is not known to be fixed.

## Correlator dividers and the scheduler's inputs

The whole device, placed and routed on seeds 1 to 4 with `make pnr-seeds`,
met clk_dsp with almost no margin (101.27, 95.20, 101.83 and 102.52 MHz).
On seeds 1, 3 and 4 the worst path started at the top bit of a metric
divider's `quotient`, which was both the dividend's shift register and the
unit's output. The placer put that register next to its reader, and the sign
of the 49-bit subtraction then selected every remainder and quotient bit in
the same cycle (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source core.mode[2].correlator.refine.metric_divider.quotient_TRELLIS_FF_Q_66.Q
Info:    routing  5.15  5.55 Net core.mode[2].correlator.refine.metric_quotient[66] (37,83) -> (83,26)
Info:      setup  0.00  9.88 Source core.mode[2].correlator.refine.metric_divider.remainder_TRELLIS_FF_Q_16.DI
```

On seed 2 the scheduler decoded the block end from conditioner 0's count
and strobe and drove the enables of its per-channel state with it (10.50 ns,
9.57 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source core.channel[0].conditioner.cond_count_TRELLIS_FF_Q_8.Q
Info:    routing  3.74 10.50 Net core.channel[0].conditioner.cond_strobe_LUT4_C_Z (38,51) -> (44,48)
Info:      setup  0.00 10.50 Source core.scheduler.channel[3].first_TRELLIS_FF_Q.CE
```

The fixes:

- Each divider takes two cycles per quotient bit. The trial difference is
  registered and its sign then selects the remainder. The dividend shifts in
  its own register and the quotient is built in a separate output register.
  The refinement waits `2 N` cycles, so a detection record now follows
  `y_first` by 2,268 cycles instead of 2,201.
- The refinement's step decodes are cleared by their own reset instead of
  through the next step. After the divider change the worst path of seeds 1
  and 3 ran from the correlator's reset copy (4.18 ns of routing) through
  the next step into `metric_start` (9.03 and 8.62 ns).
- The scheduler registers `cond_strobe`, `cond_count` and `cond_valid` on
  entry and decodes the block end into a flop, so it accepts a hop two cycles
  later.
- The overlap buffer's RAM carries `no_rw_check`. Without it, yosys delayed
  every write through 47 flops and put a bypass multiplexer between the EBR
  output and the scheduler's `data_b` (30 LUT4 a buffer). No read that the
  scheduler uses can meet a write.

Out of context, each unit was run with `OOC_SEED=n flow/ooc.sh <unit> 133
<out> <files of mk/ooc.mk>`, seeds 1 to 3 side by side. The conditioners and
the scheduler are separate units in `make ooc`, so the crossing between them
was timed with a wrapper of twelve conditioners and buffers and one
scheduler, wired as in the core. The wrapper was written for this run and is
not in the repository. "Before" is commit bcd3e43 and "after" is bcd3e43
with the four RTL files of 8e946cd, which changes nothing else in these
units.

| Unit | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 | LUT4, before to after | FF, before to after |
|---|---|---|---|---|
| mode_correlator | 158.8, 158.3, 150.3 | 151.8, 155.3, 164.2 | 6,509 to 6,540 | 5,548 to 5,725 |
| overlap_scheduler | 162.6, 166.2, 166.4 | 152.3, 174.3, 165.1 | 1,405 to 1,406 | 1,530 to 1,593 |
| channel_conditioner | 243.0, 273.8, 266.0 | not changed | 115 | 122 |
| conditioners, buffers and scheduler | 156.5, 143.5, 132.7 | 166.0, 155.6, 152.9 | 2,977 to 2,762 | 2,876 to 2,518 |

Before, the worst paths were the fraction quotient into `q` (seed 1), the
step decode (seed 2) and a twiddle stage of the inverse transform (seed 3) in
the correlator, the grid into `rd_addr` and the window product into
`win_sample` in the scheduler, and in the wrapper on seeds 2 and 3 the same
crossing as in the device:

```
Info:   clk-to-q  0.40  0.40 Source channel[2].conditioner.cond_count_TRELLIS_FF_Q_24.Q
Info:      setup  0.00  7.53 Source scheduler.channel[8].last_TRELLIS_FF_Q_3.CE
Info: 0.94 ns logic, 6.60 ns routing
```

After, the correlator ends in delay lines of the inverse transform (seeds 1
and 3) and in the step decode into `result_step` (seed 2, 6.44 ns). The
scheduler and the wrapper end on the window product into `win_sample`, the
grid into `rd_addr` and the channel select into `sample_c`. No path crosses
from a conditioner into the scheduler. Every figure is more than 10% above
the target, so these paths were left as they are.

The whole device was then placed and routed with `make pnr SEED=n`, seeds
one after another, on be85362 with the four RTL files of 8e946cd. Round 1
had every change but the reset of the step decodes, round 2 had all of them.
"Before" is the run of `make pnr-seeds` quoted above, whose netlist does not
match the RTL of bcd3e43 or be85362 exactly.

| Seed | Before | Round 1 | Round 2 | Worst clk_dsp path of round 2 |
|---|---|---|---|---|
| 1 | 101.27 | 110.77 | 99.11 | peak search, `above_best` into the enables of `best_left` |
| 2 | 95.20 | 96.41 | 104.91 | arbiter, `pending_hits` into the hit queue |
| 3 | 101.83 | 115.98 | 107.98 | arbiter, `copy_select` into `fifty_add` |
| 4 | 102.52 | 105.72 | 116.70 | arbiter, `evt_phase` into `fifty_add_held` |

clk_dsp is met on three of four seeds in both rounds. Neither old path
returns, and no path of the changed files is the worst of any seed in round
2. Seed 2 of round 1 fails on the arbiter's `hop_tick`, a decode of the
aligner's `tick_strobe` and `tick_count` that drives a wide enable (10.37 ns,
6.45 ns of routing), the pattern removed from the scheduler here. Seed 1 of
round 2 fails on the peak search's `above_best` (10.09 ns, 6.65 ns of
routing into one enable). In round 2 clk_tx also fails on seed 1 (121.86
MHz), and seeds 3 and 4 miss the clk_sdram crossing bound by 0.15 and
0.01 ns. The whole device was not routed on the later commits, whose
ring and floorplan changes are not in these runs.

The 21 cases of `make sim-unit` pass bit for bit (the correlator's seven
again after the reset change), as do the 12 top-level scenarios of `make
sim-top` and the four-state run, on be85362 with the files of 8e946cd. The
largest report latency is still 1,543.9 µs (one_symbol_continuous). The
window starts of the three scheduler cases were compared with those of
bcd3e43, and all 2,736 are on the same cycle. A hop that becomes ready in the
last two cycles before a grid boundary would now start one grid slot (1,024
cycles) later, which no case hit.

## Release run

The release run of commit 4dd9a13 (`runs/release.md`) ran `make ooc` on every
unit with seed 1, and every clock met its target.

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| fft_dif_r22 | clk | 133 | 157.8 | 4723 | 3463 | 6 | 16 |
| ifft_dit_r22 | clk | 133 | 157.9 | 4520 | 3375 | 6 | 16 |
| mode_correlator | clk | 133 | 151.7 | 6540 | 5725 | 8 | 22 |
| noise_estimator | clk | 133 | 135.2 | 5263 | 3704 | 13 | 6 |
| sample_aligner | clk | 133 | 147.8 | 1481 | 943 | 0 | 0 |
| channel_conditioner | clk | 133 | 243.0 | 115 | 122 | 0 | 0 |
| overlap_scheduler | clk | 133 | 152.3 | 1406 | 1593 | 1 | 1 |
| event_arbiter | clk | 133 | 153.8 | 2828 | 3128 | 2 | 0 |
| zero_crossing | clk | 133 | 195.0 | 254 | 472 | 0 | 0 |
| report_framer | clk | 133 | 183.4 | 1407 | 196 | 0 | 0 |
| register_file | clk | 133 | 211.3 | 1100 | 1021 | 0 | 0 |
| async_fifo | rd_clk | 133 | 189.4 | 160 | 161 | 1 | 0 |
| async_fifo | wr_clk | 133 | 235.6 | 160 | 161 | 1 | 0 |
| mac_tx | clk | 167 | 236.9 | 155 | 68 | 0 | 0 |
| adc_deserializer | clk | 22 | 223.3 | 78 | 163 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | 146.2 | 3320 | 3568 | 7 | 0 |
| sdram_ring | clk_sdram | 178 | 189.2 | 3320 | 3568 | 7 | 0 |
| sdram_ring | clk_tx | 167 | 175.9 | 3320 | 3568 | 7 | 0 |
| host_receive | clk_dsp | 133 | 187.5 | 433 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 179.0 | 433 | 269 | 3 | 0 |
| host_transmit | clk | 167 | 201.0 | 195 | 83 | 0 | 0 |
| host_link | clk | 133 | 180.5 | 2109 | 1960 | 0 | 0 |
| mdio_master | clk | 133 | 231.5 | 92 | 83 | 0 | 0 |
| adc_spi | clk | 133 | 255.7 | 66 | 58 | 0 | 0 |

## Scheduler with the impulse blanker

The scheduler with the blanker, and the blanker alone as a new unit of `make
ooc`, run with `make ooc-seeds OOC_UNIT=<unit>` (seeds 1 to 3 side by side)
on the working tree on 372fc37. "Before" is `flow/ooc.sh` with the same
seeds on release 1.0's scheduler.

| Unit | Clock | Target | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| overlap_scheduler | clk | 133 | 152.3, 174.2, 165.1 | 167.0, 168.0, 156.7 | 1406 to 1531 | 1593 to 1970 | 1 to 3 | 1 |
| impulse_blanker | clk | 133 | none | 187.8, 189.7, 188.6 | 127 | 378 | 2 | 0 |

No worst path passes through the blanker's logic (Impulse blanker cost,
Timing).

## Not met or not checked

- In the table above event_arbiter stays below 133 MHz; the later run meets
  it. A carry select on the adder and a registered `near` had been tried
  first and made other seeds worse (106 to 116 MHz), so both were taken out.
- sdram_ring missed its clk_sdram target on every run before the request
  loop was taken out (at best 165.4, 176.0 and 177.1 MHz against 178), and
  its clk_tx target on seed 3 of the run of 57d801b. After the request loop
  was taken out it missed clk_sdram on seed 3 (167.9 MHz) on the capture
  FIFO's release count (The ring without the request loop). After the held
  capture fix it meets every target on seeds 1 to 3.
- The noise estimator passes on all three seeds, but with little margin on
  seed 1 (135.2 MHz).
- Before the closure work the whole device was routed once, on seed 1, with
  aa4a4e9 and the transform, correlator and scheduler changes but not the
  later ones, and clk_dsp reached 97.35 MHz on the aligner's flywheel. The
  whole device on the final RTL is recorded in the timing record (Closure on
  two seeds).
- A `MERGE_TOL` write now applies from the next hit taken from the queue
  (Event arbiter, Merging), which the arbiter bench checks with
  merge_tol_mid_hit.

## First run of release 1.1

The release run of commit 0ef79e3 ran `make ooc` on every unit with seed 1.
Every unit met its target except two, which were then routed on seeds 2 and
3 from the same sources with `flow/ooc.sh` and `OOC_SEED`:

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Release 1.0, seed 1 |
|---|---|---|---|---|---|---|
| sample_aligner | clk | 133 | 127.1 | 151.7 | 153.3 | 147.8 |
| sdram_ring | clk_sdram | 178 | 177.0 | 188.5 | 188.9 | 177.1 to 189.2 in earlier runs |
| overlap_scheduler (with the blanker) | clk | 133 | 167.0 | 168.0 | 156.7 | 152.3 |
| impulse_blanker | clk | 133 | 187.8 | 189.7 | 188.6 | |
| report_framer | clk | 133 | 229.0 | 201.7 | 208.5 | 183.4 |

The aligner changed only in taking a reset copy per ADC, and its seed 1
path runs through the flywheel's phase adder with 3.29 ns of routing into
the first carry cell, so the miss on seed 1 follows the placement. The ring's
clk_sdram misses by 0.8 MHz on seed 1. Both paths were then removed (The
aligner's compares and the ring's enables). The other units of the run, from
its log:

| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| fft_dif_r22 | clk | 133 | 157.8 |
| ifft_dit_r22 | clk | 133 | 157.9 |
| mode_correlator | clk | 133 | 151.7 |
| noise_estimator | clk | 133 | 135.2 |
| channel_conditioner | clk | 133 | 243.0 |
| event_arbiter | clk | 133 | 153.8 |
| zero_crossing | clk | 133 | 188.8 |
| register_file | clk | 133 | 189.8 |
| async_fifo | rd_clk, wr_clk | 133 | 189.4, 235.6 |
| mac_tx | clk | 167 | 236.9 |
| adc_deserializer | clk | 22 | 223.3 |
| sdram_ring | clk_dsp, clk_tx | 133, 167 | 150.2, 174.0 |
| host_receive | clk_dsp, clk_rx | 133, 167 | 187.5, 179.0 |
| host_transmit | clk | 167 | 201.0 |
| host_link | clk | 133 | 162.0 |
| mdio_master | clk | 133 | 231.5 |
| adc_spi | clk | 133 | 255.7 |

## The aligner's compares and the ring's enables

Both seed-1 misses of the first run were reproduced exactly with `flow/ooc.sh`
on 0ef79e3 (127.06 and 177.02 MHz), and each fix below follows a reported
path. Seeds 1 to 3 ran side by side, each in its own build folder.

The aligner's worst path ran from `phase` through the adder of
`phase + centre_step` and then the compare with `ISSUE_AFTER` into `issue`,
two carry chains in series behind 3.29 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_7.Q
Info:    routing  3.29  3.68 Net phase[10] (67,61) -> (66,59)
Info:      logic  0.18  7.75 Source issue_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  7.87 Source issue_TRELLIS_FF_Q.DI
Info: 2.42 ns logic, 5.45 ns routing
```

The issue test now compares the phase before its step with `issue_edge`,
which is `ISSUE_AFTER` less `centre_step` formed in a register from
`period`, and the plain step's test with `ISSUE_AFTER` less one cycle. With
that change alone seed 2 fell to 127.6 MHz on the prediction's compare
(`phase >= centre_edge`), which selected every bit of the next phase. The
prediction's test is now also a flop, set a cycle ahead from the phase's
plain step against an edge one cycle earlier. The aligner bench asserts in
every cycle that this flop equals the compare it replaces, and that check
failed at once on a copy with the edge test off by one. The ticks of all ten
aligner cases, with their times, counts, valid bits and samples, are equal
to those of 0ef79e3. A first version of the issue test that compared with
`ISSUE_AFTER` instead of `ISSUE_AFTER` less one cycle moved every tick of
steady by a cycle from tick 66 on, which that comparison showed.

| sample_aligner, clk, target 133 MHz | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| 0ef79e3 | 127.1 | 151.7 | 153.3 | 1,481 | 943 |
| issue test without the adder | 138.4 | 127.6 | 139.7 | | |
| and the prediction's test from a flop (b0628b8) | 147.2 | 154.4 | 148.7 | 1,540 | 967 |

The ring's seed-1 path was the capture FIFO's full flag, the top bit of a
subtraction of the synchronized read pointer from the write pointer, into
the flop behind `wr_ready`:

```
Info:   clk-to-q  0.40  0.40 Source capture_fifo.wr_pointer_TRELLIS_FF_Q_4.Q
Info:    routing  2.42  2.81 Net capture_fifo.wr_pointer[4] (51,49) -> (50,45)
Info:      setup  0.00  5.65 Source capture_fifo.wr_open_ready_TRELLIS_FF_Q.DI
Info: 1.61 ns logic, 4.04 ns routing
```

The FIFO now registers the top bit of its fill at the write pointer and one
and two words ahead, and this cycle's write and the last one select between
those flops. The flag can only show the FIFO fuller than it is, now one
cycle longer. That met clk_sdram on all three seeds, but seed 2 missed clk_tx
(166.69 MHz) on the capture FIFO's read: its 4,096 words filled two block
RAMs, whose outputs met in a LUT in front of `rd_data`, after 4.26 ns of
clock-to-output:

```
Info:   clk-to-q  4.26  4.26 Source capture_fifo.memory.0.0.DOB4
Info:    routing  1.44  5.70 Net capture_fifo.memory.0.0_DOB4[1] (53,22) -> (58,26)
Info:      setup  0.00  6.00 Source capture_fifo.rd_data_TRELLIS_FF_Q_4.DI
```

Above 2,048 words the FIFO now cuts its memory into slices as wide as one
block RAM holds at the full depth, so the capture FIFO takes three EBRs
(4,096 by 4, 4 and 1) instead of two and no gate follows them. With that
alone, clk_tx rose to 189 to 190 MHz, and seeds 1 and 3 missed clk_sdram on
the controller's job decode (175.0 MHz, four LUTs with a 15-bit step compare
among their inputs) and on the status crossing's response enable (174.9 MHz,
`armed` through a LUT into 101 clock enables with 3.98 ns of routing). The
controller now ends a refresh job on a step decoded a cycle ahead, like its
other jobs, and each handshake crossing loads its response from `holding`, a
flop set from the next values of `armed` and `acknowledge`. The ring bench
asserts in every clk_sdram cycle that `holding` equals armed and not yet
answered in both crossings, and that check failed at once on a copy that
left the answer out of the next value. `sim-ring` (19 cases), `sim-unitctl`
(36), `sim-host` (35) and `sim-top` (19) pass on the final tree.

| sdram_ring, seeds 1, 2, 3 | clk_sdram (178) | clk_tx (167) | clk_dsp (133) | LUT4 | EBR |
|---|---|---|---|---|---|
| 0ef79e3 | 177.0, 188.5, 188.9 | 174.0, 178.7, 183.5 | 150.2, 156.9, 186.0 | 3,360 | 7 |
| full flag from flops (b0628b8) | 187.1, 182.9, 182.7 | 176.6, 166.7, 174.5 | 155.8, 165.5, 152.1 | 3,346 | 7 |
| and the sliced capture memory | 175.0, 183.7, 174.9 | 190.2, 189.8, 189.1 | 172.0, 165.5, 167.1 | | 8 |
| and the refresh end and response enables (27b693f) | 188.9, 188.5, 181.4 | 192.0, 199.0, 193.8 | 173.4, 171.0, 177.4 | 3,087 | 8 |

On 27b693f the worst clk_sdram paths of seeds 1 and 2 are a block RAM's
clock-to-output straight into a flop (5.29 and 5.30 ns), and seed 3 ends on
the reader's `request_malformed` decode (5.51 ns). The ring went from 3,346
to 3,087 LUT4. The capture FIFO synthesized alone at its size went from 171
to 160 LUT4, and the rest of the drop was not traced.


## Release 1.1

The release run of commit 27b693f (`runs/release.md`) ran `make ooc` on every
unit with seed 1, and every clock of every unit met its target.

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| fft_dif_r22 | clk | 133 | 157.8 | 4723 | 3463 | 6 | 16 |
| ifft_dit_r22 | clk | 133 | 157.9 | 4520 | 3375 | 6 | 16 |
| mode_correlator | clk | 133 | 151.7 | 6540 | 5725 | 8 | 22 |
| noise_estimator | clk | 133 | 135.2 | 5263 | 3704 | 13 | 6 |
| sample_aligner | clk | 133 | 147.2 | 1540 | 967 | 0 | 0 |
| channel_conditioner | clk | 133 | 243.0 | 115 | 122 | 0 | 0 |
| overlap_scheduler | clk | 133 | 167.0 | 1531 | 1970 | 3 | 1 |
| impulse_blanker | clk | 133 | 187.8 | 127 | 378 | 2 | 0 |
| event_arbiter | clk | 133 | 153.8 | 2828 | 3128 | 2 | 0 |
| zero_crossing | clk | 133 | 188.8 | 292 | 477 | 0 | 0 |
| report_framer | clk | 133 | 229.0 | 1532 | 1680 | 0 | 0 |
| register_file | clk | 133 | 189.8 | 1251 | 1120 | 0 | 0 |
| async_fifo | rd_clk | 133 | 189.9 | 168 | 165 | 1 | 0 |
| async_fifo | wr_clk | 133 | 225.3 | 168 | 165 | 1 | 0 |
| mac_tx | clk | 167 | 236.9 | 155 | 68 | 0 | 0 |
| adc_deserializer | clk | 22 | 223.3 | 78 | 163 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | 173.4 | 3317 | 3628 | 8 | 0 |
| sdram_ring | clk_sdram | 178 | 188.9 | 3317 | 3628 | 8 | 0 |
| sdram_ring | clk_tx | 167 | 192.0 | 3317 | 3628 | 8 | 0 |
| host_receive | clk_dsp | 133 | 187.5 | 433 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 179.0 | 433 | 269 | 3 | 0 |
| host_transmit | clk | 167 | 201.0 | 195 | 83 | 0 | 0 |
| host_link | clk | 133 | 162.0 | 2248 | 2059 | 0 | 0 |
| mdio_master | clk | 133 | 231.5 | 92 | 83 | 0 | 0 |
| adc_spi | clk | 133 | 255.7 | 66 | 58 | 0 | 0 |

Only the aligner, the dual-clock FIFO and the ring changed against the first
run. The seed-1 figures of every other unit equal those of the first run.

## Release 1.2: the reader's frame tick and request check after the I/O capture

Read capture moved into the I/O cells and the capture edge moved from 5 to 6
(064ef83). After that the ring alone missed clk_sdram on seeds 1 and 2, both
times in the capture reader (`make ooc-seeds OOC_UNIT=sdram_ring`).

Seed 1 ran through the 48-bit add of `drain_ticks` back into `frame_tick`:

```
Info:   clk-to-q  0.40  0.40 Source reader.frame_tick_TRELLIS_FF_Q_6.Q
Info:    routing  2.34  2.73 Net reader.frame_tick[1] (41,64) -> (40,65)
Info:      setup  0.00  5.65 Source reader.frame_tick_TRELLIS_FF_Q_42.DI
Info: 2.43 ns logic, 3.22 ns routing
```

The tick is now added in two steps. The low ten bits are added on
`frame_sent`, and the carry goes into the upper 38 bits a cycle later from
the flop `frame_tick_carry`. A header is loaded no sooner than three cycles
after `frame_sent`, so every header keeps its tick, and the ring bench fails
any header that is loaded while the carry is still pending.

Seed 2 ran through the 32-bit compare of `count` with 1,398,016 into
`request_malformed`:

```
Info:   clk-to-q  0.40  0.40 Source reader.count_TRELLIS_FF_Q_15.Q
Info:    routing  1.84  2.23 Net reader.count[15] (51,61) -> (51,65)
Info:      setup  0.00  5.62 Source reader.request_malformed_TRELLIS_FF_Q.DI
Info: 1.89 ns logic, 3.74 ns routing
```

The zero count, the count beyond the ring and the empty mask are now flops,
and `request_malformed` is their OR one cycle later. The fields hold still
from the request's first phase until the answer, which is taken in phase 6,
so every answer is unchanged. The bench checks at each answer that the
verdict is malformed exactly when count and mask make it so. Both checks
failed once on a planted mistake (the mask term inverted, the carry's clear
removed).

| sdram_ring, seeds 1, 2, 3 | clk_sdram (178) | clk_tx (167) | clk_dsp (133) | LUT4 | FF |
|---|---|---|---|---|---|
| 064ef83 | 177.0, 177.9, 188.9 | 172.8, 191.2, 195.7 | 167.6, 150.1, 160.4 | 3,330 | 3,628 |
| split tick add, staged malformed check (f810db8) | 182.7, 185.6, 183.4 | 180.3, 187.5, 181.7 | 157.0, 177.6, 175.7 | 3,368 | 3,632 |
| and strobe copies in the controller (not kept) | 181.6, 137.1, 171.3 | 187.2, 189.3, 203.4 | 160.3, 158.6, 157.1 | 3,380 | 3,636 |

A second step gave `first`, `written_end` and `span` their own copies of
`start_apply` and `row_release`, for seed 2's next path (`start_ring`
through one LUT into about 100 clock enables, 4.81 ns of routing). Seed 2
then fell to 137.1 MHz on the capture FIFO's clear into `wr_frames_gray`,
3.82 ns on one net, so that step was taken out. After the fix the worst
clk_sdram paths are the capture FIFO's `rd_pointer_seen` gray decode (seed
1, 5.47 ns), `start_ring` into the enable of `written_end` (seed 2, 5.39 ns)
and the frame buffer's block RAM into `buffer_word` (seed 3, 5.30 ns). The
margins are 2.6% to 4.3%, which a small change of the netlist can take back.

## Release 1.2: the arbiter on three seeds

The registered tick set left the arbiter alone at 128.8, 142.4 and 153.0 MHz
on seeds 1 to 3 against 133. Seed 1 ran from `entry_mode` through the mode's
step decode into `offset_value`, and seed 3 from the table and queue drop
decode into the 32 enables of `drop_count`. The mode constants (step, span
and repeats) are now flops loaded wherever `entry_mode` is, and the count
follows two flops of the drop decode a cycle later (52450e5, 133.4, 144.8 and
145.3 MHz). The next runs ended on the lowest pending hit into the queue's
write data and on the stamp copy's select into the stamp memory's write data.
`next_mode` is now a flop loaded from the next value of the pending hits
(asserted against the lowest pending hit in every cycle of the arbiter bench,
which fails at once when the flop misses a load), and the stamp copy's word is
registered before its write (d023785). Seed 2 then ended at 131.7 MHz on the
repeat tests into the enables of `reach`, which was left as it is.

## Release 1.2

The release run of commit e1bb1ea ran `make ooc` on seed 1, and every clock
of every unit meets its target. The four units that the release changed most
were also run on seeds 2 and 3 on the same RTL (f810db8, `make ooc-seeds`),
and all meet:

| Unit | Clock | Target MHz | Seeds 1, 2, 3 |
|---|---|---|---|
| overlap_scheduler | clk | 133 | 174.8, 169.0, 158.8 |
| sample_aligner | clk | 133 | 147.2, 154.4, 148.7 |
| event_arbiter | clk | 133 | 148.2, 144.8, 140.3 |
| sdram_ring | clk_sdram | 178 | 182.7, 185.6, 183.4 |
| sdram_ring | clk_tx | 167 | 180.3, 187.5, 181.7 |
| sdram_ring | clk_dsp | 133 | 157.0, 177.6, 175.7 |

The arbiter's seed 2, 131.7 MHz after d023785, reaches 144.8 MHz on the final
RTL, whose lowest-hit load takes three bits. The noise estimator keeps the
least margin on seed 1 (135.2 MHz), unchanged since release 1.1. Seed 1 of
the release run:

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| fft_dif_r22 | clk | 133 | 165.0 | 4674 | 3460 | 6 | 16 |
| ifft_dit_r22 | clk | 133 | 158.4 | 4492 | 3375 | 6 | 16 |
| mode_correlator | clk | 133 | 157.7 | 6486 | 5731 | 8 | 22 |
| noise_estimator | clk | 133 | 135.2 | 5263 | 3704 | 13 | 6 |
| sample_aligner | clk | 133 | 147.2 | 1540 | 967 | 0 | 0 |
| channel_conditioner | clk | 133 | 243.0 | 115 | 122 | 0 | 0 |
| overlap_scheduler | clk | 133 | 174.8 | 1531 | 1972 | 3 | 1 |
| impulse_blanker | clk | 133 | 190.2 | 127 | 378 | 2 | 0 |
| event_arbiter | clk | 133 | 148.2 | 2858 | 3222 | 2 | 0 |
| zero_crossing | clk | 133 | 196.9 | 219 | 426 | 0 | 0 |
| report_framer | clk | 133 | 229.0 | 1532 | 1680 | 0 | 0 |
| register_file | clk | 133 | 213.9 | 1261 | 1222 | 0 | 0 |
| async_fifo | rd_clk | 133 | 189.9 | 168 | 165 | 1 | 0 |
| async_fifo | wr_clk | 133 | 225.3 | 168 | 165 | 1 | 0 |
| mac_tx | clk | 167 | 236.9 | 155 | 68 | 0 | 0 |
| adc_deserializer | clk | 22 | 223.3 | 78 | 163 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | 157.0 | 3368 | 3632 | 8 | 0 |
| sdram_ring | clk_sdram | 178 | 182.7 | 3368 | 3632 | 8 | 0 |
| sdram_ring | clk_tx | 167 | 180.3 | 3368 | 3632 | 8 | 0 |
| host_receive | clk_dsp | 133 | 187.5 | 433 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 179.0 | 433 | 269 | 3 | 0 |
| host_transmit | clk | 167 | 201.0 | 195 | 83 | 0 | 0 |
| host_link | clk | 133 | 163.4 | 2251 | 2161 | 0 | 0 |
| mdio_master | clk | 133 | 231.5 | 92 | 83 | 0 | 0 |
| adc_spi | clk | 133 | 255.7 | 66 | 58 | 0 | 0 |

## Release 1.3: the FIFOs as built, and host_receive

`flow/ooc.sh` now takes a module name and parameters for a unit (`OOC_TOP`,
`OOC_PARAMS`, `chparam` before synthesis), and the dual-clock FIFO is timed
as `plc_core` builds it: `async_fifo_report` (ADDR_WIDTH 11) and
`async_fifo_response` (ADDR_WIDTH 10), both FRAMED 1, with wr_clk at 133
and rd_clk at 167 MHz. The unframed FIFO that was timed before had 132 LUT4
against 271, so the frame pointers, their Gray crossing and the
`rd_frame_ready` compare were never placed alone. With rd_clk set to 250 MHz
the summary fails (1 clock below target). On the RTL of release 1.3:

| Unit | Clock | Target MHz | Seeds 1, 2, 3 |
|---|---|---|---|
| async_fifo_report | rd_clk | 167 | 186.6, 189.4, 192.2 |
| async_fifo_report | wr_clk | 133 | 222.7, 251.6, 244.4 |
| async_fifo_response | rd_clk | 167 | 188.6, 188.9, 188.8 |
| async_fifo_response | wr_clk | 133 | 218.0, 237.1, 236.8 |

The reset copies set asynchronously reached host_receive, host_transmit and
the ring. The received-commands FIFO also sets its write side's request and
`wr_held` at once, so that the clk_dsp side stops while RXC is absent. With
that, host_receive misses its clk_rx target on two of three seeds:

| host_receive, seeds 1, 2, 3 | clk_rx (167) | clk_dsp (133) | LUT4 |
|---|---|---|---|
| release 1.2 | 179.0 on seed 1 | 187.5 on seed 1 | 433 |
| copies set asynchronously, FIFO write side synchronous | 170.8, 181.3, 189.0 | 185.4, 192.1, 166.7 | 442 |
| and the write side's request and `wr_held` set asynchronously (f353c11, e8c9a3e) | 153.1, 168.2, 152.6 | 151.1, 161.1, 164.1 | 449 |
| only the request set asynchronously (748e41d, reverted) | 178.2, 170.6, 192.2 | 176.1, 153.1, 165.6 | 438 |

Seed 1 of f353c11 runs from the receiver's frame end through the FIFO's
record and overflow terms into the enable of a drop toggle, five LUTs deep:

```
clk-to-q  0.40  0.40 Source receiver.out_last_TRELLIS_FF_Q.Q
routing  1.46  1.86 Net frame_end (61,43) -> (60,43)
routing  1.33  4.32 Net command_fifo.overflow_LUT4_C_Z[1] (62,44) -> (59,43)
setup  0.00  6.53 Source command_fifo.fcs_drop_toggle_TRELLIS_FF_Q.CE
1.29 ns logic, 5.24 ns routing
```

Setting only the request asynchronously (748e41d) met the unit on all three
seeds, but the whole device then missed clk_dsp on seeds 1 and 4 (Timing
closure, Release 1.3, second run), and the release went back to the RTL of
f353c11. The miss stays listed. The drop toggles count frames in
`RX_FCS_ERRORS` and `RX_DISCARDED` through two flops, so registering their
enable a cycle later would cut the path without changing a count, but that
was not tried.

The other units that release 1.3 changed, seeds 1 to 3 on its RTL (`make
ooc-seeds`):

| Unit | Clock | Target MHz | Seeds 1, 2, 3 |
|---|---|---|---|
| mode_correlator | clk | 133 | 153.0, 142.6, 156.5 |
| overlap_scheduler | clk | 133 | 174.8, 162.7, 174.2 |
| impulse_blanker | clk | 133 | 182.6, 189.8, 191.5 |
| host_transmit | clk | 167 | 205.9, 204.0, 202.9 |
| sdram_ring | clk_sdram | 178 | 183.6, 188.6, 188.8 |
| sdram_ring | clk_tx | 167 | 185.9, 188.7, 186.2 |
| sdram_ring | clk_dsp | 133 | 162.3, 163.8, 165.3 |

The noise estimator is unchanged inside (135.2, 141.6 and 145.4 MHz), but a
version whose settings inputs were only renamed gave 140.1, 133.0 and 120.8
MHz, so its margin rests on the netlist's names as much as on its logic.

Seed 1 of the release run of e8c9a3e (`make ooc`), which failed on
host_receive's clk_rx alone:

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| fft_dif_r22 | clk | 133 | 165.0 | 4674 | 3460 | 6 | 16 |
| ifft_dit_r22 | clk | 133 | 158.4 | 4492 | 3375 | 6 | 16 |
| mode_correlator | clk | 133 | 153.0 | 6557 | 5763 | 8 | 22 |
| noise_estimator | clk | 133 | 135.2 | 5263 | 3704 | 13 | 6 |
| sample_aligner | clk | 133 | 147.2 | 1540 | 967 | 0 | 0 |
| channel_conditioner | clk | 133 | 243.0 | 115 | 122 | 0 | 0 |
| overlap_scheduler | clk | 133 | 174.8 | 1528 | 1971 | 3 | 1 |
| impulse_blanker | clk | 133 | 182.6 | 126 | 377 | 2 | 0 |
| event_arbiter | clk | 133 | 148.2 | 2858 | 3222 | 2 | 0 |
| zero_crossing | clk | 133 | 196.9 | 219 | 426 | 0 | 0 |
| report_framer | clk | 133 | 229.0 | 1532 | 1680 | 0 | 0 |
| register_file | clk | 133 | 213.9 | 1261 | 1222 | 0 | 0 |
| async_fifo_report | rd_clk | 167 | 186.6 | 271 | 286 | 1 | 0 |
| async_fifo_report | wr_clk | 133 | 222.7 | 271 | 286 | 1 | 0 |
| async_fifo_response | rd_clk | 167 | 188.6 | 269 | 265 | 1 | 0 |
| async_fifo_response | wr_clk | 133 | 218.0 | 269 | 265 | 1 | 0 |
| mac_tx | clk | 167 | 236.9 | 155 | 68 | 0 | 0 |
| adc_deserializer | clk | 22 | 223.3 | 78 | 163 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | 162.3 | 3357 | 3632 | 8 | 0 |
| sdram_ring | clk_sdram | 178 | 183.6 | 3357 | 3632 | 8 | 0 |
| sdram_ring | clk_tx | 167 | 185.9 | 3357 | 3632 | 8 | 0 |
| host_receive | clk_dsp | 133 | 151.1 | 449 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 153.1 | 449 | 269 | 3 | 0 |
| host_transmit | clk | 167 | 205.9 | 196 | 83 | 0 | 0 |
| host_link | clk | 133 | 191.2 | 2233 | 2161 | 0 | 0 |
| mdio_master | clk | 133 | 231.5 | 92 | 83 | 0 | 0 |
| adc_spi | clk | 133 | 255.7 | 66 | 58 | 0 | 0 |

## Release 1.4: host_receive, and the units of the new layout

The received-commands FIFO cleared each side with its reset or its held
flop (`wr_rst | wr_held`, `rd_rst | rd_held`). Since release 1.3 the held
flop is set at once by that reset, so the reset term adds nothing to the
clear but one gate between two asynchronous flops and about 110 enables,
among them every frame-end term of the write side. The clears are now the
held flops alone. `make ooc-seeds OOC_UNIT=host_receive`, seeds 1 to 3:

| host_receive | clk_rx (167) | clk_dsp (133) | LUT4 |
|---|---|---|---|
| release 1.2 (e1bb1ea) | 179.0, 180.7, 174.4 | 187.5, 168.9, 175.2 | 433 |
| release 1.3 (e8c9a3e) | 153.1, 168.2, 152.6 | 151.1, 161.1, 164.1 | 449 |
| clears from the held flops | 184.9, 170.8, 174.4 | 168.8, 164.4, 168.3 | 442 |

Seed 2 now ends where release 1.2 did, on the frame end's record decision
into the write address of the EBR:

```
clk-to-q  0.40  0.40 Source receiver.out_status_TRELLIS_FF_Q.Q
routing  2.02  4.14 Net command_fifo.overflow_LUT4_B_Z[3] (59,44) -> (63,45)
routing  1.34  5.65 Net command_fifo.write_address[6] (63,45) -> (62,46)
setup  0.20  5.86 Source command_fifo.memory.0.1.ADA8
1.14 ns logic, 4.72 ns routing
```

The drop toggles' enables were left as they are. The host bench fails when
`wr_held` or `rd_held` is low at an edge while its side's reset copy is set,
and it did so in 7 and 3 of the 37 cases on copies of the FIFO in which
`wr_held` or `rd_held` was a plain flop.

The layout rounds (Timing closure, Release 1.4, four rounds) changed four
more units. Seeds 1 to 3 of each on the release's RTL:

| Unit | Clock | Target MHz | Seeds 1, 2, 3 |
|---|---|---|---|
| sdram_ring | clk_sdram | 178 | 186.6, 188.8, 189.2 |
| sdram_ring | clk_tx | 167 | 197.0, 197.1, 198.6 |
| sdram_ring | clk_dsp | 133 | 195.7, 154.8, 174.6 |
| report_framer | clk | 133 | 225.6, 248.9, 229.4 |
| fft_dif_r22 | clk | 133 | 152.0, 163.9, 165.7 |

With the writer's changes alone the ring's seed 2 gave 162.0 MHz on
clk_sdram, in the capture reader's request enable after a zero test of the
22-bit burst count five LUTs deep. A flag kept with the count removed it. A
second flag for the credit count made it worse (163.9 and 170.6 MHz on
seeds 1 and 3), because its next value came through the credit timer's
compare and an adder, and it was not kept.
