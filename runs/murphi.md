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
