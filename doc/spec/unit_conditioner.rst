Conditioner, overlap buffer and scheduler
=========================================

Every channel has a ``channel_conditioner`` and an ``overlap_buffer``. The
conditioner removes DC from the tick stream and the buffer keeps the last
2,048 conditioned samples. One ``overlap_scheduler`` reads the twelve buffers
when a hop's windows are ready, multiplies each sample by the window and
sends the twelve windows to the forward transform one after another.

Conditioner
-----------

The conditioner computes the conditioner of the fixed-point arithmetic
section. At a tick it registers ``cond_strobe``, ``cond_count``,
``cond_valid`` and ``cond_sample`` one cycle later, ``cond_sample`` being
``y`` for a valid sample and zero otherwise. ``y`` uses the DC estimate from
before the tick. The estimate is updated in the two cycles after the tick,
which is safe because ticks are at least 25 cycles apart. An invalid sample
leaves the estimate unchanged. Reset clears the estimate. ``HP_SHIFT`` comes
from ``plc_params.vh``.

=============  =====  ====  ==============================================
Port           Width  Dir   Meaning
=============  =====  ====  ==============================================
clk, rst       1      in    clk_dsp and its reset
tick_strobe    1      in    tick stream
tick_count     48     in
tick_sample    16     in    this channel's sample
tick_valid     1      in    this channel's valid bit
cond_strobe    1      out   conditioned stream, one cycle after the tick
cond_count     48     out
cond_sample    16     out
cond_valid     1      out
=============  =====  ====  ==============================================

Overlap buffer
--------------

The buffer is a 2,048 x 17-bit RAM in two EBRs (2,048 x 9 each). At every
``cond_strobe`` it writes ``{cond_valid, cond_sample}`` at
``cond_count[10:0]``. Its read port returns the word at ``rd_addr`` one cycle
later on ``rd_data``. It has no reset, and its contents are undefined until
written. No read that the scheduler uses can meet a write on the same
address (Margins), so the RAM carries the ``no_rw_check`` attribute. Without
it, synthesis delays every write by a cycle and adds a bypass multiplexer
between the EBR output and the scheduler's first register.

=============  =====  ====  ==============================================
Port           Width  Dir   Meaning
=============  =====  ====  ==============================================
clk            1      in    clk_dsp
cond_strobe    1      in    write enable
cond_address   11     in    ``cond_count[10:0]``
cond_valid     1      in    written as bit 16
cond_sample    16     in    written as bits 15 to 0
rd_addr        11     in    read address
rd_data        17     out   word at ``rd_addr`` of the previous cycle
=============  =====  ====  ==============================================

Scheduler
---------

Window ``H`` is ready when the conditioned stream writes tick
``512 H + 1023``. The scheduler then queues window ``H`` of all twelve
channels, with start tick ``S = 512 H``. It streams them in channel order on
a grid of 1,024 cycles that runs freely from reset. A hop starts at the next
grid boundary after it became ready, and its twelve windows follow each other
without a gap, so every window starts a multiple of 1,024 cycles after the
first window after reset. The first block of 512 ticks written after a reset
makes no window ready, because the half before it holds no samples. A test
of the tick count instead of this flag would also drop the window that ends
at tick 511 after the wrap.

The scheduler registers ``cond_strobe``, ``cond_count`` and ``cond_valid``
as they enter and decodes the block end (``cond_count[8:0]`` = 511) from the
registered count into a flop of its own, because the conditioners are placed
apart from it. Every path from a conditioner into the scheduler therefore
runs from a flop to a flop, and the hop is accepted two cycles after its
ready tick is written. The registered count and valid bits are used two
cycles after the strobe, which the tick spacing of at least 25 cycles
allows.

All twelve buffers get the same read address, ``S[10:0] + n`` for position
``n``, and the scheduler selects the channel being streamed. A sample whose
valid bit is clear is registered as zero. The impulse blanker (Impulse
blanker, Hardware) takes the selected sample from that register and hands
it to the multiplier 515 cycles later, replaced by zero where it is blanked,
together with the window stream's valid bit, first flag, channel and
position. The window ROM (1,024 x 18 bits, one EBR) is read at the delayed
position ``n``, and one MULT18X18D forms the product. The windowed sample is
``SAT(RND(y WIN, 17), 16)`` of the arithmetic section, with halves rounded to
even. ``win_blanked`` is set with ``win_sample`` for a blanked sample, and
``blank_counted`` for a blanked sample that ``BLANK_COUNT`` counts
(Impulse blanker, Count). The buffer address is formed from the next grid
state, one cycle ahead of the window position, because the selected sample
is registered before the blanker. The hop start that enters this address
(``next_hop``) and the end of a grid period are decoded at slot 1,022 into
flops of their own, so no compare of the grid position lies in front of
``rd_addr``. The flop equals the decode at slot 1,023, because the busy flag
and the channel change only at slot 1,023, and a hop can be queued in the
cycle between only by an accept at slot 1,022, which the flop takes into
account. ``win_valid`` is asserted 521 cycles after
the cycle in which ``rd_addr`` presents the position, 515 of them in the
blanker.

The invalid positions are tracked while the samples are written. For every
channel the scheduler keeps the first and last invalid offset in the current
half window of 512 ticks and in the previous one. At the ready tick these
give ``win_inv_first`` (first invalid position, 1,024 if none) and
``win_inv_end`` (one after the last, 0 if none) for all twelve windows of the
hop, and they are held until the next hop is accepted. A dropped hop leaves
them unchanged, so the header of a window still to come in the hop being
read keeps its bounds. The header (``win_channel``, ``win_start``,
``win_inv_first``, ``win_inv_end``) is loaded with ``win_first`` and stays
until the next ``win_first``.

A hop that becomes ready while the previous one is still queued or streaming
is dropped and ``hop_overrun`` is asserted for one cycle. The margins below
show that this cannot happen with the aligner's tick spacing, so the output
is only a status.

The ROM image is read with ``$readmemh`` from ``window.hex`` in the
directory named by the macro ``PLC_GEN_DIR``, which the flow defines for every
generated file. A macro ``PLC_WINDOW_HEX`` naming a file takes precedence.
When neither is defined, ``rtl/generated/window.hex`` relative to the
directory in which the tool runs is used.

Margins
-------

Let the ready tick be written in cycle ``r``. The hop is accepted in cycle
``r + 2``. Each channel takes its window bounds in cycle ``r + 3`` from copies of
its half-window state kept at the accepting tick, because one decode cannot
reach all twelve channels within a cycle. The bounds of the streamed channel
are selected over two cycles and first read at ``r + 522``, behind the
blanker. The hop waits at most 1,023 cycles for the grid, so the address of
its first read is formed no later than ``r + 1,026``. The twelve windows
take 12,288 cycles, and the last buffer read is no later than
``r + 13,314``. The last windowed sample leaves 521 cycles after its read,
by ``r + 13,835``. The blanker adds no read and moves none, so the read
figures and the overwrite margin do not depend on it.

The aligner spaces ticks 48 to 52 cycles apart (Sample aligner, Numbers),
and only the tick that spans a flywheel re-set is longer. The first sample of window ``H``, at address
``512 H mod 2048``, is overwritten by tick ``512 H + 2048``, which is 1,025
ticks after the ready tick.

=============================================  ======================  ======================
Figure                                         Fastest ticks (48)      Slowest ticks (52)
=============================================  ======================  ======================
Last buffer read after ready                   13,314 cycles           13,314 cycles
Last buffer read after ready, in ticks         277 ticks               256 ticks
Last windowed sample after ready               13,835 cycles           13,835 cycles
First sample overwritten after ready           49,200 cycles           53,300 cycles
Margin before overwrite                        35,886 cycles           39,986 cycles
Hop of 512 ticks                               24,576 cycles           26,624 cycles
Hop left idle after its last windowed sample   10,741 cycles           12,789 cycles
=============================================  ======================  ======================

The read time counts cycles and not ticks, so slower ticks only add to the
margin before the overwrite. A window is therefore read out within 278
ticks of its ready tick, well before its first sample is overwritten 1,025
ticks after it. The twelve windows of a hop, with the wait for the grid and
the blanker's delay, leave the scheduler within the shortest hop with more
than 10,700 cycles to spare, so a hop is always finished before the next
one is ready.

The conditioner allows ticks 25 cycles apart, and a hop of such ticks
(12,800 cycles) is shorter than the 13,314 cycles that a hop can take to
read. A hop that becomes ready while the grid is still busy is then dropped
with ``hop_overrun``. Its window bounds are never taken, so the windows
still to come of the hop being read keep theirs, and the next hop that is
accepted takes the bounds of its own two halves. After a dropped hop the
blanker starts from the reset state (Impulse blanker, Two reads of one
sample).

Scheduler ports
---------------

=============  =====  ====  ==============================================
Port           Width  Dir   Meaning
=============  =====  ====  ==============================================
clk, rst       1      in    clk_dsp and its reset
cond_strobe    1      in    conditioned stream of channel 0
cond_count     48     in    tick number of the conditioned sample
cond_valid     12     in    valid bits of all twelve channels
rd_addr        11     out   read address of every overlap buffer
rd_data        204    in    read data, channel ``c`` at ``[17 c + 16 : 17 c]``
win_valid      1      out   window stream (unit boundaries)
win_first      1      out
win_sample     16     out
win_channel    4      out
win_start      48     out
win_inv_first  11     out
win_inv_end    11     out
hop_overrun    1      out   a ready hop was dropped
win_blanked    1      out   with ``win_valid``, the sample was blanked
blank_counted  1      out   with ``win_valid``, blanked and counted
blank_enable   12     in    blanker settings from the register file,
                            taken at a hop's first window
blank_k        2      in
blank_t_min    12     in
blank_hold     6      in
blank_budget   10     in
=============  =====  ====  ==============================================

The parameter ``BLANKER`` (1) builds the scheduler with the blanker. The cost
measurement alone builds it with 0, without the blanker and with the
latency of six cycles.
