# SDRAM ring, one lap at real rates

The ring writer, the SDRAM controller, the capture reader and the behavioural
SDRAM model ran together in Verilator for 0.8 s of simulated time, more than
one lap of the ring (0.699 s). Ticks came every 50 clk_dsp cycles and a new
capture of 20,000 ticks of all twelve channels was requested as soon as the
previous one had sent its last frame, so the reader ran at its cap for the
whole run. The transmitter took every frame without a stall. Every sample of
every capture frame and every word written to the SDRAM was checked against
the tick stream. A last capture then started 640 ticks after
`RING_CONT_TICK`, above the 0.0125 N + 256 = 506 ticks that the Bandwidth
section gives for N = 20,000.

    make BUILD=<build folder> ring-lap

The lap was run four times. The first two ran on uncommitted RTL while the
capture reader changed from one read burst every 45 cycles to bursts paced by
credits. The third ran on the ring RTL of commit 57d801b (credit pacing,
header shift register, skid buffer) and took 7 min 33 s of wall time beside
other jobs. The fourth, which the table's last column records, ran on the
working tree on top of commit 223d17e, in which the reader and the controller
take each other's signals through flops and the dual-clock FIFO registers its
write enable and empty flag. It took 6 min 44 s of wall time beside other
jobs.

## Results

Fourth run, working tree on top of 223d17e:

    LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
    LAP captures 78, read bursts 2340000, model violations 0
    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
    LAP command cycles 9.1%, data cycles 35.5%, 2377701 activates, 2412864 write bursts, 201084 refreshes
    LAP capture of 20000 ticks from 640 ticks after RING_CONT_TICK: complete, 20000 ticks
    PASS ring_lap
    cpu 403.20 s, wall 403.75 s, memory 54032 kB

Third run, commit 57d801b:

    LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
    LAP captures 78, read bursts 2340000, model violations 0
    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
    LAP command cycles 9.1%, data cycles 35.5%, 2377701 activates, 2412864 write bursts, 201084 refreshes
    LAP capture of 20000 ticks from 640 ticks after RING_CONT_TICK: complete, 20000 ticks
    PASS ring_lap
    cpu 383.45 s, wall 383.64 s, memory 53996 kB

| Figure | Specification | First run | Second run | 57d801b | On top of 223d17e |
|---|---|---|---|---|---|
| Blocks dropped after power-up | 0 | 0 | 0 | 0 | 0 |
| SDRAM model violations | 0 | 0 | 0 | 0 | 0 |
| Ring writes | 48.0 MB/s | 48.00 MB/s | 48.00 MB/s | 48.00 MB/s | 48.00 MB/s |
| Capture reads | 47.4 MB/s at most | 37.69 MB/s | 47.30 MB/s | 47.30 MB/s | 47.30 MB/s |
| Captures of 20,000 ticks | | 62 | 78 | 78 | 78 |
| Bus busy | under 70% | 44.5% | 50.8% | 50.8% | 50.8% |
| Capture from 640 ticks after `RING_CONT_TICK` | not overtaken | truncated after 2,416 ticks | complete | complete | complete |
| CPU time | | 467 s | 370 s | 383 s | 403 s |

The bus is counted busy in every SDRAM clock cycle in which a bank is active,
a bank is within tRP of its precharge, or a refresh is within tRFC, which is
how the Bandwidth section adds up its cycles.

## Capture read rate

Capture reads never interleave with the rows of a block. In the first run the
reader issued a burst at most every 46 cycles and could not make up the 1,560
cycles of every block write, 18% of the 8,533 cycles of a block, so a capture
ran at 37.7 MB/s. It then read one tick in 0.64 µs while the writer wrote one
every 0.5 µs, and a capture that started D ticks after `RING_CONT_TICK` of a
full ring was overtaken unless D was more than about 0.27 N. The last capture
was truncated after 2,416 ticks. Its last frame carried flag bits 0 and 1 and
every sample sent matched its tick.

In the second run the reader saves credits while a block is written and
spends them afterwards, so reads reached 47.3 MB/s, 0.2% under the cap, and
the same last capture ran to its end. The bus use rose from 44.5% to 50.8%,
close to the 51% that the Bandwidth section derives.

The fourth run gives every figure of the third. The registered grant moves
only the cycle in which the reader acts on a grant. The request still reaches
the grant in 2 cycles and the first word reaches the reader 10 cycles after
the grant, so back-to-back bursts stay 22 cycles apart and the pacing by
credits is unchanged.

## Release run

The release run of commit 4dd9a13 (`runs/release.md`), which holds the
registered answer and the sticky overtaken state, gave the same figures:

```
LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
LAP captures 78, read bursts 2340000, model violations 0
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
LAP capture of 20000 ticks from 640 ticks after RING_CONT_TICK: complete, 20000 ticks
cpu 349.29 s, wall 349.38 s, memory 54188 kB
```

## Not checked

The runs cover no reset, drop or transmitter stall, which the unit testbench
covers. The first captures of each run start at tick 64, because the ring
held fewer than 330,000 ticks, so the early reads repeat one range. A lap
takes 6 to 8 minutes of CPU and is therefore run outside CI.

## Release 1.1

The release run of commit 0ef79e3 (`runs/release.md`) gave the same lap:
804.4 ms simulated, 12,567 blocks written and none dropped, 78 captures,
48.00 MB/s written and 47.30 MB/s read, 50.8% of the bus busy and no
violation of the SDRAM model's timing checks, in 403 s of wall time. The SDRAM
pins now follow the sequencer by one cycle from the I/O registers, which the
model's checks see at the pins.

The second release 1.1 run, of commit 27b693f, with the capture FIFO's memory
in three block RAMs and its full flag from flops, gave the same lap figure
for figure, with no violation, in 527 s of wall time:

    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s

## Release 1.2

The release run of commit e1bb1ea captured read data in the input register
of each data pin's I/O cell, with the controller's capture edge one cycle
later, so back-to-back bursts are now 23 cycles apart instead of 22. The lap
gave the same figures, with no
violation of the SDRAM model's timing checks, in 417 s of wall time:

    LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s

The release run of commit e8c9a3e (release 1.3), with the ring's reset
copies set asynchronously, gave the same figures with no violation of the
SDRAM model's timing checks, in 490 s of wall time beside the other steps:

    LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s

The release run of commit b2f92a8 (release 1.4), with the writer's block
position, divider flag and channel count registered or resting and the
reader's burst flag, gave the same figures with no violation of the SDRAM
model's timing checks, in 406 s of wall time beside the other steps:

    LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
    LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
