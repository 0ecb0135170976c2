Transforms
==========

``fft_dif_r22`` and ``ifft_dit_r22`` are 1,024-point radix-2\ :sup:`2`
single-path delay-feedback pipelines that take and give one complex sample
per clk_dsp cycle. The forward transform computes the in-place definition
"Forward transform" of the arithmetic section, with natural-order input and
bit-reversed output. The inverse transform computes "Inverse transform", with
bit-reversed input and natural-order output. Each correlator holds one
inverse transform, and ``forward_transform`` holds the only forward one.

Ports
-----

Both modules have the same ports.

=========  =========  =====  ==================================================
Port       Direction  Width  Meaning
=========  =========  =====  ==================================================
clk, rst   in         1      clk_dsp and its reset
in_valid   in         1      input sample present
in_first   in         1      position 0 of a frame, with ``in_valid``
in_re      in         18     input, real part, signed
in_im      in         18     input, imaginary part, signed
out_valid  out        1      output sample present
out_first  out        1      position 0 of a frame
out_re     out        18     output, real part, signed
out_im     out        18     output, imaginary part, signed
=========  =========  =====  ==================================================

Frames
------

A frame is 1,024 consecutive cycles of ``in_valid`` starting with
``in_first``, and consecutive frames start a multiple of 1,024 cycles apart.
Position ``t`` of the frame enters at cycle ``t`` after ``in_first``. While
``in_valid`` is low the input is ignored and zero enters the pipeline.

``out_first`` is asserted exactly ``LATENCY`` cycles after ``in_first``, and
``out_valid`` is high for the 1,024 positions of that frame, which leave in
position order. The pipeline runs freely, so a frame leaves at the same time whether
the next one follows at once, after a gap or never. ``LATENCY`` is a
localparam of each module and is 1,073 cycles in both.

Reset clears ``out_valid``, ``out_first`` and the position counters. Frames
in flight are lost, and the first output after reset is the frame of the
first ``in_first`` after it, which may come in the first cycle after reset
ends. The data outputs are not reset and carry no meaning while
``out_valid`` is low.

Structure
---------

Every stage carries the position of the sample it holds. The input register
sets position 0 at ``in_first`` and counts on every cycle, and each stage
derives its own position from its input's with a fixed offset, so a gap
between frames needs no special handling. A separate output counter is also
set at every ``in_first`` and reads zero whenever position 0 of a frame
reaches the output register. A frame is marked at the first zero after its
start and leaves at the second, which works because ``LATENCY`` lies between
1,024 and 2,048 cycles.

A butterfly stage of span ``D`` pairs positions ``i`` and ``i + D`` inside
every group of ``2D``. In the first half of a group the input is written
into the feedback delay of ``D`` cycles while the delay's output, the
differences of the previous group, goes out. In the second half the sum of
the delay's output and the input goes out and the difference goes into the
delay. A trivial rotation is applied in the stage's input register, to the
positions listed below. A twiddle stage forms ``e = n3 (k1 + 2 k2)`` from its
position inside the block of ``M`` and reads entry ``e (1024/M)`` of the
twiddle table.

=====  =====================  ==========  =====  ===============  ==========
Order  Forward stage          Span D      Shift  Rotation (-j)    Delay
=====  =====================  ==========  =====  ===============  ==========
1      butterfly              512         S_F_0                   EBR
2      butterfly              256         S_F_1  768 to 1,023     EBR
3      twiddle, M = 1,024     stride 1
4      butterfly              128         S_F_2                   EBR
5      butterfly              64          S_F_3  192 to 255       EBR
6      twiddle, M = 256       stride 4
7      butterfly              32          S_F_4                   LUT RAM
8      butterfly              16          S_F_5  48 to 63         LUT RAM
9      twiddle, M = 64        stride 16
10     butterfly              8           S_F_6                   registers
11     butterfly              4           S_F_7  12 to 15         registers
12     twiddle, M = 16        stride 64
13     butterfly              2           S_F_8                   registers
14     butterfly              1           S_F_9  3                registers
=====  =====================  ==========  =====  ===============  ==========

The rotation ranges are positions modulo ``4D``. The inverse transform runs the same blocks in the opposite order,
with conjugate twiddles and a rotation by +j.

=====  =====================  ==========  =====  ===============  ==========
Order  Inverse stage          Span D      Shift  Rotation (+j)    Delay
=====  =====================  ==========  =====  ===============  ==========
1      butterfly              1           S_I_9                   registers
2      butterfly              2           S_I_8  3                registers
3      twiddle, M = 16        stride 64
4      butterfly              4           S_I_7                   registers
5      butterfly              8           S_I_6  12 to 15         registers
6      twiddle, M = 64        stride 16
7      butterfly              16          S_I_5                   LUT RAM
8      butterfly              32          S_I_4  48 to 63         LUT RAM
9      twiddle, M = 256       stride 4
10     butterfly              64          S_I_3                   EBR
11     butterfly              128         S_I_2  192 to 255       EBR
12     twiddle, M = 1,024     stride 1
13     butterfly              256         S_I_1                   EBR
14     butterfly              512         S_I_0  768 to 1,023     EBR
=====  =====================  ==========  =====  ===============  ==========

Here the rotation ranges are positions modulo ``2D``.

The shifts ``S_F_0`` to ``S_F_9`` and ``S_I_0`` to ``S_I_9`` are taken from
``plc_params.vh``, which is included inside each module and found on the
include path (``rtl/generated``). The twiddle table is read with
``$readmemh`` from the file named by the define ``PLC_TWIDDLE_HEX``, which
defaults to ``rtl/generated/twiddle.hex`` relative to the directory in which
the tool runs.

Rounding
--------

Every butterfly output and twiddle product is rounded with ``RND`` (halves to
even) and saturated to 18 bits, exactly as the arithmetic section states. Two
points of the implementation are not obvious from the definition.

In a butterfly with shift 1, the round-up bit of a sum depends only on the
two low bits of both operands, so it is appended to both operands as a carry
and the sum needs one adder. The difference is formed as ``f + (-x)``, where
``-x`` is registered in 19 bits beside ``x`` in the stage's input register.
Its round-up bit then also depends only on the two low bits of the operands
and is the adder's only carry-in, so the difference needs one adder as well.
A halved sum always fits in 18 bits. Of the differences, only
``(2^17 - 1) - (-2^17)`` rounds to ``2^17``, and that case is clamped. With
a shift of 2 or more every result fits, and with shift 0 the
19-bit result is saturated.

In a twiddle stage the exact 37-bit sum is split into its quotient by 2^16
and a round-up bit, which are registered. The saturation limits are then
tested on the quotient and the round-up bit, so the increment runs beside
the comparison.

Latency
-------

=================  ======  =========================================
Stage              Count   Cycles
=================  ======  =========================================
input register     1       1
butterfly          10      span + 2 (input and output registers)
twiddle            4       7
output register    1       1
total                      1 + 1,023 + 20 + 28 + 1 = 1,073
=================  ======  =========================================

A twiddle stage takes 7 cycles: two input registers, multiplier operands,
products, sums, quotient and round-up bit, rounded result. The table address
is formed one cycle before the sample arrives, from the position that the
preceding butterfly will output next, and the table word is registered once
in the fabric before the multipliers, because the EBR clock-to-output takes
most of a cycle.

Memories and multipliers
------------------------

A feedback delay of 64 or more entries is one EBR of 36-bit words. It has a
write register, a read address three entries ahead of the write address and
an output register, so the EBR's slow clock-to-output sees a full cycle.
Delays of 16 and 32 use distributed RAM (27 TRELLIS_DPR16X4 in all) with the
same three registers, and shorter ones are shift registers.

The twiddle table has 768 entries of 36 bits. The stride-1 and stride-4
stages share one copy, a dual-port ROM in two EBRs. The stride-16 and
stride-64 stages share a copy in LUTs, which synthesis reduces to the 48 and
12 entries they address.

Each twiddle stage uses four MULT18X18D for ``ac``, ``bd``, ``ad`` and
``bc``, with registered operands and products. Every multiplier of the design
is a ``dsp_mult18`` instance, which under synthesis instantiates MULT18X18D
with its input and output registers on CLK0 and otherwise models the same two
registers. Yosys maps an inferred product to a multiplier without its
internal registers, and nextpnr does not move slice registers into it, so the
multiplier delay would lie between two long routes to slice registers.

=====================  ======  =====  ========  ====  ==========
Module                 LUTs    FFs    LUT RAM   EBR   MULT18X18D
=====================  ======  =====  ========  ====  ==========
``fft_dif_r22``        4,546   3,884  27        6     16
``ifft_dit_r22``       4,447   3,944  27        6     16
``forward_transform``  4,555   3,958  27        6     16
=====================  ======  =====  ========  ====  ==========

LUTs are the TRELLIS_COMB cells that nextpnr reports, which count each
carry cell twice.

Timing
------

Each module was synthesized alone and placed and routed out of context
for 133 MHz, a third above clk_dsp, with these commands (``forward_transform``
also reads ``rtl/fft_dif_r22.v``)::

    yosys -p "read_verilog -I rtl/generated rtl/<top>.v rtl/fft_butterfly.v \
        rtl/fft_delay.v rtl/fft_twiddle.v rtl/fft_twiddle_rom.v; \
        synth_ecp5 -nowidelut -top <top> -json <top>.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json <top>.json --freq 133 --threads 1 --seed <seed>

=====================  =========  =========  =========
Module                 Seed 1     Seed 2     Seed 3
=====================  =========  =========  =========
``fft_dif_r22``        158.6 MHz  157.8 MHz  160.7 MHz
``ifft_dit_r22``       158.3 MHz  160.9 MHz  158.8 MHz
``forward_transform``  167.4 MHz
=====================  =========  =========  =========

The worst paths run through a butterfly's adders, from its input register
or feedback delay into the input register of the delay.

Forward transform wrapper
-------------------------

``forward_transform`` takes the window stream, sign-extends ``win_sample``
into the real input of ``fft_dif_r22`` with a zero imaginary part, and gives
the spectrum stream of the unit boundaries section. Its ports are the
signals of the window stream (``win_*``) and of the spectrum stream
(``fft_*``) with ``clk`` and ``rst``, and five inputs from the register file:
``thresh`` (``THRESH0`` to ``THRESH3``, mode ``m`` at bits ``[32m+31:32m]``),
``alpha``, ``epoch_hops``, ``mask_ratio`` and ``hold_hops``.

The window header (channel, start, inv_first, inv_end) is written into a
two-entry queue at ``win_first`` and read at the transform's ``out_first``.
The five register inputs are written into the same entry at the same edge,
which is where a window takes its configuration settings, and leave on
``fft_thresh``, ``fft_alpha``, ``fft_epoch_hops``, ``fft_mask_ratio`` and
``fft_hold_hops``. Two entries suffice because windows start at least 1,024
cycles apart and ``LATENCY`` is below 2,048 cycles. Every output is
registered once more, so ``fft_first`` follows ``win_first`` by 1,074
cycles. The header outputs are loaded with ``fft_first`` and hold until the
next one. Reset clears the queue pointers, ``fft_valid``, ``fft_first`` and
the header outputs other than the settings.

Verification
------------

Both transforms and the wrapper were simulated in Icarus and compared bit
for bit with the model's ``fft_fwd`` and ``fft_inv`` on random full-scale,
small and saturating frames. The runs covered back-to-back frames, a lone
frame followed by silence, gaps of 1,024 to 3,072 cycles, a random first
start after reset, a reset in mid-frame followed by a frame in the first
cycle after it, a reset while a frame leaves, and a second shift schedule
with shifts 0 to 3. The contents of the twiddle EBRs in the synthesized
netlist were compared with the table. The netlist itself was not simulated,
and no formal check of the transforms has been made.
