# Protocol model runs

The register bridge and the SDRAM ring were model-checked with rumur
2025.02.02 before their RTL was written. The verifiers are compiled with
`gcc -O2 -mcx16`, generated with `--deadlock-detection stuck`, and run on two
threads for the models and one thread for the planted bugs, so that their
counterexamples come out the same every time.

    make model

## Bridge model cut down

The first size of the bridge model had three requests per session, three
frames in flight per direction and two host restarts. It had not finished
after 30 minutes, at 13.6 GB resident, and was stopped. Sizes were then
tried with a limit of 120 s:

| Requests | Frames in flight | Restarts | States | Time |
|---|---|---|---|---|
| 3 | 3 | 2 | did not finish | over 30 min |
| 3 | 2 | 1 | 78,142 | 0.6 s |
| 2 | 2 | 2 | 163,349 | 1.2 s |
| 2 | 3 | 1 | 1,015,638 | 12.4 s |
| 3 | 2 | 2 | 915,214 | 8.3 s |

The last row is kept, as the largest size tried with two restarts that
finishes well inside the limit. The host and bridge section of the specification says what it
leaves out.

## Session rule

The session rule was decided while the bridge model was written. Opening a
session on any number different from the bridge's own looks sufficient, but
in the model it fails: a delayed copy of request (0, 0) reaches the bridge
after the restarted host's (1, 0), reopens session 0 and is executed over the
newer write.

    Assertion failed: request of an older session executed after a newer one

The specification therefore opens a session only on a newer number, in
serial-number order, and refuses older sessions. The rejected rule is kept
as a planted bug.

## Results

    model: bridge passed,  915214 states, 6072167 rules fired in 8s.
    model: ring passed,  1090996 states, 7294570 rules fired in 10s.
    model: planted bridge_any_session caught: request of an older session executed after a newer one
    model: planted bridge_no_session caught: outstanding request answered as stale
    model: planted ring_block_check caught: capture returns data of another lap or a dropped block
    model: planted ring_full_test caught: writer overwrites an entry the controller still owns
    model: planted ring_no_gap_restart caught: capture returns memory never written

| Model or planted bug | States | Result |
|---|---|---|
| bridge | 915,214 | no error, liveness holds |
| ring | 1,090,996 | no error, liveness holds |
| bridge without the session check | 2,561 | caught, 9 steps |
| bridge opening any other session | 182 | caught, 5 steps |
| ring without the restart on a gap | 42,738 | caught, 21 steps |
| ring checking once per block | 58,350 | caught, 22 steps |
| ring writer taking a third entry | 60 | caught, 6 steps |

The target was also seen to fail when rumur is missing, when a model runs
past its time limit (limit set to 2 s), when a model reports an error (the
ring with the planted per-block check in place of the model), and when a
planted edit no longer matches its model.

## Not checked

The models do not cover the wrap of serial numbers, requests with several
operations, the tick restart of a clk_dsp reset, frame assembly and channel
masks, or any timing. No RTL of the bridge, MAC receive, ring or capture
reader exists yet, so none of the tests of the test plans has run.

## Later runs

The models were run again after the RTL of the ring and the host link was
built. The first run used the committed models on the working tree on top of
ef81a0a, the second the ring model below on the working tree on top of
968dcdd. Both used `make model`, which runs the models on two threads and the
planted bugs on one.

    model: bridge passed,  915214 states, 6072167 rules fired in 9s.
    model: ring passed,  1090996 states, 7294570 rules fired in 13s.

The old ring model left out the wrap of slot numbers. The RTL counts the slot
of a block on from the previous one and wraps it at 10,922, gives a block
that does not follow the previous one the slot of its number by division, and
wraps block numbers at 2^41, where the two rules part. The reader finds the
slot of its first block by counting back from the newest block's slot with
14-bit differences, and follows its block as a 15-bit distance above
`first`. The ring model now does the same with 3 slots, block numbers modulo
32 and reader fields of 2 and 3 bits, and its numbers start four blocks
before their wrap. It also restarts the tick count with a reset of clk_dsp,
and every row carries the serial number of its write, so that an earlier
write of the same block number is told apart. Refresh was taken out, because
with no timing it only delays the controller. The planted edits of the old
model were moved to the new lines with the same faults, and a fourth one
(`ring_slot_by_number`) maps a block to its slot by its number.

A first version with refresh, two resets of clk_sdram and a restart of the
tick count to any of the 32 numbers passed 21 million states in 300 s on
three threads and was stopped. Without refresh, the sizes were tried on one
thread, the second and third side by side and the others alone:

| Resets of clk_sdram | Restart points | Blocks | States | Time |
|---|---|---|---|---|
| 2 | 4 | 8 | 8,209,504 | 287 s |
| 1 | 7 | 8 | 7,968,857 | 252 s |
| 1 | 4 | 9 | over 10.5 million | did not finish in 300 s |
| 1 | 4 | 8 | 4,713,109 | 138 s |

The last row is kept, because the first two come too close to the limit of
300 s. The ring section of the specification says what the cut leaves out.

    model: bridge passed,  915214 states, 6072167 rules fired in 8s.
    model: ring passed,  4713109 states, 48362308 rules fired in 92s.
    model: planted bridge_any_session caught: request of an older session executed after a newer one
    model: planted bridge_no_session caught: outstanding request answered as stale
    model: planted ring_block_check caught: capture returns data of another lap or a dropped block
    model: planted ring_full_test caught: writer overwrites an entry the controller still owns
    model: planted ring_no_gap_restart caught: capture accepted beyond the ring
    model: planted ring_slot_by_number caught: capture returns memory never written

| Model or planted bug | ef81a0a, old ring model | 968dcdd, new ring model |
|---|---|---|
| bridge | 915,214 states, 9 s | 915,214 states, 8 s |
| ring | 1,090,996 states, 13 s | 4,713,109 states, 92 s |
| bridge without the session check | caught | 2,561 states, 9 steps |
| bridge opening any other session | caught | 182 states, 5 steps |
| ring without the restart on a gap | caught | 15,597 states, 16 steps |
| ring checking once per block | caught | 31,953 states, 18 steps |
| ring writer taking a third entry | caught | 153 states, 6 steps |
| ring slot from the number | not planted | 11,747 states, 15 steps |

Without the restart on a gap the ring is now caught one step earlier, when
it accepts a range beyond the blocks written, and no longer when it reads
one. In a copy of the tree the target failed as it should when a planted
edit no longer matched the model and when a planted edit changed nothing that
the model could see.

## Held capture

The ring model first passed only under one assumption, that a running
capture gets a burst before `first` has moved more than 2^14 blocks past the
burst's block. The reader's 15-bit distance above `first` wrapped after that,
and its readable flag was set again for a slot that a later lap had
overwritten. Without the assumption the model of ed23d18 failed:

    sed 's/& !(capture_running & ring_intact/\& !(false \& ring_intact/' formal/murphi/ring.m > ring_unbounded.m
    rumur --deadlock-detection stuck --threads 1 --output ring_unbounded.c ring_unbounded.m
    gcc -O2 -mcx16 -o ring_unbounded ring_unbounded.c -lpthread && ./ring_unbounded

    Assertion failed: capture returns data of another lap or a dropped block
    4619514 states, 48055964 rules fired in 95s.

In the counterexample of 55 steps a capture of block 28 is accepted at the
oldest block of a full ring, blocks 31 to 3 start without a burst of it, and
its read of slot 1 returns block 2. In the RTL the capture must be held for
16,385 block starts or more (1.05 s), which can only happen while the
transmitter sends no capture frame.

The reader now makes the overtaken state sticky. When its distance above
`first` is negative it clears `ring_intact`, a cycle later, and only a new
capture sets it again, so `read_readable` stays clear after the distance
wraps and the next burst is refused, which ends the capture truncated. The
model does the same in the step that moves `first`, and the assumption was
taken out of its block start. The old reader is kept as the planted bug
`ring_offset_wrap`, which turns the clear off. The run used `make model` on
the working tree on top of 31f51bd.

    model: bridge passed,  915214 states, 6072167 rules fired in 8s.
    model: ring passed,  4714315 states, 48365479 rules fired in 93s.
    model: planted bridge_any_session caught: request of an older session executed after a newer one
    model: planted bridge_no_session caught: outstanding request answered as stale
    model: planted ring_block_check caught: capture returns data of another lap or a dropped block
    model: planted ring_full_test caught: writer overwrites an entry the controller still owns
    model: planted ring_no_gap_restart caught: capture accepted beyond the ring
    model: planted ring_offset_wrap caught: capture returns data of another lap or a dropped block
    model: planted ring_slot_by_number caught: capture returns memory never written

| Ring model | Threads | States | Time | Result |
|---|---|---|---|---|
| reader without the clear, with the assumption (968dcdd) | 2 | 4,713,109 | 92 s | no error |
| reader without the clear, no assumption | 1 | 4,619,514 | 95 s | fails, 55 steps |
| reader with the clear, no assumption | 2 | 4,714,315 | 93 s | no error, liveness holds |
| planted `ring_offset_wrap` | 1 | 4,619,514 | 91 s | caught, 55 steps |

The whole `make model` took 215 s. The held capture in the RTL is run by the
ring testbench case `ring_held_capture_lap` (Unit testbenches of the
acquisition and reporting control units, SDRAM ring testbench).

## Not checked in the later runs

No testbench of the project was run against the new counterexamples. A
directed Icarus run of `capture_reader` alone, which is not kept, showed the
held capture in the RTL. With the burst's block one above `first` when the
capture was held, `read_readable` was clear after 16,384 and 16,385 block
starts and set again after 16,386, and bursts were granted again. The bridge
model was not changed, and the size trials of the ring were not repeated on
two threads.
