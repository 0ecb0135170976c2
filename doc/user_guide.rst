User guide
==========

The front end is written in Verilog (``rtl/``), checked against its
bit-exact model (``model/``) by the testbenches in ``sim/`` with the inputs
in ``tests/cases/``, and placed on the LFE5U-85F-8 in CABGA381 by the flow
in ``flow/`` and ``constraints/``. Everything is run through ``make`` from
the top folder. Every output goes into the build folder, which is
``build/`` unless the variable ``BUILD`` names another, and nothing under it
is committed.

Tools
-----

The checkout builds from its own files and these installed tools. The
versions are the ones installed on the machine where this guide was written.

=================  ==========  ===============================================
Tool               Version     Used by
=================  ==========  ===============================================
Yosys              0.69        ``synth``, ``sim-netlist``, ``ooc``
nextpnr-ecp5       0.11.1      ``pack``, ``pnr``, ``pnr-seeds``, ``ooc``
Project Trellis    1.4         ``bit`` (ecppack), and the device database in
                               ``/usr/local/share/trellis``, which
                               ``pins-check`` reads
Verilator          5.046       ``lint``, most testbenches, ``coverage``
Icarus Verilog     13.0        four-state runs and the short unit testbenches
Python             3.11        model, vector generation, checkers, documents
NumPy              2.4         model
pytest             9.2         ``model-test``
docutils           0.19        ``docs``
rumur              2025.02.02  ``model`` only
SymbiYosys         0.68        ``formal``, with Yices and Z3
gcc                12.4        ``model``, which compiles the verifiers
=================  ==========  ===============================================

No vendor tool is used. A step whose tool is missing fails.

Building
--------

``make ci`` is the test command, and ``.ci/run`` calls it. It runs the
targets marked ci below as 15 steps, synthesis and packing being one, and
runs every step even after a failure. It prints a line per step and ends
with ``ci: N passed, M failed``, and the log of each step is
``$(BUILD)/ci/<step>.log``. Synthesis with packing and the planted faults
run beside the simulations, and the README gives the time of the last clean
run.

``make release`` makes the full-size results of a release and must be run
from a clean checkout with an empty build folder. It runs the targets marked
release side by side within the machine's cores, the ones that need the
netlist first, each into ``$(BUILD)/release/<target>.log``. A failed step
never stops the others, and the target fails when any of them fails. The
run record ``$(BUILD)/release/record.md`` gives the commit, the result and
the wall time of each step and the summary lines of its log. ``make`` with
no target runs ``make ci``.

Runs that share one checkout must each use a separate build folder, for
example ``make ci BUILD=/var/cache/plc/$USER``. The parallel jobs of each
area are set by ``UNIT_JOBS``, ``UNITCTL_JOBS``, ``RING_JOBS``,
``HOST_JOBS``, ``TOP_JOBS``, ``REL_JOBS``, ``OOC_JOBS`` and ``RATES_JOBS``.
``make pnr-seeds`` starts four seeds of two threads each at once.

Targets
-------

=====================  ========  ==============================================================
Target                 Run by    Action
=====================  ========  ==============================================================
``params``                       writes ``rtl/generated`` from the model's generator
``params-check``       ci        compares ``rtl/generated`` with a fresh run of the generator
``model-test``         ci        the model's pytest suite
``vectors``                      the model's vectors of every case in ``tests/cases/``
``stats``              release   the fixed-point model against the floating-point reference
                                 on 3,000 generated preambles
``thresholds``                   noise-only metrics of the floating-point reference, from
                                 which ``THRESH`` was set
``lint``               ci        Verilator ``--lint-only -Wall`` of ``plc_top`` with the
                                 models of the I/O cells
``pins-check``         both      the pin plan against the constraint file, the top level and
                                 the device database
``docs``               ci        every document into HTML, failing on any docutils warning
``synth``              ci        Yosys ``synth_ecp5``, kept when its inputs are unchanged
``pack``               ci        nextpnr ``--pack-only`` of the synthesized netlist
``pnr``                          place and route of the whole device on seed ``SEED``
                                 (default 1), with its report and placement picture
``pnr-seeds``          release   seeds 1 to 4, then a summary of every clock and crossing per
                                 seed, and of the SDRAM pins' I/O registers with the routed
                                 delay from each data input register into the fabric
``bit``                release   checks seed ``SEED`` against every clock and crossing, then
                                 packs its bitstream
``ooc``                 release   every unit placed and routed alone, a third over its clock
``ooc-seeds``                    one unit (``OOC_UNIT``) alone on seeds 1 to 3 side by side
``cost``                         the conditioning row, the blanker and the scheduler with and
                                 without it synthesized alone, against the blanker's bar
``sim-unit``           ci        signal-path units bit for bit against the model,
                                 ``sim-unit-<bench>`` for one testbench
``sim-unitctl``        ci        aligner, arbiter, report path and FIFO testbenches,
                                 ``sim-unitctl-<bench>`` for one
``sim-unit-netlist``   ci        the scheduler's synthesized netlist on two blanker cases of its
                                 testbench, the only run of the blanker's carry-chain cells
``sim-mult``           ci        the multiplier's synthesis branch against its behavioural one
``faults``             ci        every planted fault must be caught by its check
``sim-ring``           ci        the SDRAM ring with the SDRAM model
``ring-lap``            release   the ring for more than one lap at real rates
``sim-host``           ci        the host link against the model of the register bridge
``sim-host-icarus``    ci        the host link cases in four states
``sim-top``            ci        the CI scenarios of the top-level testbench, and its
                                 checker's self-test
``sim-top-long``       release   the long top-level scenario
``sim-top-icarus``     both      the short top-level scenario in four states, and a planted
                                 unknown value that must be reported
``rates``               release   the full-length rate run of the whole device
``coverage``           release   line coverage of the RTL under the top-level scenarios
``sim-netlist``        release   the smoke scenario on the synthesized netlist, compared with
                                 the RTL run
``model``              release   the Murphi models of the bridge and the ring, and their
                                 planted bugs
``formal``             ci        the aligner's k-induction proof on Yices and Z3, and its
                                 planted mutants
``clean``                        empties the build folder
=====================  ========  ==============================================================

Programming
-----------

The bitstream comes from a seed that met timing. ``make pnr SEED=1`` places
and routes the committed seed, and ``make bit SEED=1`` then judges the run
and packs it with ``ecppack --compress`` into
``$(BUILD)/flow/plc_top_seed1.bit``. ``make bit`` stops without a bitstream
when the seed misses a clock, has a hold violation or a crossing over its
bound.

No board tool is part of the project. With openFPGALoader and a JTAG cable
that it supports, the two usual loads are, for example::

    openFPGALoader -c ft2232 build/flow/plc_top_seed1.bit
    openFPGALoader -c ft2232 -f build/flow/plc_top_seed1.bit

The first loads the SRAM of the device, which keeps the design until power
is removed. The second writes the SPI configuration flash on bank 8, from
which the device configures itself at every power-up. The cable name depends
on the board's adapter. A JTAG player that takes SVF can use the file that
``ecppack --svf`` writes from the same configuration. The device then starts
as given in the Interface, Bring-up.

Impulse blanker settings
------------------------

The blanker is on for all twelve channels after a reset, at the defaults
that the statistics chose (Impulse blanker, Default settings). A host
changes them with the five ``BLANK_`` registers (Interface, Registers), and
the new values act from the next hop of 256 µs. Write them in one request,
so that no hop runs with half of the set. Typical uses are these:

* A channel is taken out of blanking by clearing its bit of
  ``BLANK_ENABLE``. Its mean keeps running, so it can be enabled again at
  any time.
* ``BLANK_K`` sets the threshold at 2, 4, 8 or 16 times the mean magnitude.
  A lower factor catches weaker impulses but also blanks peaks of the
  background and of strong preambles.
* ``BLANK_HOLD`` covers the ringing after an impulse, and ``BLANK_BUDGET``
  bounds what a hop can lose to a periodic train of switching impulses.
* ``BLANK_T_MIN`` sets the least threshold, which binds only on a quiet
  channel. Every value from 0 to 4,095 is usable and is stored as written,
  because the threshold rises from any floor when the background returns.

``BLANK_COUNT`` counts the blanked samples of all channels, each sample
once. A count that grows by close to the budget in every hop shows a
periodic train on some channel. Samples in the SDRAM ring and in captures
are never blanked.

Run records
-----------

``runs/`` keeps a short record of every run that decided something, failed
ones included. A record names the command, the commit or the working tree it
ran on, the cause and fix of each change, the figures before and after in a
table, and what failed or was not checked. The status table of the README
quotes the deciding figures and names their record. Logs and reports stay in
the build folder.

===============================  ===============================================================
Record                           Figures
===============================  ===============================================================
``runs/timing.md``               maximum frequency of every clock per closure run and seed,
                                 hold, crossing delays and utilization of the whole device,
                                 and the result of the committed seed
``runs/baseline.md``             the first place and route of the whole design, before closure
``runs/ooc.md``                  every unit's frequency out of context against its target
``runs/coverage.md``             line coverage of every RTL file under the top-level scenarios
``runs/netlist_smoke.md``        the smoke scenario on the synthesized netlist against the RTL
``runs/ring_lap.md``             one ring lap at real rates: dropped blocks, write and read rate
``runs/stats.md``                agreement of the fixed-point model with the reference, and
                                 every disagreement
``runs/algorithm.md``            changes of the detection algorithm and their statistics, the
                                 impulse blanker off and on
``runs/blanker_cost.md``         the blanker's cells against the conditioning row of release
                                 1.0, and the scheduler's timing out of context
``runs/rates.md``                windows and samples per second at every stage of the rate run
``runs/release.md``              the release runs, each step's result and wall time
``runs/murphi.md``               states and times of the protocol models, and their planted bugs
``runs/placement.png``           placement of seed 1 of the last closure round in
                                 ``runs/timing.md``, with the colour of every unit in
                                 ``runs/placement.txt``, and ``runs/placement_baseline.png``
                                 the placement before closure
===============================  ===============================================================
