ADC lane deserializer
=====================

``adc_deserializer`` turns the four data lanes and the frame lane of one ADC
into 16-bit words. There is one instance per ADC, clocked by that ADC's bit
clock (clk_adc, 16 MHz) and reset by its own ``rst``. It aligns words on the
frame lane, puts the four samples of one sampling instant into a holding
register and toggles ``frame_toggle`` once per word. The sample aligner takes
the register across to clk_dsp.

Lane format
-----------

The ADC is assumed to send the following format. The settings that select it
belong to the ADC's control port.

===========================  =====================================================
Item                         Assumption
===========================  =====================================================
Bit clock (DCO)              16 MHz, centre-aligned with the data, so both edges
                             sample in the middle of a bit
Lane rate                    32 Mb/s, one bit on each edge of the bit clock
Word                         16 bits, MSB first, two's complement
Frame lane (FCO)             high for the first 8 bit times of each word and low
                             for the last 8, its edges on word boundaries
Word phase                   a word may start on either edge of the bit clock
Latency                      20 sample periods from the sampling instant to the
                             first bit of its word (assumed, not read from a
                             datasheet)
Oscillator                   the three ADCs share one sampling oscillator
===========================  =====================================================

Each pin passes an IDDRX1F in the top level. Every cycle of clk_adc the unit
receives one bit pair per lane, in which bit 1 (``_rise``) is the earlier
bit in time and bit 0 (``_fall``) the later one.

Operation
---------

The pairs are registered once and shifted into a 17-bit history per lane and
one for the frame lane, two bits a cycle, newest bit at index 0. A word has
ended when 16 consecutive frame bits read ``1111 1111 0000 0000`` from oldest
to newest. Because the word boundary may fall between the two bits of a pair,
the pattern is compared at offset 0 (bits 15 to 0) and at offset 1 (bits 16
to 1), and exactly one of the two can match in any cycle. On a match the four
lane words at the same offset are loaded into ``samples`` (lane ``l`` at bits
``16 l + 15`` to ``16 l``, the oldest bit as MSB) and ``frame_toggle``
inverts.

There is no lock state. Every word is checked against the frame pattern on
its own, so a word with a damaged frame bit is dropped and the next good word
is delivered at its usual time. ``frame_toggle`` changes at the third rising
edge of clk_adc after the IDDRX1F presents the pair that holds the word's last
bit. ``samples`` then stays unchanged for 8 cycles of clk_adc (500 ns), until
the next word.

``activity_toggle`` is bit 2 of a free-running 3-bit counter, so it changes
every 4 cycles of clk_adc (250 ns) for as long as the clock runs and the
domain is out of reset.

Reset
-----

``rst`` clears the input registers, the histories and the activity counter.
It leaves ``samples`` and ``frame_toggle`` alone, because a change of either
would look like a delivery to the aligner. Both start at zero after
configuration. No word is delivered during reset, and the first word after it
is the first one whose 16 frame bits all arrived after the reset ended.

A gap in the bit clock shorter than a word loses the word that spans it,
because its frame bits no longer form the pattern. A gap of exactly a whole
number of words is not seen by the frame check, and the aligner's activity
monitor sees only gaps longer than its timeout.

Ports
-----

================  =====  ====  =====================================================
Port              Width  Dir   Meaning
================  =====  ====  =====================================================
clk               1      in    ADC bit clock (clk_adc)
rst               1      in    reset, synchronized to clk
lane_pairs        8      in    bit pair of lane ``l`` at ``[2 l + 1 : 2 l]``, bit
                               ``2 l + 1`` the earlier
frame_pair        2      in    bit pair of the frame lane, bit 1 the earlier
samples           64     out   holding register, lane ``l`` at ``[16 l + 15 : 16 l]``
frame_toggle      1      out   inverts when a new word is in ``samples``
activity_toggle   1      out   inverts every 4 cycles of clk
================  =====  ====  =====================================================

``samples``, ``frame_toggle`` and ``activity_toggle`` come straight from flops
and cross to clk_dsp. The holding register needs no synchronizer because the
aligner reads it at least three clk_dsp cycles after it sees the toggle, and
the register is stable for 500 ns after that toggle.
