# First place and route of the whole design

The whole signal path (three deserializers, aligner, twelve conditioners and
overlap buffers, scheduler, forward transform, noise estimator, four mode
correlators, arbiter, report framer and transmit MAC) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed on the frozen pins with
`nextpnr-ecp5 --placer static --router router2 --seed 1`, at commit 39658c8
(the RTL of that commit, before any closure work). This is the baseline. The
run fails timing on clk_dsp and clk_tx.

## Utilization

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (TRELLIS_COMB) | 42,783 | 83,640 | 51% |
| Flip-flops | 38,555 | 83,640 | 46% |
| LUT RAM (TRELLIS_RAMW) | 425 | 10,455 | 4% |
| DP16KD | 79 | 208 | 38% |
| MULT18X18D | 111 | 156 | 71% |
| I/O | 86 ports on 104 balls | 205 | |

## Clocks

| Clock | Target | Achieved (seed 1) |
|---|---|---|
| clk_dsp | 100 MHz | 68.76 MHz, fails |
| clk_tx | 125 MHz | 112.84 MHz, fails |
| ADC bit clocks | 16 MHz | 169 to 196 MHz |
| clk_sdram, clk_tx90 | 133.33, 125 MHz | no interior paths (ring not built) |

## Critical paths

The clk_dsp path runs through the arbiter's offset sum and ends on the report
FIFO's write-side reset logic, 2.52 ns of logic and 12.03 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source core.framer.out_last_LUT4_D_Z_TRELLIS_FF_DI_2.Q
Info:    routing  3.00  3.39 Net core.arbiter.offset_sum_CCU2C_S1_10_A0_... (117,9) -> (120,6)
Info: 2.52 ns logic, 12.03 ns routing
```

The clk_tx path starts at the FIFO's block RAM output (4.26 ns clock to
output) and goes through the MAC's enable logic unregistered:

```
Info:   clk-to-q  4.26  4.26 Source core.report_fifo.memory.0.0.DOB5
Info:    routing  0.93  5.19 Net core.tx_data[5] (87,22) -> (87,19)
```

Router1 stalled at about 177,000 remaining arcs after 30 minutes. Router2
routed the same placement in 208 s, so the flow uses router2.

## Found and not yet fixed

- The report FIFO uses each side's reset in the other clock's logic without
  a synchronizer (routed 6.93 ns and 5.55 ns).
- Units use the domain reset synchronously in some files and asynchronously
  in others.
- Seeds 2 to 4 were not judged, because seed 1 fails.

The placement of this run is `placement_baseline.png`.
