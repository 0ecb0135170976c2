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
``conditioner_scheduler``  12 ``channel_conditioner``,         tick stream (``tick.txt``)    conditioned stream
                           12 ``overlap_buffer``,                                            (``cond.txt``), window stream
                           ``overlap_scheduler``                                             (``win.txt``)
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

``UNIT_HOPS_<bench>=--hops N`` cuts every case of a bench to its first
``N`` hops. It is not used at present, because all cases run whole within
the time budget. Configuration ports get the reset values of
``plc_params.vh``, or the case's ``registers`` where it sets them.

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

Protocol checks
---------------

============================  =======================================================
Bench                         Check
============================  =======================================================
every bench                   output windows of exactly 1,024 consecutive valid
                              cycles, ``*_first`` only with valid
``conditioner_scheduler``     windows a multiple of 1,024 cycles apart,
                              ``hop_overrun`` never asserted, twelve conditioners in
                              step
``transform``                 ``fft_first`` after ``win_first`` at the latency of
                              Transforms, Forward transform wrapper
``noise``                     ``y_first`` and ``y_done`` after ``fft_first`` at the
                              latencies of Noise estimator and tone masker, Timing
``correlator``                ``det_done`` of the four instances in the same cycle,
                              after ``y_first`` at the latency of Mode correlator,
                              Pipeline
============================  =======================================================

Results
-------

The run times are those of ``make sim-unit-<bench>`` with two jobs, with the
bench built and the vectors written, on a machine that ran other jobs.
``make sim-unit`` from a clean build directory, with the model's vectors of
eleven cases and four Verilator builds, took 1 min 58 s with two jobs.

=========================  ========================  ====================  ======  ======
Bench                      Boundary compared         Records compared      Time    Status
=========================  ========================  ====================  ======  ======
``conditioner_scheduler``  ``cond``, ``win``         118,272, 2,801,664    8 s     pass
``transform``              ``fft``, header           1,867,776, 1,824      5 s     pass
``noise``                  ``y``, ``norm``, header   10,051,584, 9,816,    30 s    pass
                                                     9,816
``correlator``             ``det``                   32,352                33 s    pass
=========================  ========================  ====================  ======  ======

The cases of each bench are set in ``mk/unit.mk``.

=========================  ===================================================================
Bench                      Cases
=========================  ===================================================================
``conditioner_scheduler``  ``partial_invalid``, ``jammers``, ``long_loss``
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
=========================  ============================================  ===================================

Each also failed on a copy of the vectors with one expected record changed,
and the noise and correlator benches on a malformed line and on a missing
``norm.txt``. A run cut by ``UNIT_TIMEOUT`` failed.

Not covered
-----------

With the present shift schedules no butterfly uses a shift of 2 or more, so
that path of ``fft_butterfly`` is not exercised. The planted changes above
were not repeated in the run whose results are given here. A reset in
mid-traffic is left to the top-level testbench.
