# Netlist smoke test

`make sim-netlist` runs the top-level testbench on the synthesized netlist of
the whole design. The netlist is the flow's `plc_top.json` (`synth_ecp5
-nowidelut`), written as Verilog with `write_verilog -noattr`. The scenario is
`two_modes`, the shortest one that sends reports (20.5 ms, of which the first
16.4 ms are the noise estimator's warm-up). The same scenario is run on the
RTL, where every check of `check_top.py` applies.

Synthesis flattens `plc_core` and renames its nets, so the testbench is built
with `NETLIST` defined and then logs only what it sees at the pins. The netlist
passes when its frame log and run record equal the RTL run's byte for byte,
which includes the time of every frame, and when the checker passes on the
RTL run's internal logs with the netlist's frames in their place. No edit of
the RTL was needed to keep nets.

## Cell models

| Cell | Instances | Model |
|---|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | 21,209, 8,020, 35,238, 362 | installed Yosys ECP5 simulation library, read in place with `-v` |
| DP16KD | 79 | `sim/primitives/ecp5_netlist_sim.v` |
| MULT18X18D | 111 | `sim/primitives/ecp5_netlist_sim.v` |
| TRELLIS_IO | 18 | `sim/primitives/ecp5_netlist_sim.v` |
| EHXPLLL, IDDRX1F, ODDRX1F | 2, 15, 7 | `sim/primitives/ecp5_sim.v`, as in the RTL testbench |

The models cover the settings that the netlist uses and stop the run on any
other. The DP16KD instances are RAMs and ROMs of 9 and 18 bits with
READBEFOREWRITE, 36-bit pseudo dual-port RAMs (port A writes with four byte
enables, port B reads) and one ROM read at 4 bits. All are NOREG with
CSDECODE 0b000 and RESETMODE ASYNC, with RST tied low. Every MULT18X18D has
input registers on A and B and the output register on CLK0, with CE0 tied
high, no pipeline register and a synchronous reset tied low. 110 of them are
signed and one is unsigned. A 4-bit entry sits in a 9-bit half
word with the parity bit skipped. Decoding the INITVAL of the 4-bit band table
this way gives all 1,024 entries of `band.hex`, while a packed layout gives
910. The registered multiplier was checked on its own, where the product
follows the operands by two clocks, as in the RTL's own `dsp_mult18`.

## Results

The final run used commit 74356c8 with the uncommitted RTL of the working
tree at that time (sha256 of the concatenated RTL sources and generated files
`1be96a9c…ee44309`, recorded in `build/release/netlist/source.txt`). Its
netlist was synthesized from exactly those files, as the synthesis stamp
showed before the runs.

| Run | Frames | First frame ends | Last frame ends | Wall time | Result |
|---|---|---|---|---|---|
| RTL, full checks | 2 | 18,850.766 µs | 19,106.790 µs | 43 s | passed |
| netlist, three threads | 2 | 18,850.766 µs | 19,106.790 µs | 1,139 s | passed |

```
rtl: ok    detections   3744 correlator records equal to the model
rtl: ok    reports      2 frames equal to the model's payloads in order
joined: ok    reports      2 frames equal to the model's payloads in order
joined: ok    latency      worst 619.9 us of 2000 us
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
```

The whole target took about 28 minutes on four cores: synthesis 3 min,
Verilator and C++ 6 min, the RTL run under a minute and the netlist run 19
min. The netlist run took 16.7 min in the first run, and the abandoned run
below still shared the cores for part of this one.

## Runs

The library's TRELLIS_IO compares T with z, and Verilator refused it at the
pins (`Unsupported: tristate in top-level IO`). The project's model uses T as
a plain enable, like the BB model of the RTL testbench.

The netlist becomes about 160 MB of C++. Verilated with `-j 1`, it went into
a single compilation unit that had not finished after ten minutes. Split into
16 groups, it builds in a few minutes. The simulation speed decided the rest:

| Build | Speed (simulated µs per second) | two_modes |
|---|---|---|
| one thread, C++ at -O0 | 5.3 | about 64 min |
| one thread, evaluation code at -O1 | 9.8 | about 35 min |
| three threads, evaluation code at -O1 | 16 (wall clock) | 16.7 min |

The target uses three threads and -O1 for the evaluation code only.

A first run, on the netlist of the RTL before the multipliers were
instantiated with their registers, passed: two report frames, equal to the
RTL run's in every byte and at the same picosecond. The RTL then moved every
multiplier into a registered MULT18X18D, and the model gained its registers
before the final run.

One run synthesized the netlist before an edit of `overlap_scheduler.v` and
built the RTL testbench after it, so the two sides came from different files.
That run is not counted. It ended in an error when the next run cleared its
directory. The target now checks the synthesis stamp against the RTL once the
RTL testbench is built and fails with `the RTL changed after synthesis, run
again`. The stamp check was seen to fail on that state of the files.

The check was seen to fail on two planted changes of the netlist run's frame
log (`make netlist-compare NETLIST_GATE=<copy>`):

| Planted | Checker on the joined logs | Comparison |
|---|---|---|
| one payload bit of the second frame | fails: bad FCS, report missing at the pins | fails |
| first frame one clock (8 ns) later | passes | fails: frames differ |

## Release runs

The first release run (commit fab266c, with the SDRAM ring, the host link and
every later change) built the netlist and ran two_modes on it in 35.5 min
beside the other release steps. The netlist's two frames were equal to the
RTL run's byte for byte and cycle for cycle, and the checker passed on the
joined logs, but the step failed on its run records:

```
sim-netlist: FAIL  run records differ
< rst_dsp 1 2
< aligner_active 0 1700000
< zc_active 0 1700000
```

The top-level bench had since learned to log the domain resets and the first
active cycle of three units from inside the core, which a netlist run cannot
see. The comparison now leaves those lines out of both records (commit
4dd9a13), and it passed on the same logs. A planted change of one
`phy_reset` time in a copy of the netlist's record still made it fail. The
second release run, of commit 4dd9a13, repeated the whole step:

```
rtl: ok    detections   3744 correlator records equal to the model
joined: ok    reports      2 frames equal to the model's payloads in order
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
```

The step took 33.8 min beside the other release steps.

## Not checked

- Timing. The netlist runs with zero delays and without the routed netlist,
  so it shows only that synthesis kept the function.
- Other scenarios. Domain resets are forced by hierarchical name and stop a
  netlist run, and no other scenario was run on the netlist.
- Internal signals. The tick stream, stamps and correlator records of the
  netlist are not observed, only its RGMII frames.
- DP16KD collisions. A read of an address written in the same cycle on the
  other port returns the old data in the model. The hardware result was not
  checked, and the two_modes run does not show whether the design relies on it.
- The multiplier's CLKn_DIV settings are taken as leaving the clock undivided.

## Release 1.1

The release run of commit 0ef79e3 (`runs/release.md`) ran the smoke test on
the netlist with the impulse blanker, the framer's shift register and the
SDRAM I/O registers. The two report frames of two_modes were equal to the
RTL run's bit for bit and cycle for cycle, in 36 min of wall time:

    sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle

The blanker's carry-chain cells, which the RTL models behaviorally, are also
run on the scheduler's own netlist in CI (`make sim-unit-netlist`).

The second release 1.1 run, of commit 27b693f, with the aligner's and the
ring's changes, again gave both frames equal to the RTL run's bit for bit and
cycle for cycle, in 45 min of wall time beside the other steps.

## Release 1.2

The release run of commit e1bb1ea ran the smoke test on the netlist with the
SDRAM input registers, the registered tick set and the half-step blanker
mean. The two report frames of two_modes were equal to the RTL run's bit for
bit and cycle for cycle, in 47 min of wall time beside the other steps:

    sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle

## Release 1.3

The release run of commit e8c9a3e ran the smoke test on the netlist with
the window settings in the transform's header queue and the reset copies
set asynchronously. The two report frames of two_modes were equal to the RTL
run's bit for bit and cycle for cycle, in 41 min of wall time beside the
other steps:

    sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle

## Release 1.4

The release run of commit b2f92a8 ran the smoke test on the netlist with
the transform's own reset copies, the writer's and reader's registered
decodes, the framer's eight enables and the received-commands FIFO's
clears from its held flops. The two report frames of two_modes were equal
to the RTL run's bit for bit and cycle for cycle, in 35 min of wall time
beside the other steps:

    sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
