# Full-length rate run

The whole device was simulated from its ADC pins in Verilator for 33.8 ms of clk_dsp time, all twelve channels live, with ADC 0 stopped from instant 40000.3 to 42100.6. The testbench `tb_rates` wraps the top-level testbench and logs every window at the scheduler's output, after the forward transform and the noise estimator and at every stage of the four correlators, together with the event arbiter's window completions. `scripts/check_rates.py` checks these logs, and `scripts/check_top.py` compares the correlator records and report frames of the same run with the model.

The run was made with `make rates` on the commit 0ef79e3. The simulation took 161 s of wall time on one thread. The result was a pass: 0 checks failed, 12 of 12 planted faults caught, and the comparison with the model passed.

The release run of commit 27b693f, which changes the aligner's flywheel compares and the ring's FIFO and crossings, ran it again and passed with the same rate, duty, latency and overflow lines and 12 of 12 planted faults caught. The release run of commit e1bb1ea (release 1.2), with the registered next-hop decode and tick set and the half-step blanker mean, passed again in 232 s with the same rate (48.0019 MS/s through the transform and each correlator), duty (48.00%), ready-to-last-record latency (15,212 to 15,345 cycles) and overflow lines. The release run of commit e8c9a3e (release 1.3), with the window settings carried in the transform's header queue, passed again in 276 s with the same rate, duty, latency and overflow lines and 12 of 12 planted faults caught. The release run of commit b2f92a8 (release 1.4), with the transform's own reset copies and the ring writer's registered block position, passed again in 212 s with the same rate, duty, latency and overflow lines and 12 of 12 planted faults caught. The tables below are those of the 0ef79e3 run.

## Windows

Every hop made one window of every channel, in channel order, at every stage, and every window reached each stage at the fixed distance that the specification gives. Gaps are cycles without a sample inside a window, or for the arbiter cycles in which its full queue held back a window record. The arbiter's output is one completion a hop.

| Unit | Windows in | Windows out | In flight at the end | Gaps | Lost or dropped |
|---|---|---|---|---|---|
| overlap scheduler and window | 1,572 | 1,560 | 12 | 0 | 0 |
| forward transform | 1,560 | 1,560 | 0 | 0 | 0 |
| noise estimator | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 0, product | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 0, inverse transform | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 0, peak search and interpolation | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 1, product | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 1, inverse transform | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 1, peak search and interpolation | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 2, product | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 2, inverse transform | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 2, peak search and interpolation | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 3, product | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 3, inverse transform | 1,560 | 1,560 | 0 | 0 | 0 |
| correlator 3, peak search and interpolation | 1,560 | 1,560 | 0 | 0 | 0 |
| event arbiter, window completions | 1,560 | 130 | 0 | 0 | 0 |

## Rates

The ADC clocks ran 40 ppm fast with a wander of 15 ppm, so a hop lasted 25,599.0 cycles on average and every unit had to take a little more than 48 MS/s. The figures are averaged over hops 16 to 128, after the start of the noise average. Each correlator takes the same twelve windows of 1,024 bins a hop, one bin a cycle, so its budget is the transform's 12,288 of 25,600 cycles (Sizes and margins, Rates).

| Unit | Samples a hop | Rate, MS/s | Duty | Budget |
|---|---|---|---|---|
| forward transform | 12,288 | 48.0019 | 48.00% | 48.00% |
| correlator 0 | 12,288 | 48.0019 | 48.00% | 48.00% |
| correlator 1 | 12,288 | 48.0019 | 48.00% | 48.00% |
| correlator 2 | 12,288 | 48.0019 | 48.00% | 48.00% |
| correlator 3 | 12,288 | 48.0019 | 48.00% | 48.00% |

Each refinement took 157 cycles a window, 7.4% of a hop, well inside the 1,024 cycles before the next search ends.
From a hop becoming ready to the last correlator record of its twelve windows took 15,212 to 15,345 cycles over 130 hops (153.4 µs at most), against the 16,230 cycles derived in Sizes and margins, Report latency.

No hop overrun, buffer overrun, refinement restart, queue overflow or dropped detection was seen. The least distance of a buffer read from the overwrite of its sample was 796 ticks.
The framer held off the arbiter's event records for 1,206 cycles in all, which is the normal handshake, and the report FIFO held off the framer for 0 cycles. The SDRAM ring dropped 2 blocks during the controller's power-up sequence, before the first hop, as the specification allows.

## Lost ADC

ADC 0 was marked lost from tick 39,997 to tick 42,162. Every window of its channels that held invalid samples was searched over its valid lags only, a wholly invalid one over none with an empty record, and none of them wrote the noise average. The first all-valid window after the return starts at tick 42,496.
The first window of every channel also holds invalid samples, from the ticks before all three ADCs were admitted (tick 67).

| Channels | Windows at each stage | With invalid samples | Wholly invalid | Writing the average |
|---|---|---|---|---|
| 0 to 3 | 130 | 28 | 8 | 492 of 520 |
| 4 to 11 | 130 | 8 | 0 | 1,032 of 1,040 |

## Checks

```
ok    activity  every monitor fired, 29641 windows logged
ok    stalls    no gap inside a window and no sample outside one in 19 streams
ok    windows   every window reached every stage at its fixed distance: forward 1074, noise 74, fan-out 2, record 2268 cycles, and inside the correlators product 7, inverse 1073, search 5
ok    order     131 hops, each one window of every channel in channel order at every stage, 130 to 130 hops through each
ok    arbiter   1560 window records taken, 130 hops completed in order
ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 48.0019 MS/s, correlator 1 48.0019 MS/s, correlator 2 48.0019 MS/s, correlator 3 48.0019 MS/s
ok    duty      every hop 12288 samples into each unit, 48.00% of 25599.0 cycles (budget 12288 of 25600)
ok    latency   ready to last record 15212 to 15345 cycles over 130 hops (limit 16230)
ok    search    every window of every correlator searched over exactly its valid lags (577, 641, 705, 769 for an all-valid window)
ok    lost-adc  channels [0, 1, 2, 3]: 24 windows with invalid samples (8 wholly invalid), none wrote the noise average, every all-valid window did; channels [4, 5, 6, 7, 8, 9, 10, 11] never held an invalid sample after the start
ok    overflow  no hop overrun, no buffer overrun (least margin 796 ticks in 1598071 reads), no detection dropped, largest queues 2 of 2 and 3 of 4
ok    outage       stopped ADCs invalid, others live, rejoined after [64] ticks (limit 1024)
ok    detections   6240 correlator records equal to the model
ok    reports      6 frames equal to the model's payloads in order
ok    latency      worst 718.9 us of 2000 us
selftest: 12 of 12 planted faults caught
```

## Not checked

The signal units have no back-pressure, so a stall can only show as a gap inside a window. The rate is set by the ADC clocks, so the run shows that every unit keeps up with them at 40 ppm fast, not how far above 48 MS/s it could go. One ADC is lost once, long after the start. The loss of every ADC and a loss within the first 16 windows are not repeated here.
