# Timing closure of the whole device

The whole design was closed on the frozen pins with the flow of the
specification: `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --placer static
--router router2 --threads 2` with the constraint file and no allow-fail or
allow-unconstrained option. Each run below changed the RTL or the flow, was
synthesized again and was placed and routed on seeds 1 and 2 side by side.
The baseline is the run recorded in First place and route of the whole
design. The figures are nextpnr's maximum frequencies after routing, in MHz.

| Run | Change | Seed 1 clk_dsp | Seed 1 clk_tx | Seed 2 clk_dsp | Seed 2 clk_tx |
|---|---|---|---|---|---|
| baseline | none | 68.76 | 112.84 | not run | not run |
| 1 | registered framer output and FIFO read, FIFO reset handshake, synchronous resets | 57.10 | 103.35 | 78.34 | 128.87 |
| 2 | reset copies, framer queue, registered fan-out to the correlators | 84.55 | 122.64 | 88.80 | 124.69 |
| 3 | compare ahead in the peak search, late accept in the scheduler, registered FIFO stop | 82.35 | 146.99 | 71.82 | 131.01 |
| 4 | multiplier floorplan | 85.78 | 148.39 | 74.78 | 155.57 |
| 5 | aligner issue from a flop | stopped, see below | | 79.78 | 136.72 |
| 6 | arbiter channel fields written from registered copies | 104.01 | 146.11 | 95.38 | 141.20 |
| 7 | multiplier operand and product registers in the MULT18X18D blocks | 101.44 | 136.86 | 108.10 | 125.06 |

Targets are 100 MHz for clk_dsp and 125 MHz for clk_tx. Seeds 3 and 4 were
run on the netlists of runs 6 and 7 only. Run 7 is the design as it now
stands.

| Seed | Run 6 clk_dsp | Run 6 clk_tx | Run 6 result | Run 7 clk_dsp | Run 7 clk_tx | Run 7 result |
|---|---|---|---|---|---|---|
| 1 | 104.01 | 146.11 | met | 101.44 | 136.86 | met |
| 2 | 95.38 | 141.20 | clk_dsp fails | 108.10 | 125.06 | met |
| 3 | 100.50 | 140.25 | met | 107.09 | 149.81 | met |
| 4 | 103.06 | 147.41 | met | 99.30 | 152.65 | clk_dsp fails |

No seed of either run has a hold violation. `flow/seed_summary.py` passes on
both runs, because seed 1 and at least one other seed meet every clock and
every crossing bound. Over the eight seeds, the longest routed crossing is
3.37 ns from clk_dsp to clk_tx (bound 8 ns) and 1.43 ns back, the ADC
crossings are at most 2.17 ns and the reset synchronizers of the ADC domains
at most 3.19 ns (bound 10 ns), and the longest pin path is 6.97 ns (bound
10 ns). Seed 4 of run 7 misses clk_dsp by 0.07 ns on the path from a
correlator's metric divider into the refined metric (10.07 ns, 8.31 ns of it
routing).

## Run 1: registered report path and FIFO reset handshake

The baseline's worst clk_dsp path ran from the framer's byte counter through
the 202-to-1 byte multiplexer straight into the report FIFO's block RAM. The
worst clk_tx path started at the block RAM output (4.26 ns clock to output)
and went on through the MAC's CRC logic. The framer now selects a group of
16 bytes and then one byte, each into a register, and the FIFO's read side
moves every word from the block RAM output register into a fabric register
before the MAC sees it.

The FIFO used each side's reset asynchronously in the other clock's logic.
Each side now uses its own synchronous reset, and a reset of either side runs
a four-phase request and acknowledge through two flops each way, as the
dual-clock FIFO section of the specification describes. Every unit was moved
to synchronous use of its domain reset at the same time, which removed the
SYNCASYNCNET waivers of the MAC and the zero-crossing unit.

That exposed the reset net. With every clk_dsp flop clearing synchronously,
`rst_dsp` was one flop driving a net across the die, and the framer's stall
reached through `evt_ready` into the arbiter's state machine:

```
Info:    routing  8.38  8.77 Net rst_dsp (22,27) -> (67,13)
Info:      logic  0.18  8.95 Source core.report_fifo.wr_clear_LUT4_Z.F
Info:    routing  1.69 10.65 Net core.report_fifo.wr_clear (67,13) -> (100,11)
Info:      logic  0.18 10.82 Source core.framer.advance_LUT4_Z.F
Info:      setup  0.00 17.51 Source core.arbiter.wait_count_TRELLIS_FF_Q_2.CE
```

## Run 2: reset copies, framer queue and fan-out to the correlators

`plc_core` now registers one copy of `rst_dsp` per unit and one of `rst_tx`.
A first attempt wrote the 27 copies as one vector in one always block, and
synthesis merged them into a single flop, so that run was stopped before
placement and each copy got its own always block. The framer no longer
stalls. A byte is issued only while fewer than four are issued and not yet
taken, and the bytes wait in a queue of four, so `evt_ready` and the
multiplexer stages depend on registers only.

Synthesis had also merged the four correlators' identical input registers
into one flop per bit, which drove all 88 correlator multipliers. The
weighted stream now reaches the correlators through the two registered
levels of the plan, marked to be kept, which adds 2 cycles before `det_done`.

The worst paths were then the correlator's running maximum (a 37-bit compare
in front of the enables of about 94 flops), the scheduler's `accept` (a tick
decode that enabled the window bounds of all twelve channels) and, in clk_tx,
the read side's clear reaching the FIFO's pointer logic.

## Run 3: compare ahead, late accept, registered FIFO stop

The peak search compares each lag a cycle early, against both the current
maximum and the lag that may replace it, and picks the result with a
registered flag. The scheduler takes the window bounds one cycle after the
accepting tick from copies of the half-window state, and the window
streaming reads them no earlier than six cycles later. The FIFO's read
pointer logic takes its clear through a register. None of the three changes a
unit's latency. clk_tx has passed on every seed routed since.

The worst clk_dsp paths were now multiplier routes. The placer had spread
each correlator's multipliers along whole rows:

```
Info:    routing  4.51  4.90 Net core.mode[2].correlator.product.y_re2[0] (49,57) -> (105,58)
Info:      logic  3.07  7.97 Source core.mode[2].correlator.product.p_re2_MULT18X18D_B9_1.P35
Info:    routing  4.17 12.14 Net core.mode[2].correlator.product.p_re2_MULT18X18D_B9_1_P9[35] (105,58) -> (63,59)
```

## Run 4: multiplier floorplan

The static placer of nextpnr 0.11 takes cells fixed to bels, but its global
step does not look at region constraints. `flow/floorplan.py`, run with
`--pre-place`, therefore fixes every multiplier in its unit's stretch of a
row (floorplan section of the specification). The wire length after
placement fell from about 360,000 to 255,000, and each correlator took one
quarter of the middle and lower die. The worst path moved to the aligner,
where `issue`, a 24-bit compare of the flywheel phase, enabled every tick
output register.

## Run 5: aligner issue from a flop

The aligner now loads `issue` into a flop from the same test made on the
flywheel's next state. An equivalence check against the old expression ran in
four aligner benches without a mismatch, and reported one on a copy with a
term left out. On seed 2 the worst path was the arbiter's decode of
`CHANNEL_LOAD` and the channel index, which enabled and cleared the twelve
channel fields of the record (1,056 flops). On seed 1, router2 still had 5
to 22 overused wires after 339 iterations, so the run was stopped and the
seed not judged.

## Run 6: arbiter channel fields

Each channel field of the record is now written in the cycle after its
channel's entry is loaded, from registered copies of the sum, the metric and
the mask bit. The last field is written during `REFERENCE`, at least six
cycles before `evt_valid` rises. Seed 1 passes every clock with no hold
violation and every crossing within its bound:

```
Info: Max frequency for clock                     '$glbnet$clk_tx': 146.11 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                    '$glbnet$clk_dsp': 104.01 MHz (PASS at 100.00 MHz)
Info: Max delay posedge $glbnet$clk_dsp                    -> posedge $glbnet$clk_tx                    : 2.68 ns
Info: Max delay posedge $glbnet$clk_tx                     -> posedge $glbnet$clk_dsp                   : 1.43 ns
Info: Max delay <async>                                    -> posedge $glbnet$clk_dsp                   : 4.01 ns
```

Seed 2 misses clk_dsp at 95.38 MHz. Its worst path starts the fraction
divider of correlator 1 from a decode of the refinement step and reaches the
divider's 132 flops across 5 ns of routing:

```
Info:    routing  5.02  7.96 Net core.mode[1].correlator.refine.frac_divider.count_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[1] (102,65) -> (120,63)
Info:      setup  0.00 10.48 Source core.mode[1].correlator.refine.frac_divider.quotient_TRELLIS_FF_Q_16.CE
```

The worst path of seed 1 now runs through the scheduler's channel select
(9.61 ns, 8.21 ns of it routing), and the worst clk_tx path of both seeds
starts at the FIFO's synchronized write pointer (6.84 and 7.08 ns).

Seeds 3 and 4 end near the same kinds of path: a divider's quotient into the
refined metric of correlator 1 (9.95 ns, 8.55 ns of it routing) and the
aligner's qualification into the capture enables (9.70 ns).

## Run 7: multiplier registers in the blocks

The multipliers' operand and product registers were then moved into the
MULT18X18D blocks (`dsp_mult18`), which took about 5,900 flops out of the
fabric, and the floorplan placed the new blocks without change. The worst
clk_dsp path of both seeds is now the scheduler's channel select into the
window multiplier's operand register (9.86 ns and 9.25 ns, about 90% of it
routing). The worst clk_tx path of both seeds runs from the transmit reset
copy into the MAC's enables (7.31 ns and 8.00 ns):

```
Info: Max frequency for clock                    '$glbnet$clk_dsp': 101.44 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source core.scheduler.channel_c_TRELLIS_FF_Q_2.Q
Info:      setup  0.04  9.86 Source core.scheduler.multiply_window.multiplier.A17
Info: 0.98 ns logic, 8.88 ns routing
```

clk_dsp closes with 0.1 to 0.8 ns of slack on seeds 1 and 2 and clk_tx with as
little as 4 ps, and almost all of every worst path is routing, so a later
change can lose either. The picture of seed 1 of run 7 is `placement.png`,
with its colour legend in `placement.txt`.

## Utilization

| Resource | Device | Baseline | Run 6 | Run 7 |
|---|---|---|---|---|
| LUT4 (TRELLIS_COMB) | 83,640 | 42,783 (51%) | 42,915 (51%) | 42,927 (51%) |
| Flip-flops | 83,640 | 38,555 (46%) | 41,120 (49%) | 35,238 (42%) |
| DP16KD | 208 | 79 (38%) | 79 (38%) | 79 (38%) |
| MULT18X18D | 156 | 111 (71%) | 111 (71%) | 111 (71%) |

The 2,565 flops added up to run 6 are the fan-out to the correlators (about 1,060), the
reset copies, the framer's queue and stages, the FIFO's handshake and fabric
read register, the scheduler's copies of the half-window state and the
arbiter's registered channel copies.

## Checks

The RTL of each change was checked before it was placed:

| Check | Result |
|---|---|
| `make lint` (Verilator `-Wall`) | clean, no SYNCASYNCNET waiver left outside the reset generator |
| Unit benches against the model's vectors (`make sim-unit`) | 19 of 19 cases bit for bit, after run 3's changes |
| Control-unit benches (`make sim-unitctl`) on the final RTL of each unit | aligner 9 of 9, arbiter 16 of 16, report path 3 of 3, FIFO 5 of 5 |
| Top-level testbench (`make sim-top`) on the RTL of run 6 | 9 of 9 scenarios, 24 of 24 planted faults caught |
| Four-state run (`make sim-top-icarus`) on the RTL of run 6 | no unknown output after reset, planted unknown reported |
| Aligner `issue` against its old expression | no mismatch in four aligner benches, mismatches on a copy with a term left out |
| Copy of the FIFO bench that allows the synchronizer latency | passes, and fails on copies with an ungated `rd_valid`, with a fetch that ignores the output stage, and with no flush |
| Crossing check of `flow/seed_summary.py` | fails on a log with a 15.26 ns pin path and on one with a 9.25 ns clk_dsp to clk_tx crossing |
| `flow/floorplan.py` | stops nextpnr when a stretch is one site short |

Not checked or not met:

- Seed 2 of run 6 misses clk_dsp by 0.48 ns (95.38 MHz), and seed 4 of run 7
  by 0.07 ns (99.30 MHz).
- The benches of the table ran on the RTL of run 6. The multiplier change of
  run 7 was placed and routed here, but the benches were not run again on it.
- The rule that a FIFO side clears its pointers only while the other side is
  known to be stopped guards against synchronizer skew, which a zero-delay
  simulation does not produce. A copy that clears on its own reset at once
  passed the same bench.
- A bench of the chain from the arbiter to the MAC was run during this work
  but never committed, so its result is withdrawn. The chain is exercised
  by the committed top-level scenarios, which compare every report frame
  at the pins with the model, including the transmit reset in mid-frame of
  domain_resets.
- The slack of clk_dsp is small on every passing seed, so a later change can
  lose it. The quickest remaining fix is to start the correlator's dividers
  from a flop rather than a decode of the refinement step.

## Final run on the committed design

After the closure runs, the status lamps were driven as the interface
specifies and the PHY reset was lengthened. The rerun of all four seeds then
missed clk_dsp on seed 1 (97.81 MHz), on two paths that the new logic had
lengthened by placement: the scheduler's 12-to-1 channel select into the
window multiplier (3.72 ns from `channel_c` alone, then 2.77 ns into the
multiplier), and the arbiter's crossing lookup from `evt_channel` through the
phase decode and the stamp memory into its state registers (10.5 to 10.9 ns
on seeds 2 and 4). The select now takes the channel from four kept copies,
each serving a group of sample bits, and the arbiter reads the stamp with the
phase registered one cycle earlier, which its four wait cycles cover. The
unit, control-unit and top-level benches pass on the change.

The four seeds of commit cf5d5ff, with `make pnr-seeds`:

| Seed | clk_dsp (MHz) | clk_tx (MHz) | Result |
|---|---|---|---|
| 1 (committed) | 100.75 | 157.55 | met |
| 2 | 95.05 | 155.84 | clk_dsp fails |
| 3 | 108.05 | 141.34 | met |
| 4 | 105.34 | 165.89 | met |

`flow/seed_summary.py` passes: seed 1 and two of the other three meet every
clock with no hold violation and every crossing within its bound. Seed 1 has
0.07 ns of slack on clk_dsp, so a small change can lose closure again. Its
utilization is 43,000 LUTs (51%), 35,267 flip-flops (42%), 79 DP16KD (37%)
and 111 MULT18X18D (71%). `placement.png` is seed 1 of this run.

## Ring and host link in the device

The SDRAM ring, the receive MAC, the register bridge with the full register
file, the three-queue transmitter and the control ports were then built, and
the whole device was placed and routed again with `make pnr-seeds`. The LUT
use rose from 51% to 60%, and clk_sdram and clk_rx carry logic for the first
time. The table gives the runs that decided a change; two runs of two seeds
between them only confirmed the direction. The fixes of each round came from
its worst paths.

| Round | Change before it | Seed 1 clk_dsp | Seed 1 clk_sdram | Seeds meeting every clock |
|---|---|---|---|---|
| 1 | ring and host link integrated | 88.16 | 102.39 | none of seeds 1 and 3 |
| 2 | pipelined bridge and transmit choice, credit pacing, registered FIFO clears | 99.45 | 111.14 | none of 4 |
| 3 | reset copies inside the ring, capture FIFO RAM placed at the bottom row, arbiter scan cycle, reader skid buffer and header shift register | 100.58 | 151.88 | none of 4 (seed 3 fails only a pin path) |
| 4 | reset copies inside the host link, framer select copies, one kept enable flop per SDRAM data pin, arbiter reference flags registered | 101.27 | 141.78 | seed 1 |

The worst paths of the rounds were, in order: the bridge's byte decode into
its destination match (11.3 ns, nine LUT levels) and a reset copy in
`plc_core` that reached the capture FIFO's write side across the die (2.9 ns
of routing before any logic); the capture FIFO's full flag through the
reader's accept into the FIFO's discard (9.0 to 10.2 ns); the framer's group
select over the arbiter's event record (11.3 ns), the receive FIFO's commit
logic behind the `rx_reset` copy (9.0 ns), the bridge behind its reset copy
(10.5 ns) and the single merged enable flop that drove all sixteen SDRAM
data buffers (7.74 ns against the 7.5 ns bound of a pin path):

```
Info:   clk-to-q  0.40  0.40 Source core.ring.controller.sdram_dq_oe_TRELLIS_FF_Q.Q
Info:    routing  6.51  7.74 Net core.ring.controller.sdram_dq_oe_LUT4_D_Z (26,83) -> (126,56)
```

Round 4 is the RTL of commit a4999ee with the committed flow:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 101.27 | 141.78 | 140.63 | 161.79 | met, no hold violation, every crossing within its bound |
| 2 | 95.20 | 121.62 | 163.21 | 149.14 | clk_dsp and clk_sdram fail |
| 3 | 101.83 | 125.93 | 163.85 | 157.28 | clk_sdram fails |
| 4 | 102.52 | 106.10 | 158.58 | 161.52 | clk_sdram fails |

Targets are 100, 133.33, 125 and 125 MHz; the ADC bit clocks reach 150 MHz
and more against 16 MHz. `flow/seed_summary.py` fails the run, because no
seed besides the committed one meets every clock. The clk_sdram misses of
seeds 3 and 4 run from the reader's `read_request` through the controller's
grant and back into the reader's enables, because the placer put the
controller at the command pins on the left (x 43 to 58) and the reader at the
capture FIFO's RAM on the right (x 82 to 93):

```
Info:   clk-to-q  0.40  0.40 Source core.ring.reader.read_request_TRELLIS_FF_Q.Q
Info:    routing  2.60  2.99 Net core.ring.read_request (82,66) -> (58,89)
Info:    routing  3.33  6.50 Net core.ring.controller.read_grant_LUT4_D_Z[1] (58,89) -> (28,93)
Info:    routing  2.75  9.43 Net core.ring.reader.read_column_TRELLIS_FF_Q_CE (28,93) -> (60,92)
```

A fifth round moved the capture FIFO's RAM to the middle of the bottom row to
bring the two together. The router then diverged on all four seeds (overuse
rising past 1,900 wires after 80 to 170 iterations) and the round was
stopped, so the flow keeps the RAM at three quarters of the row. The next
step is a registered grant in the reader, which changes its cycle count.

Crossings of seed 1 after routing, against the period of the faster clock
(pin paths against their one clock):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_dsp | clk_sdram | 5.44 | 7.5 |
| clk_dsp | clk_tx | 3.26 | 8.0 |
| clk_dsp | clk_rx | 2.35 | 8.0 |
| clk_dsp | each clk_adcN | 3.05 to 3.50 | 10.0 |
| clk_sdram | clk_dsp | 2.10 | 7.5 |
| clk_sdram | clk_tx | 1.19 | 7.5 |
| clk_tx | clk_dsp | 2.34 | 8.0 |
| clk_tx | clk_sdram | 1.38 | 7.5 |
| clk_rx | clk_dsp | 1.69 | 8.0 |
| each clk_adcN | clk_dsp | 1.70 to 1.88 | 10.0 |
| pins | clk_dsp, clk_sdram | 4.65, 2.07 | 10.0, 7.5 |
| clk_dsp, clk_sdram | pins | 6.66, 7.34 | 10.0, 7.5 |

Utilization of seed 1: 50,698 LUTs of 83,640 (60%), 44,204 flip-flops (52%),
90 DP16KD (43%), 111 MULT18X18D (71%) and 86 of 365 I/O. `placement.png` is
seed 1 of round 4, with its colour legend in `placement.txt`; the ring is
the green region at the bottom and the host link the white one beside it.

`make bit SEED=1` packs seed 1 of round 4 into a compressed bitstream of
1,321,916 bytes. Not checked: the routed netlist was not simulated.

## Closure on two seeds

The four seeds of commit bcd3e43 were routed again with `make pnr-seeds` and
gave exactly the figures of round 4 above, so the flow is repeatable. Their
reports named three causes, each removed at its source.

* clk_sdram on seeds 2 to 4: the reader's request ran through the
  controller's answer back into the reader's enables in one cycle. The reader
  now acts on a registered copy of the answer and the controller answers
  each request once (SDRAM ring and capture reader, Read requests). Out of
  context the ring's clk_sdram logic went from 163.0, 149.8 and 158.5 MHz to
  192.1, 180.5 and 186.4 MHz on seeds 1 to 3 (`runs/ooc.md`).
* clk_dsp on seeds 1, 3 and 4: the correlator's sequential divider fed the
  sign of a 41-bit subtraction straight into every remainder and quotient
  bit, and its quotient register doubled as the unit's output, so the placer
  pulled the dividend's top bit 50 columns away (5.15 ns of routing before
  the carry chain). The divider now registers the difference and keeps the
  dividend apart from the quotient it presents.
* clk_dsp on seed 2: the scheduler decoded its block end from channel 0's
  conditioner count and gated the conditioner's strobe with it into its own
  enables (10.50 ns, 9.57 ns of it routing). Every path between the
  conditioners and the scheduler now starts and ends at a flop.

```
Info:   clk-to-q  0.40  0.40 Source core.mode[2].correlator.refine.metric_divider.quotient_TRELLIS_FF_Q_66.Q
Info:    routing  5.15  5.55 Net core.mode[2].correlator.refine.metric_quotient[66] (37,83) -> (83,26)
Info:    routing  2.83  3.23 Net core.cond_count[0][8] (41,55) -> (39,50)
Info:    routing  3.74 10.50 Net core.channel[0].conditioner.cond_strobe_LUT4_C_Z (38,51) -> (44,48)
```

The controller and the capture reader were also kept in a band along the
bottom of the die (Top level, Floorplan). The first run with all of this
(run A below, the RTL of commit 8e946cd with the band) met every clock on all
four seeds with clk_dsp at 103.06 to 112.27 MHz, but failed every seed on one
pin path, clk_sdram to the SDRAM data pads, at 7.56 to 8.49 ns of 7.5 ns:

```
Info:   clk-to-q  0.40  0.40 Source core.ring.controller.sdram_dq_oe_TRELLIS_FF_Q.Q
Info:    routing  1.31  1.71 Net sdram_dq_oe[0] (21,86) -> (28,86)
Info:    routing  6.61  8.49 Net core.ring.controller.sdram_dq_oe_LUT4_D_Z (28,86) -> (126,56)
```

The sixteen data enable flops of round 4, meant to sit one by each pad, had
been merged into one by synthesis all along (the `keep` attribute was on the
register's wire, not on its cells). In the band the placer put that flop
near the command pins. The floorplan now keeps the flop and its inverter by
the data pads, half way between the highest and the lowest (run B, commit
fab266c).

| Seed | Base clk_dsp | Base clk_sdram | Run A clk_dsp | Run A clk_sdram | Run B clk_dsp | Run B clk_sdram | Run B clk_tx | Run B clk_rx | Run B result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 101.27 | 141.78 | 103.06 | 172.18 | 116.04 | 156.20 | 152.91 | 137.51 | met |
| 2 | 95.20 | 121.62 | 112.27 | 165.51 | 95.90 | 134.37 | 159.52 | 139.92 | clk_dsp fails |
| 3 | 101.83 | 125.93 | 106.51 | 156.54 | 93.13 | 150.20 | 140.85 | 149.08 | clk_dsp fails |
| 4 | 102.52 | 106.10 | 103.40 | 160.64 | 108.42 | 151.61 | 144.84 | 161.03 | met |

Targets are 100, 133.33, 125 and 125 MHz, and the ADC bit clocks reach 100
MHz or more against 16 MHz on every seed. Run B has no hold violation on
any seed. `flow/seed_summary.py` passes run B: the committed seed 1 and
seed 4 meet every clock and every crossing bound. clk_dsp is met on two of
four seeds in run B against four in run A, which differ only in the data
enable's place, so the clk_dsp margin still moves by about 15% between
placements. Seeds 2 and 3 fail on one path, the framer's group select over
the arbiter's event record into the framer's byte register (10.43 and 10.74
ns, 9.0 ns of it routing), which the report path registers but reaches
across the bottom of the die:

```
Info:   clk-to-q  0.40  0.40 Source core.framer.group_select[1]_TRELLIS_FF_Q.Q
Info:    routing  4.66  5.05 Net core.framer.group_select[1][0] (103,87) -> (102,84)
Info:      setup  0.00 10.74 Source core.framer.group_data_TRELLIS_FF_Q_89.DI
```

The next step is a registered copy of the event record inside the framer,
taken when the framer accepts the record, so that the select reaches only
local flops. It was not made before the release run.

Crossings of run B, seed 1 (seed 4 in the last column), against the period of
the faster clock, and pin paths against their one clock:

| From | To | Delay (ns) | Seed 4 (ns) | Bound (ns) |
|---|---|---|---|---|
| clk_dsp | clk_sdram | 5.93 | 5.44 | 7.5 |
| clk_dsp | clk_tx | 2.50 | 2.78 | 8.0 |
| clk_dsp | clk_rx | 2.28 | 2.55 | 8.0 |
| clk_dsp | each clk_adcN | 2.21 to 3.28 | 2.38 to 3.48 | 10.0 |
| clk_sdram | clk_dsp | 2.72 | 2.46 | 7.5 |
| clk_sdram | clk_tx | 1.36 | 1.80 | 7.5 |
| clk_tx | clk_dsp | 1.34 | 1.52 | 8.0 |
| clk_tx | clk_sdram | 1.26 | 2.25 | 7.5 |
| clk_rx | clk_dsp | 1.39 | 1.61 | 8.0 |
| each clk_adcN | clk_dsp | 1.58 to 1.62 | 1.42 to 1.92 | 10.0 |
| pins | clk_dsp, clk_sdram | 5.12, 2.35 | 5.43, 1.98 | 10.0, 7.5 |
| clk_dsp, clk_sdram | pins | 6.85, 7.09 | 7.04, 7.27 | 10.0, 7.5 |

Utilization of run B, seed 1: 50,357 LUTs of 83,640 (60%), 44,722
flip-flops (53%), 90 DP16KD (43%), 111 MULT18X18D (71%) and 86 of 365 I/O.
`placement.png` is seed 1 of run B, with its legend in `placement.txt`. The
ring (green) now fills the bottom band.

## Framer record copy and SDRAM I/O registers

Release 1.0 left two paths that placement could lose. Seeds 2 and 3 missed
clk_dsp on the framer's group select over the arbiter's event record, and
the SDRAM data enable, one merged fabric flop, reached the data pads in 7.09
ns of 7.5 on seed 1. Both were removed at their source, and seed 2 was
routed again after each step with the committed flow. The first run is on
commit 7678e51, the later ones on 0554738, which adds the impulse blanker.

A first framer kept a copy of the record and both MAC addresses, loaded
between frames, under the same 13-to-1 group multiplexer. On seed 2 clk_dsp
fell to 93.03 MHz on the same kind of path, because the 1,415 copy flops
spread the multiplexer over 40 columns:

```
Info:   clk-to-q  0.40  0.40 Source core.framer.group_select[3]_TRELLIS_FF_Q.Q
Info:    routing  6.74  7.14 Net core.framer.group_select[3][0] (56,84) -> (19,84)
Info:      setup  0.00 10.75 Source core.framer.group_data_TRELLIS_FF_Q_38.DI
```

The framer now loads the whole frame into a shift register of 202 bytes in
every cycle between frames and shifts it by a byte after each issue, so no
multiplexer remains, and the addresses of a frame are those of the cycle of
its first byte (Report path and register file, Report framer). Out of context
at 133 MHz the framer reaches 229.04, 201.73 and 208.46 MHz on seeds 1 to 3,
against 183.39, 185.12 and 181.46 MHz before, whose record came from
unconstrained ports, and 148.68, 180.70 and 148.17 MHz for the copy under the
multiplexer. It holds 1,680 flops and 1,532 LUTs against 196 and 1,407. The
1,484 flops leave the device at 46,685 (55.8%), and the 125 LUTs add to the
row of the MAC, framer and register bridge, which the out-of-context figures
already put above its estimate of 3,500 LUTs.

The SDRAM outputs went into the I/O cells in two steps. With the last
sequencer flops marked as I/O registers, which kept the pins cycle for cycle,
the sequencer's command select had to reach the command pins of bank 6 in
the same cycle, and clk_sdram failed at 113.87 and, with the refresh step and
write column decoded a cycle ahead, 121.12 MHz:

```
Info:      logic  0.18  3.97 Source sdram_ras_n_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:    routing  4.18  8.16 Net sdram_ras_n_TRELLIS_FF_Q_DI (60,88) -> (0,56)
Info:      setup  0.10  8.26 Source sdram_ras_n$tr_io$IOL.TXDATA0
```

Every output now leaves through one more flop that copies the sequencer's
flop, packed into the I/O cell of its pin by a `syn_useioff` mark in
`plc_top`, so the pins follow the sequencer by one cycle and the capture edge
moved from 4 to 5 (Pin plan, SDRAM clock bank). Synthesis shared one flop
among equal pins (the 16 tristates, the two masks), which no I/O cell can
take, so those flops are kept apart. `sdram_cs_n` is constant. The floorplan
no longer keeps the data enable by the pads, and instead stops the run when
an SDRAM output has no I/O register. It stopped on a netlist with the mark
taken off one address flop and one tristate flop:

```
RuntimeError: 38 of 38 SDRAM outputs found; sdram_a[3]$tr_io has no output register; sdram_data[6].buffer has no tristate register that powers up released
```

| Seed 2 | Release 1.0 | Copy under multiplexer | Shift register, pins cycle for cycle | Now |
|---|---|---|---|---|
| clk_dsp (MHz) | 95.90 | 93.03 | 106.19 | 101.31 |
| clk_sdram (MHz) | 134.37 | 135.35 | 113.87 | 159.69 |
| clk_tx (MHz) | 159.52 | 160.08 | 156.59 | 162.39 |
| clk_rx (MHz) | 139.92 | 157.65 | 161.73 | 165.54 |
| clk_sdram to SDRAM pins (ns) | 6.85 | none | none | none |
| SDRAM pins to clk_sdram (ns) | 2.06 | 2.08 | 1.89 | 1.66 |
| I/O logic cells | 16 | 53 | 53 | 53 |
| Flip-flops | 44,722 | 46,098 | 46,649 | 46,685 |

The last run meets every clock with no hold violation, and
`flow/seed_summary.py` passes it. Its worst clk_dsp path no longer touches
the framer. It is the arbiter's write of a detection into its queue RAM, with
5 ns of routing in one net, and leaves 0.13 ns:

```
Info: Max frequency for clock                    '$glbnet$clk_dsp': 101.31 MHz (PASS at 100.00 MHz)
Info:      logic  0.18  3.36 Source core.arbiter.queue_data_LUT4_Z_46.F
Info:    routing  5.00  8.36 Net core.arbiter.queue_data[93] (53,75) -> (52,76)
Info:      setup  0.00  9.87 Source core.arbiter.queue.0.11$DPRAM_COMB3.WD
```

The worst clk_sdram path is the reader's staging count (6.26 ns). No SDRAM
output has a pin path left, and the read data reaches its fabric capture flop
in 1.66 ns.

| Check | Result |
|---|---|
| Old and new framer side by side in a scratch bench, 400,000 cycles in each of five settings of stalls, gaps and resets | bytes, `evt_ready` and frame timing equal, and three planted faults caught |
| The same with MAC writes in three more settings | every frame carries the addresses of its first byte, while the old framer mixed two writes in 416 of 1,382 frames |
| Old and new controller side by side in a scratch bench, random requests, blocks and resets, 4 million cycles in each of six settings | pins and read port equal to the old ones a cycle later, except a read word cut by a reset of clk_sdram, which the reader drops with it, and a capture edge left at 4 caught |
| `make sim-unitctl-report` | 3 of 3 |
| `make sim-ring` | 19 of 19, with the SDRAM model's timing checks |
| `make sim-top` | 13 of 14 scenarios, 45 of 47 planted faults. `dsp_reset_traffic` fails on the crossing count of phase 0, as it does on 0554738 alone. The planted early stamp is missed with the pins cycle for cycle too. The planted late frame count is new: the read of `CAPTURE_FRAMES_SENT` at 17,386.2 µs in `capture_preamble` now meets a capture frame at the pins, so 4 and 5 are both accepted and the fault, one less, passes |
| `make lint`, `make pins-check` | clean, 86 ports on 104 balls |

Not checked: seeds 1, 3 and 4. The clk_dsp slack of seed 2 is again small.
nextpnr does not time the I/O registers to the balls, so the command budget
rests on equal output delays of the I/O cells (assumed), and the power-up
state of the tristate registers rests on the packed `TSREG.REGSET` value, not
on a board. `make synth` fails on 0554738 in its cell summary, because
`flow/cost/cost_summary.py` no longer takes `--synth`, so the runs above
called nextpnr with the options of `make pnr`. Both were settled before the
runs below: the checker's rule changes of the same round make
`dsp_reset_traffic` pass, the late frame count is now planted on the exact
last read of `capture_preamble`, and the cell summary takes `--synth` again.

## Four seeds with the blanker

The RTL with the impulse blanker and the framer and SDRAM changes above
(commit 8d84800) was placed and routed on seeds 1 to 4 with `make
pnr-seeds`. Seeds 2 and 3 met every clock, seed 1 reached 98.35 MHz and seed
4 88.14 MHz on clk_dsp. Seed 1's worst path was the aligner's reset copy
(`dsp_reset[1]`), one flop that reaches the monitors of all three ADCs on
both sides of the die, with 9.02 ns of routing into an LSR:

```
Info:   clk-to-q  0.40  0.40 Source core.aligner.adc[0].toggle_sync.rst_TRELLIS_FF_Q.Q
Info:    routing  9.02  9.41 Net core.dsp_reset[1] (52,83) -> (4,47)
Info:      setup  0.29  10.17 Source core.aligner.adc[0].quiet_TRELLIS_FF_Q_6.LSR
```

Seed 4's was the tick strobe from the aligner into the arbiter's hop decode
and on into the enables of its crossing copies (10.59 ns of routing). Each
ADC's part of the aligner now takes a reset copy of its own, with the same
one-cycle lag as every other copy, so the three leave reset with the rest
(`sim-unitctl-aligner`, 10 of 10). The tick strobe path was left as it is,
because a registered strobe would move the arbiter's copies by a cycle
against the crossing stamps. The release run of commit 0ef79e3 then met
every clock on all four seeds, with no hold violation and every crossing
within its bound (`flow/seed_summary.py`). Figures in MHz after routing:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 109.69 | 169.78 | 166.39 | 151.68 | met |
| 2 | 107.89 | 145.26 | 160.69 | 163.88 | met |
| 3 | 111.43 | 158.45 | 158.10 | 168.01 | met |
| 4 | 109.00 | 144.59 | 136.18 | 171.09 | met |
| release 1.0, seed 1 | 116.04 | 156.20 | 152.91 | 137.51 | met |
| release 1.0, seeds 2 to 4 | 95.90, 93.13, 108.42 | | | | seeds 2 and 3 failed |

Routed crossing delays in ns, seeds 1 to 4, against the bound of the faster
clock's period:

| From | To | Seeds 1 to 4 | Bound |
|---|---|---|---|
| clk_dsp | clk_sdram | 4.44, 4.44, 4.68, 4.12 | 7.5 |
| clk_dsp | clk_tx | 3.39, 4.09, 2.76, 2.69 | 8.0 |
| clk_dsp | clk_rx | 3.52, 3.12, 3.64, 2.52 | 8.0 |
| clk_sdram | clk_dsp | 2.50, 2.31, 2.14, 2.05 | 7.5 |
| clk_sdram | clk_tx | 1.40, 1.61, 1.36, 1.41 | 7.5 |
| clk_tx | clk_dsp | 1.65, 1.56, 1.60, 1.65 | 8.0 |
| clk_tx | clk_sdram | 1.36, 1.46, 2.15, 1.54 | 7.5 |
| clk_rx | clk_dsp | 2.33, 1.47, 1.31, 1.40 | 8.0 |
| each clk_adcN | clk_dsp | 1.44 to 1.89 | 10.0 |
| clk_dsp | each clk_adcN (reset synchronizers) | 2.24 to 3.66 | 10.0 |
| pins | clk_dsp, clk_sdram | 4.62 to 5.28, 1.79 to 2.48 | 10.0, 7.5 |
| clk_dsp | pins | 6.59, 7.09, 6.90, 7.29 | 10.0 |

No clk_sdram output has a fabric path to its pin any more, since every SDRAM
output and tristate leaves from its I/O register (53 IOLOGIC cells). The
read data reaches its capture flop in 1.79 to 2.48 ns.

Utilization of seed 1 before packing: 46,785 LUT4 of 83,640 (55%, 50,357 in
release 1.0), 46,741 flip-flops (55%, 44,722), 92 DP16KD (44%, 90), 111
MULT18X18D (71%) and 86 of 365 I/O. The framer's shift register replaced the
202-byte multiplexer, which is why the LUTs fell while the flip-flops rose.
`placement.png` is seed 1 of this run, with its legend in `placement.txt`.


## Release 1.1 on the aligner and ring changes

The aligner's and the ring's changes for the out-of-context targets (Out-of-
context timing of the units, The aligner's compares and the ring's enables)
were placed and routed on seeds 1 to 4 by the release run of commit 27b693f
(`make pnr-seeds` from a fresh clone, `runs/release.md`). Every seed meets
every clock, with no hold violation and every crossing within its bound
(`flow/seed_summary.py`). Figures in MHz after routing:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 103.81 | 167.06 | 148.57 | 168.72 | met |
| 2 | 110.00 | 181.16 | 164.10 | 165.86 | met |
| 3 | 114.04 | 163.16 | 159.13 | 178.06 | met |
| 4 | 112.08 | 141.88 | 147.23 | 164.15 | met |
| 0ef79e3, seeds 1 to 4 | 109.69, 107.89, 111.43, 109.00 | 169.78, 145.26, 158.45, 144.59 | 166.39, 160.69, 158.10, 136.18 | 151.68, 163.88, 168.01, 171.09 | met |

The ADC bit clocks reach 133.4 MHz or more against 16 MHz on every seed.
No changed unit holds the worst clk_dsp path of any seed. Seed 1 ends in
the scheduler, from its grid slot through the next-hop decode into
`rd_addr` with 7.78 ns of routing, seed 2 in the same decode into the
blanker's snapshot clear, seed 3 in a correlator's metric divider and seed
4 in the noise estimator's reference select:

```
Info:   clk-to-q  0.40  0.40 Source core.scheduler.slot_TRELLIS_FF_Q_4.Q
Info:    routing  2.55  2.95 Net core.scheduler.slot[5] (64,45) -> (70,45)
Info:    routing  1.68  7.30 Net core.scheduler.next_hop (63,57) -> (59,53)
Info:      setup  0.00  9.63 Source core.scheduler.rd_addr_TRELLIS_FF_Q.DI
Info: 1.85 ns logic, 7.78 ns routing
```

Seed 1's clk_dsp margin fell from 9.7% to 3.8% with changes outside that
path, which is the spread of placement seen before on this design.

Routed crossing delays in ns, seeds 1 to 4, against the bound of the faster
clock's period:

| From | To | Seeds 1 to 4 | Bound |
|---|---|---|---|
| clk_dsp | clk_sdram | 4.21, 5.02, 4.40, 4.48 | 7.5 |
| clk_dsp | clk_tx | 3.15, 2.84, 2.81, 2.97 | 8.0 |
| clk_dsp | clk_rx | 3.29, 2.48, 3.45, 2.84 | 8.0 |
| clk_sdram | clk_dsp | 2.26, 2.32, 2.06, 2.16 | 7.5 |
| clk_sdram | clk_tx | 1.43, 1.38, 1.37, 1.40 | 7.5 |
| clk_tx | clk_dsp | 2.78, 2.01, 2.89, 1.83 | 8.0 |
| clk_tx | clk_sdram | 1.73, 1.57, 1.65, 1.57 | 7.5 |
| clk_rx | clk_dsp | 3.05, 1.40, 1.96, 1.40 | 8.0 |
| each clk_adcN | clk_dsp | 1.41 to 2.09 | 10.0 |
| clk_dsp | each clk_adcN (reset synchronizers) | 2.32 to 3.66 | 10.0 |
| pins | clk_dsp, clk_sdram | 4.69 to 5.23, 1.80 to 2.45 | 10.0, 7.5 |
| clk_dsp | pins | 6.89, 7.19, 7.06, 6.71 | 10.0 |

Utilization of seed 1 before packing: 46,822 LUT4 of 83,640 (55%, 46,785 on
0ef79e3), 46,726 flip-flops (55%), 93 DP16KD (44%, one more for the sliced
capture memory), 111 MULT18X18D (71%) and 86 of 365 I/O. `placement.png` is
now seed 1 of this run, with its legend in `placement.txt`.

## Release 1.2, round one

Commit 5f03de2 carries the registered next-hop decode and the registered tick
set, with the correlator divider's enable copies and the arbiter's mode
constants in flops, but neither the SDRAM input registers nor the MAC
shadows. Its four seeds (`make pnr-seeds` on an export of the commit, beside
other work on the machine) meet every clock with no hold violation and every
crossing within its bound:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 107.57 | 157.13 | 149.75 | 167.31 | met |
| 2 | 110.50 | 167.42 | 165.48 | 167.11 | met |
| 3 | 115.50 | 182.35 | 157.58 | 150.38 | met |
| 4 | 115.51 | 175.53 | 162.52 | 168.78 | met |
| 27b693f (release 1.1) | 103.81, 110.00, 114.04, 112.08 | 167.06, 181.16, 163.16, 141.88 | 148.57, 164.10, 159.13, 147.23 | 168.72, 165.86, 178.06, 164.15 | met |

The scheduler's next-hop decode is no seed's worst path. Seeds 2 to 4 reach
the aim of 110 MHz and seed 1 misses it by 2.4 MHz. Seed 1 now ends on
the reset copy of one correlator, which reached the butterfly's next position
(`rst ? 0 : position - DELAY`) and through it the inverse transform's table
address:

```
Info:   clk-to-q  0.40  0.40 Source core.mode[0].correlator.inverse.butterfly_0.feedback_delay.genblk1.registers.unused_rst_TRELLIS_FF_Q.Q
Info:    routing  4.66  5.05 Net core.dsp_reset[18] (55,60) -> (20,33)
Info:      setup  0.00  9.30 Source core.mode[0].correlator.inverse.twiddle_1.rom_address_TRELLIS_FF_Q_4.DI
Info: 1.62 ns logic, 7.68 ns routing
```

Seed 2 ends on `ZC_GLITCH` from the register file through the stamp
correction into the arbiter's 56-bit time adder (6.78 ns of routing), seed 3
on the framer's reset through `evt_ready` into the arbiter's scan enables,
and seed 4 on the noise estimator's reference select, as in release 1.1.

Two causes were removed for the next round (d023785). The butterfly's reset
now clears only `out_position`, so the reset copy no longer enters the table
address, and the table word read in reset meets no valid sample. The
settings' part of the stamp correction (`ZC_ADC_LATENCY - ZC_GLITCH - 3`) is
kept in a flop, so only the stamp's own cycles are added in the path. The
transform, correlator and arbiter benches pass unchanged. Seeds 3 and 4 have
more than 15% of margin, so their paths were left as they are.

## Release 1.2, round two

Commit 70bf4fe adds the round-one fixes, the half-step blanker mean and the
MAC shadows, still without the SDRAM input registers. Three seeds meet every
clock. Seed 3 misses clk_dsp:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 110.01 | 174.55 | 135.92 | 156.35 | met |
| 2 | 111.78 | 172.35 | 165.43 | 140.88 | met |
| 3 | 99.44 | 173.82 | 157.98 | 174.83 | clk_dsp missed |
| 4 | 115.19 | 170.62 | 165.15 | 146.05 | met |

Seed 1 reaches the aim of 110 MHz with 0.01 MHz to spare. Seeds 1 and 2 now
end on the register bridge's receive state through `rx_ready` into the read
side of the host link's command FIFO, which the placer put 70 columns away
(7.51 ns of routing). Seed 4 ends on the arbiter's slot index into the
write address of its slot memory (8.22 ns of routing in one net). Seed 3
fails on the correlator divider:

```
Info:   clk-to-q  0.40  0.40 Source core.mode[2].correlator.refine.metric_divider.update_quotient_TRELLIS_FF_Q.Q
Info:    routing  5.19  5.59 Net core.mode[2].correlator.refine.metric_divider.update (73,31) -> (34,68)
Info:    routing  3.99  9.76 Net core.mode[2].correlator.refine.metric_divider.count_LUT4_D_Z[1] (34,68) -> (72,29)
Info:      setup  0.00  10.06 Source core.mode[2].correlator.refine.metric_divider.subtract_TRELLIS_FF_Q.DI
Info: 0.75 ns logic, 9.30 ns routing
```

The three copies of `update` given to the divider in e1d1a7b had been merged
back into one flop by synthesis, because the keep attribute on a register's
declaration marks the wire and not the flop. That one flop sat beside the
quotient's reader, so the divider's own count and subtract steps crossed the
die twice. In 50fcf8c each copy is written by its own always block carrying
the attribute, and the divider alone keeps 222 flops instead of 219. The
bridge's ready is a combinational handshake into the FIFO's read side and
was left as it is, with seed 1 at the aim.

## Release 1.2, round three

Commit 50fcf8c adds the SDRAM input registers, the divider's copies kept
apart and the BLANK_T_MIN range. Every seed meets every clock with no hold
violation and every crossing within its bound, and every seed reaches the
aim of 110 MHz on clk_dsp:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 113.10 | 167.06 | 159.90 | 170.04 | met |
| 2 | 112.16 | 158.73 | 169.41 | 156.49 | met |
| 3 | 120.32 | 154.66 | 149.19 | 154.04 | met |
| 4 | 120.93 | 166.09 | 167.48 | 183.02 | met |

Seed 1 ends in the arbiter, from `repeat_index` through the slot record's
write data (3.97 ns of routing in the first net), seed 2 in the ring
writer's tick decode into the enables of its divider, seed 3 on the
transform's reset copy into the set-reset of the butterflies' position flops
(7.63 ns of routing in one net, which the position's reset in d023785 made
a plain reset net) and seed 4 in an inverse-transform butterfly's adder. No
path repeats between seeds.

The SDRAM pins of every seed carry all their registers in the I/O cells
(`flow/sdram_io_report.py`), and the routed path from each data input
register into the controller's capture flop is 1.34 to 2.59 ns against the
7.5 ns period. The pads now reach only the input registers, so nextpnr no
longer lists a path from the pins into clk_sdram:

| Seed | Outputs in I/O registers | Tied | Inputs in I/O registers | Input register to fabric, ns | Bound, ns |
|---|---|---|---|---|---|
| 1 | 37 | 1 | 16 | 1.34 to 2.33 | 7.50 |
| 2 | 37 | 1 | 16 | 1.48 to 2.50 | 7.50 |
| 3 | 37 | 1 | 16 | 1.34 to 2.55 | 7.50 |
| 4 | 37 | 1 | 16 | 1.48 to 2.59 | 7.50 |

The capture reader's two fixes for the ring's out-of-context targets
(f810db8) came after this round, so the release run is the round on the
final design.

## Release 1.2

The release run of commit e1bb1ea (`make release` from a fresh clone,
`runs/release.md`) placed and routed the final design, which differs from
round three only in the capture reader. Every seed meets every clock with no
hold violation and every crossing within its bound:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 107.68 | 154.94 | 165.18 | 153.49 | met |
| 2 | 116.43 | 164.99 | 161.60 | 164.10 | met |
| 3 | 109.84 | 168.61 | 153.56 | 169.61 | met |
| 4 | 114.03 | 159.36 | 161.60 | 152.93 | met |

The aim of 110 MHz on clk_dsp is met by seeds 2 and 4 and missed by the
committed seed (107.68 MHz, 7.7% of margin against 3.8% in release 1.1) and
by seed 3 (109.84 MHz). After three rounds the best figures of the four
seeds are 113.10, 116.43, 120.32 and 120.93 MHz (round three for seeds 1, 3
and 4). The committed seed now ends on one correlator's reset copy, routed
across the die into the divider's update copy:

```
Info:   clk-to-q  0.40  0.40 Source core.mode[2].correlator.inverse.butterfly_0.feedback_delay.genblk1.registers.unused_rst_TRELLIS_FF_Q.Q
Info:    routing  6.90  7.30 Net core.dsp_reset[20] (71,48) -> (16,31)
Info:      setup  0.00  9.29 Source core.mode[2].correlator.refine.frac_divider.update_quotient_TRELLIS_FF_Q.M
Info: 0.57 ns logic, 8.71 ns routing
```

Each correlator has one reset copy for some 6,500 LUTs spread around its
stretch of a multiplier row, and the placer can put the copy at one end of
it. Seed 2 ends on the noise estimator's channel into the bank memories'
write enables, seed 3 on the arbiter's slot index into the enables of
`best_slot`, and seed 4 on the noise estimator's reference select, the same
path as seed 4 of release 1.1. Almost all of every path is routing. No further
round was run, so these paths are left as they are.

Routed crossing delays in ns, seeds 1 to 4, against the bound of the faster
clock's period:

| From | To | Seeds 1 to 4 | Bound |
|---|---|---|---|
| clk_dsp | clk_sdram | 5.18, 4.02, 4.48, 4.71 | 7.5 |
| clk_dsp | clk_tx | 2.99, 3.17, 3.55, 2.83 | 8.0 |
| clk_dsp | clk_rx | 3.21, 2.95, 3.97, 3.75 | 8.0 |
| clk_sdram | clk_dsp | 2.90, 2.41, 2.68, 2.87 | 7.5 |
| clk_sdram | clk_tx | 1.57, 1.36, 1.41, 1.48 | 7.5 |
| clk_tx | clk_dsp | 2.97, 1.43, 2.62, 2.24 | 8.0 |
| clk_tx | clk_sdram | 1.74, 1.39, 1.77, 1.82 | 7.5 |
| clk_rx | clk_dsp | 1.42, 1.47, 1.98, 1.57 | 8.0 |
| each clk_adcN | clk_dsp | 1.57 to 2.39 | 10.0 |
| clk_dsp | each clk_adcN (reset synchronizers) | 2.06 to 3.88 | 10.0 |
| pins | clk_dsp | 5.13, 5.29, 5.45, 5.64 | 10.0 |
| clk_dsp | pins | 7.67, 7.99, 8.17, 7.31 | 10.0 |

The SDRAM pins carry every register in their I/O cells on every seed, and
the routed path from each data input register into the controller's
capture flop stays well inside the clk_sdram period:

| Seed | Outputs in I/O registers | Tied | Inputs in I/O registers | Input register to fabric, ns | Bound, ns |
|---|---|---|---|---|---|
| 1 | 37 | 1 | 16 | 1.35 to 2.36 | 7.50 |
| 2 | 37 | 1 | 16 | 1.34 to 2.58 | 7.50 |
| 3 | 37 | 1 | 16 | 1.48 to 2.22 | 7.50 |
| 4 | 37 | 1 | 16 | 1.35 to 2.56 | 7.50 |

nextpnr does not time a ball against its I/O register, so the pin plan's
read budget, which now ends at the input register, carries that part.

Utilization of seed 1 before packing: 46,744 LUT4 of 83,640 (55%), 47,023
flip-flops (56%), 93 DP16KD (44%), 111 MULT18X18D (71%) and 86 of 365 I/O.
`placement.png` is now seed 1 of this run, with its legend in
`placement.txt`.

## Release 1.3, first run

The release run of commit f353c11 (window settings with the header, reset
copies set asynchronously, the blanker's `busy_half` cleared by the reset)
met every clock with no hold violation and every crossing within its bound
on all four seeds, and reached 110 MHz on clk_dsp on seeds 1, 2 and 4:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 115.50 | 139.12 | 165.81 | 170.01 | met |
| 2 | 120.51 | 148.24 | 152.28 | 171.73 | met |
| 3 | 102.11 | 167.45 | 161.00 | 158.05 | met |
| 4 | 118.46 | 151.61 | 146.09 | 163.85 | met |

Its out-of-context step failed on host_receive's clk_rx (Out-of-context
timing of the units, Release 1.3), and commit 748e41d changed the
received-commands FIFO, so this layout was not kept.

## Release 1.3, second run

Commit 748e41d sets only the FIFO's write-side request asynchronously, 7
LUTs fewer in host_receive. Its release run missed clk_dsp on the committed
seed and on seed 4, with no hold violation:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 96.30 | 145.37 | 173.70 | 154.32 | clk_dsp missed |
| 2 | 105.30 | 162.47 | 163.16 | 164.23 | met |
| 3 | 109.51 | 160.72 | 163.56 | 176.96 | met |
| 4 | 79.54 | 177.49 | 149.70 | 163.67 | clk_dsp missed |

Neither path is in a unit that the commit changed. Both are single flops
that fan out to about a thousand flops in the bottom left corner of the die,
where the arbiter and the framer sit, and almost all of each path is
routing. Seed 1 ends on the arbiter's `channel_kept`, which selected between
a channel's time and metric and zero in all twelve channel fields of the
record (1,056 flops):

```
clk-to-q  0.40  0.40 Source core.arbiter.channel_kept_TRELLIS_FF_Q.Q
routing  4.31  4.70 Net core.arbiter.channel_kept (27,90) -> (14,83)
routing  1.70  6.58 Net core.arbiter.channel_kept_LUT4_D_Z_LUT4_Z_44_D[2] (14,83) -> (7,84)
routing  3.63  10.38 Net core.arbiter.channel_kept_LUT4_D_Z[50] (7,84) -> (5,90)
setup  0.00  10.38 Source core.arbiter.evt_times_TRELLIS_FF_Q_61.M
0.75 ns logic, 9.63 ns routing
```

Seed 4 ends on one of the framer's four shift enables, each of which loads
or shifts a quarter of the 1,616-flop frame register:

```
clk-to-q  0.40  0.40 Source core.framer.shift_enable_TRELLIS_FF_Q_1.Q
routing  9.48  9.87 Net core.framer.shift_enable[2] (28,87) -> (11,81)
routing  2.23  12.29 Net core.framer.frame_shift_TRELLIS_FF_Q_19_LSR (11,81) -> (2,68)
setup  0.29  12.57 Source core.framer.frame_shift_TRELLIS_FF_Q_449.LSR
0.86 ns logic, 11.71 ns routing
```

## Release 1.3, third try

A working tree on 748e41d then zeroed the arbiter's channel time and metric
as they are registered (`wrap_time` keeps 0), so that the select reaches 88
flops and `channel_kept` is gone, and gave the framer eight load and shift
enables instead of four. `make pnr-seeds` on an export of that tree met
every clock with hold and every crossing bound on all four seeds:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 119.62 | 158.05 | 155.40 | 187.02 | met |
| 2 | 106.34 | 153.94 | 163.99 | 167.20 | met |
| 3 | 106.68 | 156.37 | 164.02 | 166.03 | met |
| 4 | 102.11 | 159.85 | 173.64 | 170.97 | met |

Out of context the arbiter then reached only 130.9 MHz on seed 1 (134.3
and 140.9 on seeds 2 and 3, against 148.2, 144.8 and 140.3 in release 1.2),
from one channel's `channel_load` into the enables of its 88 record flops
(7.24 ns of routing). The tree would also have met the 10% aim on the
committed seed alone. It was not committed, and commit e8c9a3e returned to
the RTL of f353c11, whose layout is the release's.

## Release 1.3

Release 1.3 is commit e8c9a3e, whose RTL, constraints and flow settings
equal those of f353c11, so its release run (`runs/release.md`) gave the
layout of the first run above, figure for figure. Every seed meets every
clock with no hold violation and every crossing within its bound, and the
aim of 110 MHz on clk_dsp is met by the committed seed (15.5% of margin)
and by seeds 2 and 4:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 115.50 | 139.12 | 165.81 | 170.01 | met |
| 2 | 120.51 | 148.24 | 152.28 | 171.73 | met |
| 3 | 102.11 | 167.45 | 161.00 | 158.05 | met |
| 4 | 118.46 | 151.61 | 146.09 | 163.85 | met |
| e1bb1ea (release 1.2) | 107.68, 116.43, 109.84, 114.03 | 154.94, 164.99, 168.61, 159.36 | 165.18, 161.60, 153.56, 161.60 | 153.49, 164.10, 169.61, 152.93 | met |

Seed 3 meets 100 MHz with 2.1% and ends on the blanker's reset copy, routed
across the die into the scheduler's next hop start and from there into the
buffer read address:

```
clk-to-q  0.40  0.40 Source core.scheduler.blanking.blanker.rst_TRELLIS_FF_Q.Q
routing  5.70  6.09 Net core.dsp_reset[14] (89,52) -> (54,62)
routing  2.72  8.99 Net core.scheduler.hop_start_next[9] (54,62) -> (81,44)
setup  0.00  9.79 Source core.scheduler.rd_addr_TRELLIS_FF_Q_5.DI
1.26 ns logic, 8.53 ns routing
```

Seed 1 ends on the ring writer's reset copy into the set-reset of its
divider (7.62 ns of routing in two nets), seed 2 on the arbiter's channel
metric through its compare chain into the channel record (7.18 ns of
routing), and seed 4 on the scheduler's channel select into the set-reset
of its sample register. Two of the four worst paths start at a reset copy.
A copy that is set asynchronously still releases at an edge and is timed
like any data path, and the placer put these two at one end of their users.

Routed crossing delays in ns, seeds 1 to 4, against the bound of the faster
clock's period:

| From | To | Seeds 1 to 4 | Bound |
|---|---|---|---|
| clk_dsp | clk_sdram | 4.74, 5.49, 4.46, 5.07 | 7.5 |
| clk_dsp | clk_tx | 2.94, 2.96, 2.77, 3.66 | 8.0 |
| clk_dsp | clk_rx | 3.04, 3.07, 4.25, 3.28 | 8.0 |
| clk_sdram | clk_dsp | 1.84, 1.85, 1.79, 2.56 | 7.5 |
| clk_sdram | clk_tx | 1.55, 1.55, 1.37, 1.61 | 7.5 |
| clk_tx | clk_dsp | 2.13, 1.58, 1.61, 1.95 | 8.0 |
| clk_tx | clk_sdram | 1.73, 1.37, 1.68, 1.84 | 7.5 |
| clk_rx | clk_dsp | 2.27, 2.17, 1.57, 1.59 | 8.0 |
| each clk_adcN | clk_dsp | 1.37 to 2.31 | 10.0 |
| clk_dsp | each clk_adcN (reset synchronizers) | 2.01 to 4.09 | 10.0 |
| pins | clk_dsp | 5.27, 5.18, 5.60, 5.23 | 10.0 |
| clk_dsp | pins | 7.43, 7.38, 7.26, 6.94 | 10.0 |

The SDRAM pins carry every register in their I/O cells on every seed:

| Seed | Outputs in I/O registers | Tied | Inputs in I/O registers | Input register to fabric, ns | Bound, ns |
|---|---|---|---|---|---|
| 1 | 37 | 1 | 16 | 1.34 to 2.28 | 7.50 |
| 2 | 37 | 1 | 16 | 1.38 to 2.66 | 7.50 |
| 3 | 37 | 1 | 16 | 1.48 to 2.54 | 7.50 |
| 4 | 37 | 1 | 16 | 1.35 to 2.74 | 7.50 |

Utilization of seed 1 before packing: 47,153 LUT4 of 83,640 (56%), 47,774
flip-flops (57%), 93 DP16KD (44%), 111 MULT18X18D (71%) and 86 of 365 I/O.
`placement.png` is now seed 1 of this run, with its legend in
`placement.txt`. No ECO or patch of a routed design was made in this or
any earlier release.

## Release 1.4, four rounds

Release 1.4 takes the reset term out of the received-commands FIFO's
clears, so that host_receive meets its out-of-context target again (Out-of-
context timing of the units, Release 1.4). Each change of the netlist gives
a new layout, and the first three rounds of four seeds each showed paths
that no earlier layout had limited on. Every round was `make pnr-seeds` or
the same nextpnr command with a read-only script after routing that wrote
the routed delay of every arc.

| Round | Change | clk_dsp, seeds 1 to 4 | Other clocks |
|---|---|---|---|
| A | FIFO clears from the held flops | 97.48, 110.84, 116.05, 113.37 | met |
| B | and the writer's block position and divider flag registered | 104.61, 92.14, 111.74, 108.87 | met |
| C | and the writer's channel count and dividend, eight framer enables | 96.35, 109.99, 108.53, 108.14 | met |
| D | and the reader's burst flag, three reset copies in the transform | 111.33, 110.68, 114.00, 107.43 | met |

Round A missed on the committed seed in the ring writer, whose block start
was decoded from the tick number and then reached its divider and channel
count through four more LUTs. The writer's samples sit in the middle of the
die beside the aligner and its control at the bottom, so the channel count
was 30 rows from the decision that cleared it:

```
clk-to-q  0.40  0.40 Source core.ring.writer.tick_number_TRELLIS_FF_Q.Q
routing  1.46  4.43 Net core.ring.writer.filling_LUT4_C_Z[0] (60,85) -> (64,89)
routing  1.63  8.59 Net core.ring.writer.tick_taken_LUT4_C_D_LUT4_B_Z[2] (64,86) -> (58,71)
setup  0.29  10.26 Source core.ring.writer.channel_TRELLIS_FF_Q_2.LSR
1.76 ns logic, 8.50 ns routing
```

Round B registered the block position at the strobe and kept a flag beside
the divider's step count. Seeds 1 and 2 then ended on the framer's record
loads, one flop for a quarter of the 1,616-flop frame register (7.11 ns of
routing on seed 2), and seeds 3 and 4 still on the writer, on the divider's
set-reset and on the crossing's stop into the channel count. Round C gave
the framer eight load and enable copies, cleared the writer's channel count
whenever nothing is sent and kept its dividend out of the reset. Seed 1 then
ended on the transform's one reset copy, placed beside the header queue 41
rows below the last butterflies:

```
clk-to-q  0.40  0.40 Source core.transform.rst_TRELLIS_FF_Q.Q
routing  9.70  10.09 Net core.dsp_reset[15] (82,53) -> (81,12)
setup  0.29  10.38 Source core.transform.transform.butterfly_9.second_TRELLIS_FF_Q.LSR
0.68 ns logic, 9.70 ns routing
```

and seeds 2 to 4 on the register bridge's ready into the received-commands
FIFO's fetch, 9.1 to 9.3 ns. Round D gave the header queue and each half of
the transform pipeline a copy of their own and moved the capture reader's
burst count test into a flag (its out-of-context seed 2 had dropped to 162.0
MHz on clk_sdram in the request enable). Every seed then met every clock,
and seeds 1, 2 and 3 reached 110 MHz on clk_dsp. All four worst paths of
round D are in the noise estimator, for example on seed 4 a single net
across the die from the slot sequencer into the current bin's start:

```
clk-to-q  0.40  0.40 Source core.noise.lead_count_TRELLIS_FF_Q_3.Q
routing  6.03  9.31 Net core.noise.cur_load (67,11) -> (49,60)
setup  0.00  9.31 Source core.noise.cur_start_TRELLIS_FF_Q_9.CE
0.94 ns logic, 8.37 ns routing
```

A spare register behind the received-commands FIFO's output, which takes
the bridge's ready out of the fetch, passed the 37 host cases but was left
out, because round D no longer limits on that path.

The FIFO's clears, the writer's changes and the framer's eight copies were
compared with the RTL before them in miters under SymbiYosys, by hand and
not kept in the tree. The framer and the FIFO (two clocks, ADDR_WIDTH 3)
proved equal in every flop by k-induction with smtbmc and z3. The writer,
with a reset at the start and strobes at least 14 cycles apart, proved
equal at every port by abc pdr, with `data` compared only while `write` is
high. With `write` low the new `data` differs, because the old channel
count rested at 12, beyond the twelve held samples. A planted difference in
each was caught. The reader's burst flag and the transform's reset copies
were not compared formally; the ring bench asserts the flag, and the
transform's unit cases pass.

## Release 1.4

Release 1.4 is commit b2f92a8, the RTL of round D. Its release run
(`runs/release.md`) gave the layout of round D figure for figure. Every seed
meets every clock with no hold violation and every crossing within its
bound, and the aim of 110 MHz on clk_dsp is met by the committed seed
(11.3% of margin) and by seeds 2 and 3:

| Seed | clk_dsp | clk_sdram | clk_tx | clk_rx | Result |
|---|---|---|---|---|---|
| 1 (committed) | 111.33 | 161.58 | 155.67 | 155.26 | met |
| 2 | 110.68 | 162.65 | 160.44 | 162.15 | met |
| 3 | 114.00 | 155.01 | 144.05 | 135.21 | met |
| 4 | 107.43 | 153.99 | 161.00 | 144.32 | met |
| e8c9a3e (release 1.3) | 115.50, 120.51, 102.11, 118.46 | 139.12, 148.24, 167.45, 151.61 | 165.81, 152.28, 161.00, 146.09 | 170.01, 171.73, 158.05, 163.85 | met |

The worst clk_dsp path of every seed is in the noise estimator (round D
above). Seed 1 runs from the stage-2 mode flop through the reference index
into the snapshot data, 7.69 ns of it routing:

```
clk-to-q  0.40  0.40 Source core.noise.s2_mode_TRELLIS_FF_Q.Q
routing  2.55  5.70 Net core.noise.cur_refidx_LUT4_C_Z_LUT4_D_Z[3] (73,40) -> (92,20)
routing  2.46  8.34 Net core.noise.cur_refidx_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[2] (92,20) -> (91,21)
setup  0.00  8.98 Source core.noise.s3_snap_data_TRELLIS_FF_Q_8.DI
1.29 ns logic, 7.69 ns routing
```

Routed crossing delays in ns, seeds 1 to 4, against the bound of the faster
clock's period:

| From | To | Seeds 1 to 4 | Bound |
|---|---|---|---|
| clk_dsp | clk_sdram | 4.97, 4.76, 5.00, 4.60 | 7.5 |
| clk_dsp | clk_tx | 3.18, 3.33, 2.75, 2.76 | 8.0 |
| clk_dsp | clk_rx | 2.73, 2.97, 3.38, 2.71 | 8.0 |
| clk_sdram | clk_dsp | 2.18, 1.66, 2.43, 1.63 | 7.5 |
| clk_sdram | clk_tx | 1.59, 1.35, 1.35, 1.54 | 7.5 |
| clk_tx | clk_dsp | 1.98, 1.65, 1.55, 1.85 | 8.0 |
| clk_tx | clk_sdram | 1.97, 1.46, 1.73, 1.57 | 7.5 |
| clk_rx | clk_dsp | 1.38, 2.79, 1.42, 1.44 | 8.0 |
| each clk_adcN | clk_dsp | 1.45 to 2.18 | 10.0 |
| clk_dsp | each clk_adcN (reset synchronizers) | 2.40 to 3.40 | 10.0 |
| pins | clk_dsp | 5.13, 5.22, 5.42, 5.05 | 10.0 |
| clk_dsp | pins | 7.66, 7.37, 7.68, 7.96 | 10.0 |

The SDRAM pins carry every register in their I/O cells on every seed:

| Seed | Outputs in I/O registers | Tied | Inputs in I/O registers | Input register to fabric, ns | Bound, ns |
|---|---|---|---|---|---|
| 1 | 37 | 1 | 16 | 1.35 to 2.41 | 7.50 |
| 2 | 37 | 1 | 16 | 1.34 to 2.48 | 7.50 |
| 3 | 37 | 1 | 16 | 1.35 to 2.57 | 7.50 |
| 4 | 37 | 1 | 16 | 1.48 to 2.66 | 7.50 |

Utilization of seed 1 before packing: 47,203 LUT4 of 83,640 (56%), 47,782
flip-flops (57%), 93 DP16KD (44%), 111 MULT18X18D (71%) and 86 of 365 I/O.
`placement.png` is now seed 1 of this run, with its legend in
`placement.txt`. No ECO or patch of a routed design was made in this or
any earlier release.
