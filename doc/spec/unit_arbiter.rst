Event arbiter and zero crossings
================================

``event_arbiter`` turns the detection records of the four correlators into
event records, one per event, for the report framer. ``zero_crossing`` stamps
the mains crossings that the arbiter refers the reports to. Both run in
clk_dsp and use no multiplier. All times are 56-bit numbers in 1/50 tick,
computed modulo 2^56.

Detection input
---------------

The four ``det_done`` strobes of a window coincide, so the arbiter takes the
window's channel and start tick from mode 0 and the hit, lag, fraction and
metric of every mode. The hits are moved into a detection queue of 16
entries, one per cycle in mode order, and each one gives a ``hold_strobe``
with its channel and mode in the same cycle, whether or not the queue takes
it. A window of channel 11 also queues a close marker behind its hits. A hit
that finds the queue full is dropped and counted like a hit that finds the
event table full. The queue cannot fill in operation, because a window brings
at most four hits every 1,024 cycles and serving one takes at most 160 cycles
(below).

A hit of window ``H`` (``H = S / 512``) with the refined lag ``n`` and
fraction ``f`` has the time ``T = 50 (512 H + n) + f``.

Merging
-------

Every open event of the hit's mode is tested in turn. The difference
``T - A`` from the event's anchor is tested against the repeats
``j = -(R - 1) .. R - 1`` that keep ``max(hi, j) - min(lo, j) <= R - 1``.
Because ``MERGE_TOL`` is at most 4,095 and ``50 L`` is at least 12,800, at
most one ``j`` of an event can lie within the tolerance, so the rule of the
smallest ``|j|`` never has to choose. When the hit matches more than one
event, it joins the one opened first.

A matched hit sets ``lo`` and ``hi`` to include ``j`` and makes its window
the event's latest. It replaces the channel's stored detection when the
channel had none in the event or when its metric is strictly larger. The
stored detection keeps its metric and its offset ``d = T - A - 50 j L``
(13 bits, signed). A hit that matches nothing opens an event in the lowest
free slot with ``A = T``, ``lo = hi = 0`` and ``d = 0``. When all eight slots
are in use the hit is dropped, ``drop_count`` is incremented and the next
report carries flag bit 2.

Closing
-------

A close marker of window ``H`` closes every event whose latest window is
below ``H``, that is, whose following window has now been finished by every
correlator on every channel. The marker is served after the hits of the same
window, so a hit of channel 11 in window ``H`` keeps its event open. Events
closed by one marker are issued in the order in which they were opened. For
each one the arbiter forms:

==================  ============================================================
Field               Value
==================  ============================================================
evt_first           ``F = A + 50 lo L``
evt_last            ``A + 50 hi L``
evt_times           ``F + d`` of every channel in the mask, zero elsewhere
evt_metrics         the stored metric of every channel in the mask, zero elsewhere
evt_channel         the channel with the largest metric, the lower one on a tie
evt_time            ``F + d`` of that channel
evt_phase           that channel modulo 3
evt_relative        below
evt_flags           bit 0 missing mains or no reference crossing, bit 1 no ADC
                    live, both from the hop copy below, bit 2 a detection dropped
                    since the last record
==================  ============================================================

Crossing copy
-------------

The hop tick of window ``H`` is recognized as ``tick_count[8:0] = 0x1FF``
with ``tick_count >= 1023``. At that tick the arbiter copies the last two raw
stamps of every phase, their valid bits, the missing flags and
``adc_none_live``. Two copies are kept, indexed by the parity of ``H``, and a
marker of window ``H`` uses the copy of ``H``. The copy stays valid until the
marker arrives as long as the marker comes within two hops.

At the close the two raw stamps of the winning phase are corrected as the
Zero crossings section states, with the values of ``ZC_ADC_LATENCY`` and
``ZC_GLITCH`` in force at that moment, and ``evt_relative`` and flag bit 0
follow from them by the same section. A corrected stamp below zero wraps to
a large number and never qualifies, which can only happen when
``ZC_ADC_LATENCY`` is below ``ZC_GLITCH + 3``.

Zero-crossing unit
------------------

Each input passes ``sync_bits`` and a deglitch counter that accepts a new
level when it has been seen for ``ZC_GLITCH`` consecutive cycles (0 acts as
1). An input that rises in cycle ``k`` is stamped with the tick and cycle
count of cycle ``k + ZC_GLITCH + 3``. The tick is the one whose
``tick_strobe`` was last seen, the strobe cycle counting as cycle 0, and the
cycle count saturates at 49. A stamp is kept raw, as 48 bits of tick and
6 bits of cycles, and the previous stamp moves to ``zc_previous``.

``zc_missing`` of a phase is set from the tick ``t + 50,000`` on, where
``t`` is the stamp tick of its last crossing, or 0 when it has had none since
reset. The flag already includes the tick being issued, so the copy of
window ``H`` carries exactly the missing flags of the Zero crossings rule.

Ports
-----

==================  =========  =====  ================================================
Port                Direction  Width  Meaning
==================  =========  =====  ================================================
det_*               in                detection records of modes 0 to 3, mode ``m``
                                      at the ``m``-th field of each bus
tick_strobe         in         1      tick stream
tick_count          in         48     tick stream
zc_latest           in         162    last raw stamp of each phase, 54 bits each
zc_previous         in         162    the stamp before it
zc_latest_valid     in         3      per phase
zc_previous_valid   in         3      per phase
zc_missing          in         3      per phase
adc_none_live       in         1      every ADC is lost
merge_tol           in         12     ``MERGE_TOL``
zc_adc_latency      in         16     ``ZC_ADC_LATENCY``
zc_glitch           in         8      ``ZC_GLITCH``
hold_strobe         out        1      one detection for the noise estimator
hold_channel        out        4      its channel
hold_mode           out        2      its mode
drop_count          out        32     ``DETECTIONS_DROPPED``, wraps
evt_valid           out        1      record valid, held with its fields until
                                      ``evt_ready``
evt_ready           in         1      record taken
evt_*               out               record fields of the table above, and evt_mode,
                                      evt_mask and evt_metric of the winner
==================  =========  =====  ================================================

Timing and size
---------------

A hit takes 5 cycles for its time and up to 18 cycles per open event of its
mode, so at most about 160 cycles. Closing an event takes about 90 cycles plus
the wait for ``evt_ready``. The slot fields (anchor, ``lo``, ``hi``, latest
window, mode, opening number, mask) are kept in distributed memory and read
through a register, and the per-slot channel entries (metric and ``d``) are
kept in EBR. The stamps of a crossing copy are held in flops at the hop tick
and written over the next six cycles into a distributed memory addressed by
parity, phase and age, so that a close reads its stamp without a wide
multiplexer. The record's channel fields are flops without a reset, because
they are always written before ``evt_valid`` rises. Each is written in the
cycle after its channel's entry is loaded, from a registered copy of the
sum, the metric and the mask bit, so that one decode does not have to reach
all twelve fields in one cycle.
