Unit testbenches
================

Each unit of the signal path has a Verilator testbench that drives its input
boundary from the model's vector files of a case and compares every record at
its output boundary with the model's, bit for bit and in order.
``make sim-unit`` runs all four, and ``make sim-unit-<bench>`` runs one. A
bench is built from the repository root, and the model writes the vectors of
each case it needs into ``build/unit/vectors/<case>/`` before the run.

=========================  ==================================  ============================  ==============================
Bench                      Unit                                Input boundary                Output boundary compared
=========================  ==================================  ============================  ==============================
``conditioner_scheduler``  12 ``channel_conditioner``,         tick stream (``tick.txt``),   conditioned stream
                           12 ``overlap_buffer``,              blanker settings per window   (``cond.txt``), window stream
                           ``overlap_scheduler`` with          (``blank_settings.txt``)      (``win.txt``), blanked
                           ``impulse_blanker``                                               positions and counts
                                                                                             (``blank.txt``)
``transform``              ``forward_transform``               window stream                 spectrum stream (``fft.txt``)
                                                                                             and window header
``noise``                  ``noise_estimator``                 spectrum stream with header,  weighted stream (``y.txt``),
                                                               detections of ``det.txt``     ``D`` (``norm.txt``), header
``correlator``             4 ``mode_correlator``               weighted stream, header and   detection records
                           (``MODE`` 0 to 3)                   ``D``                         (``det.txt``)
=========================  ==================================  ============================  ==============================

Flow
----

For every case, ``sim/unit/unit_vectors.py prepare`` reads the model's
files, turns them into memory images for ``$readmemh`` and draws the
schedule of the run from ``UNIT_SEED`` (1 by default). The bench then runs
and writes its output records in the format of the model's files, and
``unit_vectors.py check`` compares them line by line. The check reports, per
file, the records compared, the number of mismatches and the first one, with
its line in the model's file, hop, channel and position.

A case fails on any of the following:

- a mismatching record, or more or fewer records than the model wrote,
- a missing vector file, a line that does not parse with the exact field
  widths of the format, or a file with no records,
- a window whose first flags or header are broken, or a window out of hop
  and channel order,
- a protocol error seen by the bench (below),
- a crash, or a run longer than ``UNIT_TIMEOUT`` (600 s), or a bench that
  ends without writing its status file.

The ``conditioner_scheduler`` bench logs ``win_blanked`` at every window
position and counts ``blank_counted``, and writes one record per window in the
format of ``blank.txt``. Its case fails also when the total of
``blank_counted`` differs from the sum of the counts of ``blank.txt``, when
the settings of ``blank_settings.txt`` are not those that the case gives
(below), or on a broken rule or expectation of Blanker checks.

A case's ``bench`` key can list up to 16 clk_dsp ``resets``, each with the
tick at which the run resumes and a place on the grid: a ``channel`` and
``slot`` while that channel's window is read, or a count of ``idle`` grid
periods and a ``slot``. The bench asserts ``rst`` for four cycles there
(a place that never comes ends the run on ``UNIT_TIMEOUT``),
restarts its count of ``blank_counted`` and marks every log. Each run
between resets is compared with the model restarted at its first tick, a
run cut by a reset must be a leading part of the model's records, and a
window sample that is valid before the first flag after a reset is a
protocol error.

``UNIT_HOPS_<bench>=--hops N`` cuts every case of a bench to its first
``N`` hops. It is not used at present, because all cases run whole within
the time budget. The configuration settings get the reset values of
``plc_params.vh``, or the case's ``registers`` where it sets them, and the
``transform``, ``noise`` and ``correlator`` benches drive them on the header
ports with the window's first cycle only. The ``transform`` bench logs the
settings that leave with the header, and ``check`` compares them with the
same values. The
blanker settings come from ``blank_settings.txt``, and ``prepare`` first
compares them with the reset values, the case's ``registers`` and each entry
of ``blank_writes``, which acts from the first window ``w`` with ``512 w +
1023`` not before its tick. A write within 32 ticks before or 64 ticks after
a ready tick fails the case, because a hop's read starts up to 1,026 cycles
after its ready tick and a write that close could act from either window.
An entry with ``hop_start`` (-1, 0 or 1) is exempt, because the bench places
it on the edge that takes its hop's settings (Hop starts and dropped hops).
It acts from that hop with -1 and from the next one with 0 and 1. Two such
entries must be at least three hops apart, and no other write may act from
the window before the hop up to two windows after it.

Stimulus
--------

Inputs that the boundary does not qualify carry random values: the tick
fields between ticks, and the header, data and ``y_norm`` outside
``*_first``, ``*_valid`` and ``y_done``. The benches wait a random 1 to
1,023 cycles after reset before the first input.

==========================  ===========================================================
Bench                       Timing
==========================  ===========================================================
``conditioner_scheduler``   ticks 48 to 52 cycles apart, and 1 tick in 500 followed by
                            a gap of 100 to 3,000 cycles
``conditioner_scheduler``   ticks 25 cycles apart in a case whose ``bench`` key sets
                            ``tick_cycles`` to 25, and those of one block 25 cycles
                            apart with ``overrun`` (below)
``conditioner_scheduler``   the settings of window 0 from reset, and those of window
                            ``w`` with tick ``512 w + 543``, 32 ticks after window
                            ``w - 1`` is ready, while the read of that hop runs. A
                            ``hop_start`` write is stored at its edge instead
``transform``, ``noise``,   windows of 1,024 consecutive cycles on a grid of 1,024
``correlator``              cycles, twelve windows a hop, an idle slot before 3% of
                            the windows inside a hop, and before each hop an idle gap
                            of 13 slots (45%), 0 slots (25%), 1 to 4 (20%) or
                            14 to 40 (10%)
``noise``, ``correlator``   channels of a hop in random order, and every fifth hop
                            starts with the channel that ended the previous hop, back
                            to back
``noise``                   every hit of ``det.txt`` as a ``hold_strobe``, 2,344 cycles
                            after ``fft_first`` of its window (2 cycles more for each
                            further hit of that window), half of them moved to a random
                            later cycle up to the cycle before the channel's next
                            ``fft_first``
``correlator``              ``y_done`` with ``D`` in the cycle after position 1,023,
                            which is the next window's ``y_first`` when windows are
                            back to back
==========================  ===========================================================

The model processes the channels of a hop in order, so a bench that shuffles
them compares each window with the model's record of the same hop and
channel, in the order the windows were sent. A channel whose window has a
hit gets at least three slots before its next window, so that its hold
arrives in time.

Hop starts and dropped hops
---------------------------

The ``conditioner_scheduler`` bench predicts every hop start from the
conditioner ports and its own copy of the grid counter, which runs from the
reset like the scheduler's. A hop is ready when the conditioners strobe the
last tick of its block (count bits 8:0 at 511), and it starts in the first
slot 1,023 that begins at least two cycles after the scheduler has registered
that tick. A ``hop_start`` write is stored one cycle before (-1), at (0) or
one cycle after (1) the edge that ends that cycle and takes the settings. In
the next cycle ``rd_addr`` must hold the hop's first address (512 ``h``),
which confirms that the hop started on that edge, and the check fails unless
every such write was made on its edge.

The ``overrun`` entry of the ``bench`` key names a hop ``h`` (2 or more) to
be dropped. The ready tick of hop ``h - 1`` (``512 h + 511``) is held back
until the bench's grid reads slot 5, so that hop waits most of a grid period,
and the ticks of hop ``h``'s block follow 25 cycles apart, so hop ``h`` is
ready while hop ``h - 1`` is read. With ``tick_cycles`` every tick is that
many cycles (25 to 47) after the previous one, and hops are dropped wherever
that happens. Both cases run at the reset settings, because a hop after a
drop can take the next window's settings. The bench logs the ready ticks
and every ``hop_overrun``, and the check finds the dropped hops in
``win.out``. It fails unless each dropped hop has one ``hop_overrun``
within five cycles of its ready tick (two or three are expected), the hops
run in order, and the only dropped hop is ``h`` (with ``tick_cycles``, at
least one hop must be dropped). The expected window and blank records are then rebuilt from
the model's conditioned stream with the model's blanker, which restarts from
the reset state in the first hop after each gap. The rebuild of every hop
without a gap must give the model's own records first.

Protocol checks
---------------

============================  =======================================================
Bench                         Check
============================  =======================================================
every bench                   output windows of exactly 1,024 consecutive valid
                              cycles, ``*_first`` only with valid
``conditioner_scheduler``     windows a multiple of 1,024 cycles apart,
                              ``hop_overrun`` never asserted outside the cases with
                              dropped hops, twelve conditioners in step,
                              ``blank_counted`` only with ``win_valid`` and
                              ``win_blanked``, a blanked ``win_sample`` zero,
                              ``slot_last`` and ``next_hop`` equal to their compares
                              (Scheduler look-ahead)
``transform``                 ``fft_first`` after ``win_first`` at the latency of
                              Transforms, Forward transform wrapper
``noise``                     ``y_first`` and ``y_done`` after ``fft_first`` at the
                              latencies of Noise estimator and tone masker, Timing
``correlator``                ``det_done`` of the four instances in the same cycle,
                              after ``y_first`` at the latency of Mode correlator,
                              Pipeline
============================  =======================================================

Blanker checks
--------------

The ``conditioner_scheduler`` check holds the model's ``blank.txt`` to the
rules of the impulse blanker (Decision rule, Two reads of one sample, Count)
in every case, so that a wrong model cannot be matched bit for bit unnoticed.

===============  ============================================================
Rule             Broken when
===============  ============================================================
budget           a half window holds more than ``BLANK_BUDGET`` blanked
                 positions
enable           a channel whose ``BLANK_ENABLE`` bit is clear has a blanked
                 position
invalid samples  an invalid position is blanked
zero             a blanked position of ``win.txt`` is not zero
count            the count of a window is not its number of blanked positions
                 512 to 1,023 (and 0 to 511 in window 0)
two reads        under unchanged settings, the first half of window ``w``
                 differs from the second half of window ``w - 1``
===============  ============================================================

A case can state in its ``expect`` key what it must show. Spans are in ticks,
from ``start`` up to but not including ``stop``, and a sample's reads are
those of the two windows that hold it.

==============  ===========================================================
Key             Holds when
==============  ===========================================================
``blanked``     every read of every sample of the span is blanked
``passed``      no read of a sample of the span is blanked
``budget``      both reads of every hop inside the span blank exactly
                ``BLANK_BUDGET`` samples
``detected``    ``det.txt`` has a hit of ``mode`` on ``channel`` in a window
                that starts inside the span
``full_scale``  the conditioned samples of the span hold 32,767 and -32,768,
                and every read of each is blanked
``follow``      the hop that holds ``tick`` or the next one has blanked
                samples, and no hop from ``hops`` hops after it up to
                ``stop`` has any (counted read), with the counts printed
==============  ===========================================================

Scheduler look-ahead
--------------------

``overlap_scheduler`` decodes the last slot and the next hop at slot 1,022
into ``slot_last`` and ``next_hop``, and the bench compares both flops with
the slot compare and the queue state in every cycle. A hop accepted in
slot 1,022 has not yet set ``pending`` when the decode is taken, so
``next_hop`` must follow ``accept`` there as well.

The ``accept_slots`` entry of a case's ``bench`` key maps hops to the grid
slots in which they must be accepted. The ready tick ``512 h + 1023`` of each
listed hop is held back until the bench's copy of the slot counter reads the
wanted slot less 3, because a tick strobed in slot ``s`` passes one register
in the conditioners and two in the scheduler and is accepted in slot
``s + 3``. The bench logs the slot of every accept, taken as the cycle before
``pending`` rises, and the check fails when a listed hop was accepted in
another slot. Up to 16 hops can be listed, and the entry cannot be combined
with fast ticks or a forced overrun.

====================  ======================================================================
Case                  What it checks
====================  ======================================================================
``hop_accept_slots``  8 hops, noise of 1,000 LSB rms and three impulses. Hops 2, 3, 4 and 6
                      are accepted in slots 1,021, 1,022, 1,023 and 1,022. Hops 2, 3 and 6
                      start at the next slot boundary, and hop 4 waits for the one after.
                      The model's vectors take 1.0 s and the run with its check 2.7 s
====================  ======================================================================

Results
-------

The run times are those of ``make sim-unit-<bench>`` with two jobs, with the
bench built and the vectors written, on a machine that ran other jobs.
``make sim-unit`` from a clean build directory, with the model's vectors of
fifteen cases and four Verilator builds, took 3 min 13 s with two jobs. The
same run of the release before the blanker took 2 min 47 s on the same
machine, so the blanker and its four cases add 26 s.

=========================  ========================  ====================  ======  ======
Bench                      Boundary compared         Records compared      Time    Status
=========================  ========================  ====================  ======  ======
``conditioner_scheduler``  ``cond``, ``win``,        192,000, 4,521,984,   25 s    pass
                           ``blank``                 4,416
``transform``              ``fft``, header           1,867,776, 1,824      5 s     pass
``noise``                  ``y``, ``norm``, header   10,051,584, 9,816,    30 s    pass
                                                     9,816
``correlator``             ``det``                   32,352                33 s    pass
=========================  ========================  ====================  ======  ======

The twelve cases of ``conditioner_scheduler`` were run again with ``make
sim-unit-conditioner_scheduler`` and three jobs on the working tree above
commit 5f03de2, from an empty build folder. All pass, with 233,984 ``cond``,
5,382,144 ``win`` and 5,256 ``blank`` records compared, in 37 s with the
vectors and the Verilator build. The dropped hops are hop 5 in
``blank_overrun`` and hops 1, 3, 5, 7, 9 and 11 in ``blank_fast_ticks``, the
three ``hop_start`` writes of ``blank_hop_start`` were made at their edges,
and ``hop_accept_slots`` accepted hops 2, 3, 4 and 6 in their slots.

The cases of each bench are set in ``mk/unit.mk``.

=========================  ===================================================================
Bench                      Cases
=========================  ===================================================================
``conditioner_scheduler``  ``partial_invalid``, ``jammers``, ``long_loss``, ``blank_impulses``,
                           ``blank_train``, ``blank_steps``, ``blank_settings``,
                           ``blank_hop_start``, ``blank_overrun``, ``blank_fast_ticks``,
                           ``blank_sweep``, ``hop_accept_slots``, ``blank_resets``
``transform``              ``jammers``, ``partial_invalid``
``noise``                  ``own_frame_hold``, ``jammers``, ``partial_invalid``,
                           ``release_short_hold``, ``other_registers``, ``long_loss``,
                           ``hold_guard``, ``warmup_loss``, ``own_frame_all``
``correlator``             ``two_modes``, ``all_channels``, ``own_frame_hold``,
                           ``partial_invalid``, ``release_short_hold``, ``other_registers``,
                           ``hold_guard``
=========================  ===================================================================

Between them the cases give hits of all four modes, jammer tones of up to
20,000 LSB and impulses, holds that end and are released, hits ignored in a
hold and in the guard after its release, registers away from
their reset values, and windows that are partly or wholly invalid. Every case starts with 16 windows in which every
bin is masked, so their lag powers are all zero and the peak search resolves
a tie over every valid lag.

The blanker cases are short and run on the ``conditioner_scheduler`` bench
only. Each case starts from the bench's reset, so its window 0 starts from
the reset state.

======================  ==========================================================================
Case                    What it checks
======================  ==========================================================================
``blank_impulses``      24 hops, damped impulses of 1,000 to 90,000 LSB at 50 to 500 kHz with
                        decays of 5 to 50 samples over backgrounds of 100 to 3,000 LSB rms. An
                        impulse in hop 0 passes (unarmed) and one in hop 1 is blanked and counted
                        in window 0. An impulse across positions 511 and 512 is blanked alike in
                        both reads. Two impulses of 90,000 LSB give conditioned samples of
                        32,767 and -32,768, blanked up to the budget, and a 2,000 LSB impulse
                        under its threshold passes
``blank_train``         36 hops, ``BLANK_K`` 1, a 125 kHz train of 2-sample pulses at 8,000 LSB
                        over 1,000 LSB rms on channels 2, 7 and 11, and a mode 2 preamble on them
                        at tick 11,500. Both reads of every hop of channels 2 and 7 blank exactly
                        the budget of 64, channel 11 has its ``BLANK_ENABLE`` bit clear, and the
                        preamble is detected on all three (design review B-1)
``blank_steps``         52 hops. Channels 0 to 2 hold exact zeros for 10 ms and then step by 40
                        dB to 500 LSB rms (B-2). Channels 4 to 6 step from 300 to 3,000 LSB rms
                        and back. Blanking must end within the hop of the rise and the follow
                        time of Impulse blanker, Following the background (3 hops after
                        silence, 2 after the 20 dB rise). After the fall an impulse passes in
                        the first hop and is blanked two hops later
``blank_settings``      28 hops, impulses on all channels, ``BLANK_ENABLE`` with bits 6 and 10
                        clear, and four ``blank_writes`` (hold and ``K``, budget, floor and
                        enable, all disabled, then a budget of 600 and a hold of 63), each
                        between the two reads of a hop. ADC 1 is lost for 200 ticks inside a
                        hop, and its channels are blanked against the mean from before the
                        loss at the return. ADC 2 is lost across a hop boundary while a hold
                        runs, and the hold ends after the return. The counts are compared
                        after each change (B-4)
``blank_hop_start``     21 hops, impulses on channels 0 to 2. Two ordinary writes (channel 0
                        off with a budget of 8, then all on with 64) and three ``hop_start``
                        writes of ``BLANK_BUDGET``: 8 one cycle before the edge of hop 11,
                        64 at the edge of hop 14 and 8 one cycle after the edge of hop 17.
                        The first acts from hop 11 and the other two from hops 15 and 18.
                        Channel 1 is held at its budget of 8 in ticks 3,072 to 3,584, and
                        channels 0 to 2 in ticks 9,728 to 10,240. Also run on the
                        scheduler's netlist
``blank_overrun``       10 hops, six impulses on all channels, ``overrun`` 5. Hop 5 is
                        dropped, and hop 6 starts from the reset state
``blank_fast_ticks``    12 hops with ticks 25 cycles apart and impulses on single channels
                        and on all of them. Every other hop is dropped (1, 3, 5, 7, 9 and 11),
                        and every hop that runs starts from the reset state
``blank_sweep``         26 hops, noise of 300 to 3,000 LSB rms by channel and 15 impulses of
                        up to 60,000 LSB. Twelve writes, two hops apart, take ``BLANK_K``
                        through 0 to 3, ``BLANK_T_MIN`` through 0, 1, 2, 3, 4, 100, 1,000,
                        2,047, 4,094 and 4,095, ``BLANK_BUDGET`` from 0 to 1,023,
                        ``BLANK_HOLD`` from 0 to 63 and ``BLANK_ENABLE`` to 0x5A5 and back.
                        ADC 0 is lost across a hop boundary (ticks 6,100 to 6,300) and ADC 2
                        inside a hop (9,500 to 9,560). A budget of 1 is reached on every
                        channel, nothing is blanked under a budget of 0 or a floor of 4,095,
                        and channels 0, 2, 3, 4, 7, 8, 10 and 11 reach 32,767 and -32,768,
                        blanked in every read
``blank_resets``        34 hops, a 50 kHz train of 20,000 LSB pulses over 700 LSB rms on every
                        channel. Eight clk_dsp resets, six while a hop streams (channel 0 slot
                        300, channel 4 slot 200, channel 7 slot 800, channel 11 slot 1,000,
                        channel 1 slot 0 and channel 9 slot 512) and two while the grid is
                        idle. Each run after a reset is compared with the model restarted at
                        its first tick, and no window sample may be valid before the first
                        flag after a reset
======================  ==========================================================================

Each bench was seen to fail on a planted change in a scratch copy of the RTL:

=========================  ============================================  ===================================
Bench                      Planted change                                First mismatch
=========================  ============================================  ===================================
``conditioner_scheduler``  window product rounds halves down             ``win``, hop 0, channel 0,
                                                                         position 256
``transform``              halved butterfly difference rounds halves up  ``fft``, hop 0, channel 0,
                                                                         position 2
``noise``                  ``hold_strobe`` ignored                       ``y``, hop 72, channel 8
``noise``                  a detection restarts a hold, no guard (case   ``y``, hop 88, channel 6,
                           ``hold_guard``)                               position 4
``noise``                  update step ``ALPHA`` while starting (case    ``y``, hop 16, channel 3,
                           ``warmup_loss``)                              position 4
``noise``                  flood mask not applied (case                  ``y``, hop 71, channel 8,
                           ``own_frame_hold``)                           position 4
``noise``                  flood counts read one cycle early, before a   ``y``, hop 89, channel 11,
                           back-to-back window's own write (case         position 4
                           ``own_frame_all``)
``correlator``             peak search takes the highest lag on a tie    ``det``, hop 0, channel 8, mode 0
``conditioner_scheduler``  planted fault F8, the saved hold of channel   ``blank``, hop 0, channel 0, and
                           0 not cleared after reset                     the count (``win`` unchanged,
                                                                         because the window is zero at
                                                                         position 0)
``conditioner_scheduler``  settings followed during a hop's read         ``win``, hop 7, channel 1,
                           instead of held from its start (case          position 758
                           ``blank_settings``)
``conditioner_scheduler``  budget ignored (case ``blank_train``)         ``win``, hop 0, channel 2,
                                                                         position 576
``conditioner_scheduler``  mean replaced after a hop with an invalid     ``win``, hop 10, channel 4,
                           sample (case ``blank_settings``)              position 883
``conditioner_scheduler``  blanked samples of both halves counted        ``blank``, hop 1, channel 0, and
                                                                         the count
``conditioner_scheduler``  ``accept`` dropped from the ``next_hop``      two protocol errors at slot 1,023
                           decode (case ``hop_accept_slots``)            (hops 3 and 6), then ``win``,
                                                                         hop 3, channel 0, position 0 with
                                                                         ``win_start`` 0x400 for 0x600
``conditioner_scheduler``  settings taken one edge after ``next_hop``    ``win``, hop 14, channel 0,
                           (case ``blank_hop_start``)                    position 741, and the count
``conditioner_scheduler``  ``hop_overrun`` ignored by the blanker's      ``win``, hop 6, channel 0, position
                           reset state (cases ``blank_overrun`` and      179, and hop 2, channel 1,
                           ``blank_fast_ticks``)                         position 7
``transform``              settings outputs loaded from the register     header, hop 0, channel 0 (case
                           inputs at ``out_first`` instead of from the   ``partial_invalid``)
                           queue
``noise``                  ``MASK_RATIO`` taken from the input when      ``y``, hop 16, channel 7,
                           position 0 leaves the delay line instead of   position 4 (case
                           at ``fft_first``                              ``other_registers``)
``correlator``             the record compared with the ``y_thresh``     ``det``, hop 67, channel 2, mode 0
                           input when it is issued instead of the        (case ``two_modes``)
                           threshold queued with the window
=========================  ============================================  ===================================

Each also failed on a copy of the vectors with one expected record changed,
and the noise and correlator benches on a malformed line and on a missing
``norm.txt``. A run cut by ``UNIT_TIMEOUT`` failed. The
``conditioner_scheduler`` check failed on a missing, a short and a malformed
``blank.txt``, a missing ``blank_settings.txt``, a flipped bit of a blanked
position, a count one too high or missing from the status file, a setting
that the model applied one window late, a budget lowered in the model's
settings, and on ``blank_steps`` with ``BLANK_T_MIN`` 1 and the mean rounded
down as first built, in ``impulse_blanker`` and in the model's blanker
alike. Channels 0 to 2 then stay at the floor and are blanked at the budget
in every hop after the step, as in design review B-2, and the follow check
fails at hop 45 while the RTL still equals the model. ``BLANK_T_MIN`` 1 on
its own is no longer caught, because at ``BLANK_K`` 2 the half-step mean
gives a silent channel a threshold of 4, the default floor, and the case
blanks exactly the same samples.

Not covered
-----------

With the present shift schedules no butterfly uses a shift of 2 or more, so
that path of ``fft_butterfly`` is not exercised. The planted changes above
were not repeated in the run whose results are given here. A reset in
mid-traffic is left to the top-level testbench, so the blanker's count after a
reset is not seen by the unit bench. Settings do not change in the cases with
dropped hops, so a write that meets a drop is not run. The ``transform``,
``noise`` and ``correlator`` benches hold the configuration settings fixed
through a case, so a window that takes other values than the one before it
is left to the top-level testbench. The ``SYNTHESIS`` branch of ``impulse_blanker``, which
builds the compares and counters from ``CCU2C`` cells, is never simulated by
an RTL bench, and only the netlist smoke test runs it.
