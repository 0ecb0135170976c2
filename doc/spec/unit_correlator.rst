Mode correlator
===============

``mode_correlator`` computes the correlator of the arithmetic section for one
band-plan mode. The core has four instances, ``MODE`` 0 to 3, all fed by the
same weighted stream. Each instance multiplies the stream by its template,
transforms the product back with its own ``ifft_dit_r22``, searches the lag
power for the peak and then refines the peak with two sequential dividers
while the next window streams. Every stage has a fixed length, so every
window gives exactly one ``det_done`` at a fixed distance from its
``y_first``, and the four instances stay in lockstep.

The stream reaches the instances through a registered fan-out of two levels
in ``plc_core``, one register per pair of instances and then one per
instance, which delays it by 2 cycles. The thresholds enter the fan-out
from the forward transform's ``fft_thresh``, which holds the window's values
from its ``fft_first`` to the next one and so covers the noise estimator's
``y_first`` 74 cycles later. A pair register carries the thresholds of its
two instances and an instance register only its own. The registers are
marked to be kept, because synthesis would otherwise merge the instances'
identical input registers into one flop that drives all four.

Parameters
----------

============  =================  ================================================
Parameter     Default            Meaning
============  =================  ================================================
MODE          0                  band-plan mode, 0 to 3
TEMPLATE_DIR  ``rtl/generated``  directory of ``pm<MODE>.hex``, relative to the
                                 directory in which the tool runs
============  =================  ================================================

The symbol length ``MODE_L_<MODE>``, the neighbour distance
``INTERP_D_<MODE>`` (``d`` below), ``Z_SHIFT`` and ``M_SHIFT`` come from
``plc_params.vh``, which is included inside the module. The threshold comes
with the window header on ``y_thresh``, not from ``THRESH_<MODE>``, because
the register file owns it and the forward transform takes it when the
window's first sample enters the transform.

Ports
-----

==============  =========  =====  ====================================================
Port            Direction  Width  Meaning
==============  =========  =====  ====================================================
clk, rst        in         1      clk_dsp and its reset
y_valid         in         1      weighted stream, position order
y_first         in         1      position 0, header valid
y_re, y_im      in         18     ``Y`` at the position, signed
y_channel       in         4      header: channel
y_start         in         48     header: window start tick ``S``
y_inv_first     in         11     header: first invalid position, 1,024 if none
y_inv_end       in         11     header: one after the last invalid position, 0 if none
y_thresh        in         32     header: ``THRESH[MODE]`` taken when the window entered
                                  the forward transform
y_done          in         1      the cycle after position 1,023
y_norm          in         192    ``D`` of every mode with ``y_done``, mode ``m`` at
                                  bits ``48 m + 47 : 48 m``
det_done        out        1      the window is finished, once per window
det_hit         out        1      ``M >= y_thresh`` of the window and at least one lag is
                                  valid
det_channel     out        4      channel of the window
det_start       out        48     ``S``
det_lag         out        10     refined lag ``lag``
det_frac        out        6      signed fraction in 1/50 tick, -25 to 25
det_metric      out        32     ``M``
==============  =========  =====  ====================================================

The record fields hold their values until the next ``det_done``. Reset
clears them together with ``det_done`` and ``det_hit``.

Pipeline
--------

=================  ======================  ============================================
Stage              Module                  Cycles
=================  ======================  ============================================
template product   ``correlator_product``  7
inverse transform  ``ifft_dit_r22``        ``LATENCY`` of that module
lag power          ``correlator_power``    3
peak search        ``correlator_peak``     1,027 from lag 0 to the end of the search
refinement         ``correlator_refine``   ``24 + 2 max(48, 37 + M_SHIFT)``, which is
                                           158 for ``M_SHIFT`` = 30
=================  ======================  ============================================

``det_done`` therefore follows the instance's own ``y_first`` input by
``LATENCY + 1061 + 2 max(48, 37 + M_SHIFT)`` cycles, which is 2,268 cycles with
the present inverse transform (``LATENCY`` = 1,073) and constants. Counted
from the noise estimator's ``y_first``, the fan-out adds 2 cycles. The refinement takes
far less than the 1,024 cycles between windows, so back-to-back windows never
wait.

The template ROM (``pm<MODE>.hex``, one 36-bit word ``{re, im}`` per bin) is
indexed by bin, and the product stage reads it at ``bitrev(t)`` for position
``t``. It occupies two EBRs. The read is addressed from the position of the
next cycle, and the word is then registered in the fabric before the
multipliers. Every multiplier has registered operands and a registered
product. The four products of ``Y conj(PM)`` are summed exactly
in 38 bits, and the rounding adds ``2^(Z_SHIFT-1) - 1`` plus bit
``Z_SHIFT`` of the sum before the shift, which rounds halves to even.

Window queue
------------

The header of a window is written into a four-entry queue at ``y_first`` and
its ``D`` at the following ``y_done``. The peak search reads the invalid-range
bounds when lag 0 of the same window reaches it, and the refinement reads
channel, start, threshold and ``D`` when the search ends. A window holds its
entry for ``LATENCY + 1037`` cycles, so four entries suffice while ``LATENCY`` stays
below 3,060 cycles. A ``y_done`` that does not follow a ``y_first`` (for
example the tail of a window cut by reset) is ignored, so the header and
``D`` queues cannot slip against each other.

Peak search
-----------

Lags arrive in natural order, one a cycle. A lag is searched only if
``n <= 1024 - L`` and either ``n + L <= INV_FIRST`` or ``n >= INV_END``. A new
maximum needs a strictly larger ``A``, so the lowest lag wins a tie. The
search keeps the powers of the last ``d`` lags in a shift register. With a new
maximum it stores the oldest of them as ``a`` and takes the power of lag
``n* + d`` as ``c`` when that lag arrives. The register requires ``d >= 2``,
and because ``d < L``, lag ``n* + d`` is never beyond lag 1,023. For
``n* < d`` the neighbour ``a`` is ``A[1024 + n* - d]``, which arrives among
the last ``d`` lags of the window, so it is selected from the shift register
one cycle after lag 1,023.

The compare for a lag is made one cycle before the lag is searched, against
both the current maximum and the lag ahead of it, and a flag that records
whether that lag became the maximum picks the right result. The registers of
the maximum are then enabled by flops and a few gates only.

When no lag is valid the record carries ``n* = 0``, ``frac = 0``, ``M = 0``
and no hit, whatever the threshold.

Refinement
----------

Both dividers are restoring dividers that produce one quotient bit every two
cycles, and both start on the same cycle. In the first cycle of a bit the
trial difference of the shifted remainder and the divisor is registered. In
the second its sign selects the new remainder and enters the quotient. The
dividend is shifted in its own register and the quotient is built in a
separate output register, which holds its value until the next start. A
divider of an ``N``-bit dividend therefore finishes ``2 N`` cycles after its
start, and the refinement reads both quotients once the longer one is
complete. Every step is decoded a cycle early into a flop, and each divider
has its own start flop, so no step decode sits in front of the divider
registers. The metric's saturation test is registered and applied one step
after its quotient is complete. The constant product ``50 d |a - c|`` is
formed first by shift and add over ten cycles, so no multiplier is used.

========  ==========================  =============  ===========================
Divider   Dividend                    Divisor        Width
========  ==========================  =============  ===========================
fraction  ``50 d |a - c| + den``      ``2 den``      48 by 40 bits
metric    ``b 2^M_SHIFT``             ``max(D, 1)``  ``37 + M_SHIFT`` by 48 bits
========  ==========================  =============  ===========================

The fraction quotient is used only when ``den > 0`` and is clamped to
``25 d``. ``den <= 0`` gives ``q = 0``. ``den`` is 40 bits signed because an
invalid neighbour can exceed ``b``. The offset ``off`` (``q``, negated when
``a > c``) then moves the lag by ``floor((off + 25) / 50)`` whole lags, found
by comparing ``off`` with the constants ``50 k - 25``. The moved lag is
clamped to 0 to 1,023, and ``frac = off - 50 (lag - n*)`` is clamped to
-25 to 25.

The metric quotient saturates to ``2^32 - 1`` when any bit above bit 31 is
set. A negative ``M_SHIFT`` is also accepted. The metric is then
``floor(b / (max(D, 1) 2^-M_SHIFT))``, computed as
``floor((b >> -M_SHIFT) / max(D, 1))``, which is the same integer. The model
accepts only a non-negative ``M_SHIFT``, so the negative case has not been
compared with it.

Resources
---------

One instance with the present inverse transform uses 22 multipliers (4 in
the product, 16 in the inverse transform and 2 in the lag power) and 8 EBRs,
2 of them for the template.
