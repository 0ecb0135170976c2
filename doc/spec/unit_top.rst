Top level, clocks and resets
============================

``plc_top`` holds the I/O cells, the two PLLs, the reset logic
(``clock_reset``) and one instance of ``plc_core``, which contains every unit.
It has no other logic. Its ports are the pins of the pin plan.

Clocks
------

==========  ==========  ====================================  ============================
Clock       Frequency   Source                                Logic
==========  ==========  ====================================  ============================
clk_dsp     100 MHz     PLL A CLKOP                           signal processing, register
                                                              file, ring writer
clk_sdram   133.33 MHz  PLL A CLKOS                           SDRAM controller and capture
                                                              reader, ``sdram_clk``
clk_tx      125 MHz     PLL B CLKOP                           MAC transmit, RGMII data
clk_tx90    125 MHz     PLL B CLKOS, 90 degrees after clk_tx  RGMII TXC only
clk_rx      125 MHz     ``rgmii_rxc`` on PCLKT0_0             MAC receive
clk_adc[a]  16 MHz      ``adc_dco_p[a]`` on a PCLK pair       lane capture and deframing
==========  ==========  ====================================  ============================

Both PLLs take the 25 MHz reference ``clk_ref`` from the ULC_GPLL1T_IN pin and
feed back from CLKOP. The reference frequency is an assumed board figure.
PLL A is placed at the upper left corner (``EHXPLL_UL``), the only PLL that
the pin reaches on its dedicated path. PLL B is placed by nextpnr, and its
reference travels through general routing, which adds jitter to clk_tx.

=====  ========  =========  ==========  ======  ==================  ====  ======  ======
PLL    CLKI_DIV  CLKFB_DIV  VCO         Output  Clock               DIV   CPHASE  FPHASE
=====  ========  =========  ==========  ======  ==================  ====  ======  ======
A      1         4          800 MHz     CLKOP   clk_dsp, 100 MHz    8     7       0
A                                       CLKOS   clk_sdram, 133.33   6     5       0
B      1         5          625 MHz     CLKOP   clk_tx, 125 MHz     5     4       0
B                                       CLKOS   clk_tx90, 125 MHz   5     5       2
=====  ========  =========  ==========  ======  ==================  ====  ======  ======

The VCO runs at 25 MHz x CLKFB_DIV x CLKOP_DIV / CLKI_DIV, so 800 MHz for PLL A
(the top of the ECP5 VCO range) and 625 MHz for PLL B. An output has zero phase
when CPHASE equals DIV - 1. Every CPHASE step above that delays it by one VCO
period and every FPHASE step by an eighth of one. clk_tx90 is therefore
delayed by 1.6 ns + 2 x 0.2 ns = 2.0 ns, a quarter of its 8 ns period. nextpnr
derives the constraints of all four PLL outputs from these settings and the
25 MHz constraint on ``clk_ref``.

I/O cells
---------

=====================================  =======  =========  ==================================================
Pins                                   Cell     Clock      Core signals
=====================================  =======  =========  ==================================================
``adc_d_p[c]``                         IDDRX1F  clk_adc    ``adc_lane_rise[c]``, ``adc_lane_fall[c]``
``adc_fco_p[a]``                       IDDRX1F  clk_adc    ``adc_fco_rise[a]``, ``adc_fco_fall[a]``
``rgmii_rxd``, ``rgmii_rx_ctl``        DELAYG,  clk_rx     ``rgmii_rxd_rise/fall``, ``rgmii_rxctl_rise/fall``
                                       IDDRX1F
``rgmii_txd``, ``rgmii_tx_ctl``        ODDRX1F  clk_tx     ``rgmii_txd_rise/fall``, ``rgmii_txctl_rise/fall``
``rgmii_txc``                          ODDRX1F  clk_tx90   none (high, then low)
``sdram_clk``                          ODDRX1F  clk_sdram  none (low, then high)
``mdio``, ``adc_sdio``, ``sdram_dq``   BB       none       ``_o``, ``_oe``, ``_i``
=====================================  =======  =========  ==================================================

Lane ``c`` is captured on the bit clock of ADC ``c / 4``. An IDDRX1F presents,
at a rising edge of its clock, the bit taken at the previous rising edge on
``_rise`` and the bit taken at the falling edge after it on ``_fall``, so
``_rise`` holds the earlier bit of the pair. An ODDRX1F sends the ``_rise``
value taken at a rising edge during the high half of that cycle and the
``_fall`` value during the low half. ``sdram_clk`` is therefore clk_sdram
inverted, and ``rgmii_txc`` leads into the middle of each data bit. The RGMII
receive path relies on the PHY's internal receive delay of about 2 ns on
``rgmii_rxc``. Each data and control pin passes a DELAYG in SCLK_CENTERED
mode ahead of its IDDRX1F, which offsets the insertion delay of the clock
(pin plan, Interface timing budgets). The SDRAM
outputs and DQ output enables are marked ``syn_useioff`` in ``plc_top`` so
that their last flops are packed into the I/O cells, and the floorplan script
stops the run when one of them is not. Other pins pass straight between
their buffers and ``plc_core``.

Resets
------

Every domain has an active-high reset from a two-flop synchronizer
(``reset_sync``). It is asserted asynchronously and released on the second
rising edge of the domain's own clock after its cause has gone.

===========  =================================================================
Reset        Asserted by
===========  =================================================================
rst_dsp      board reset
rst_sdram    board reset, ``soft_reset_sdram``
rst_tx       board reset, PLL B unlocked, ``soft_reset_tx``
rst_rx       board reset, ``soft_reset_rx``
rst_adc[a]   board reset, ``soft_reset_adc[a]``
===========  =================================================================

The board reset is the filtered ``reset_n`` pin. The pin passes a two-flop
synchronizer in clk_dsp, and a new level is taken only after it has stayed
for 64 consecutive cycles (640 ns), so shorter pulses are ignored. The board
reset is also asserted, asynchronously, while PLL A is unlocked, which holds
every domain in reset. It is asserted after configuration until PLL A has
locked and the pin has been high for 64 cycles.

The soft reset requests are register bits of ``plc_core`` in clk_dsp. They
must be driven straight from a flop, without logic after it, because they
assert another domain's reset asynchronously and a glitch would reset it.
A domain whose clock has stopped (a lost ADC) still enters reset at once
when its reset is asserted, and leaves it on the second edge after its clock
returns. What a reset of each domain does is given in Domain resets.

Every unit takes its domain's reset synchronously, as a clear at the clock
edge. The ADC deserializers take ``rst_adc`` itself, and every other unit
takes a registered copy (table below). A copy is set asynchronously by the
reset or copy that it copies and is cleared at a clock edge. Each user
therefore sees its reset asserted at the first edge of its clock after the
reset is asserted, also when that clock was stopped, and released at an
edge like any data path in its domain. A flop whose clock stops is cleared
on the first edge after its clock returns, while its reset is still held.

The synchronizer stages, the board reset filter, the copies, the read-side
handshake flops of the FIFOs (Report path and register file, Dual-clock
FIFO) and the write-side ones of the received-commands FIFO (Host link) are
the only flops with an asynchronous set or reset. Each
powers up at the value that its set or reset gives, so every domain is in
reset before the first edge of its clock. Because assertion does not wait
for an edge, the flops of one unit can take the reset one edge apart, which
does no harm because the reset lasts at least two edges.

================================  =======================  ============================================
Copy                              Made in                  Users
================================  =======================  ============================================
``dsp_reset[33:0]``               ``plc_core``             one per clk_dsp unit or part
``tx_reset[3:0]``                 ``plc_core``             read sides of the report and response
                                                           FIFOs, ``sdram_ring``, ``host_transmit``
``rx_reset``                      ``plc_core``             ``host_receive``
``sdram_reset[6:0]``              ``sdram_ring``           controller (two), block FIFO read side,
                                                           capture reader, capture FIFO write side,
                                                           destination sides of both handshakes
``dsp_reset[4:0]``                ``sdram_ring``           writer, block FIFO write side, source
                                                           sides of both handshakes, ring status
``tx_reset[0]``                   ``sdram_ring``           capture FIFO read side
``reset_copy[1:0]``               ``host_link``            bridge, register file
``header_reset``                  ``forward_transform``    header queue and outputs
``front_reset``                   ``fft_dif_r22``          input register, butterflies 0 to 4,
                                                           twiddles 0 and 1
``back_reset``                    ``fft_dif_r22``          butterflies 5 to 9, twiddles 2 and 3,
                                                           output register
``mac_reset``                     ``host_receive``         ``mac_rx``
``write_reset``                   ``host_receive``         received-commands FIFO write side
``read_reset``                    ``host_receive``         received-commands FIFO read side
``mac_reset``                     ``host_transmit``        ``mac_tx``
``select_reset``                  ``host_transmit``        source select
``toggle_reset``                  ``host_transmit``        frame toggle
================================  =======================  ============================================

``sdram_ring`` copies the raw ``rst_sdram`` and the ``plc_core`` copies of
``rst_dsp`` and ``rst_tx``. ``host_link``, ``host_receive``,
``host_transmit`` and the forward transform copy their ``plc_core`` copy.
One flop that reached every clk_dsp flop spent most of a cycle in routing,
the extra level in the host units and the ring keeps the reset out of their
enables, and the transform's pipeline spans the top of the die and the
header queue sits beside the noise estimator. Every copy is
released one edge after the signal that it copies, so the parts of a unit
leave reset together and the units of a domain at most one cycle apart.

Clock-domain crossings
----------------------

=================================  ===========  =============  ===============================================
Crossing                           From         To             Method
=================================  ===========  =============  ===============================================
Board reset pin                    pin          clk_dsp        two flops, 64-cycle filter
Board reset, PLL lock, soft reset  clk_dsp      every domain   reset synchronizer
ADC lanes and frame                pins         clk_adcN       IDDRX1F on the ADC's own bit clock
RGMII receive                      pins         clk_rx         IDDRX1F on the PHY's own clock
TXC launch                         clk_tx       clk_tx90       none, the TXC cell has constant data
ADC samples                        clk_adcN     clk_dsp        holding register stable for one frame, toggle
                                                               through two flops
ADC activity                       clk_adcN     clk_dsp        divided-clock toggle through two flops
Zero-crossing inputs               pins         clk_dsp        two flops and deglitch filter
Ring writes                        clk_dsp      clk_sdram      two-entry block FIFO in EBR, Gray entry
                                                               pointers through two flops on each side
Capture commands                   clk_dsp      clk_sdram      request and acknowledge through two flops
                                                               each, fields held stable while the request
                                                               is asserted
Ring and capture status            clk_sdram    clk_dsp        the same handshake, fields held stable from
                                                               the acknowledge until the next request
Capture data                       clk_sdram    clk_tx         asynchronous FIFO of two frames, committed
                                                               per frame
Reports                            clk_dsp      clk_tx         asynchronous FIFO, committed per frame
Register responses                 clk_dsp      clk_tx         asynchronous FIFO, committed per frame
Received commands                  clk_rx       clk_dsp        FIFO of 4 KB in EBR, frame committed after
                                                               FCS. Committed pointer published one word
                                                               per cycle, Gray through two flops
Received frames dropped            clk_rx       clk_dsp        toggle per frame, one for FCS errors and one
                                                               for the rest, through two flops
Frames counted in FRAMES_SENT      clk_tx       clk_dsp        toggle per report or response frame sent
                                                               whole, through two flops
Frames counted in                  clk_tx       clk_dsp        toggle per capture frame sent whole,
CAPTURE_FRAMES_SENT                                            through two flops
FIFO reset handshake               both ways    both ways      request and acknowledge, two flops each
Frame activity for the lamps       clk_tx       clk_dsp        toggle per frame through two flops
Domain resets for the lamps        each domain  clk_dsp        levels through two flops
=================================  ===========  =============  ===============================================

Every asynchronous FIFO passes its Gray-coded pointers through two flops
into the other clock. ``FRAMES_SENT`` and ``CAPTURE_FRAMES_SENT`` are
counted from two toggles at the transmitter (Host link and register bridge,
Transmit).

No other signal may cross between domains, and no multicycle or false path
is used. The routed delay of every crossing is read from the "Max delay"
lines of the place-and-route log and must be shorter than the period of the
faster of its two clocks (7.5 ns for clk_sdram, 8 ns for clk_tx and clk_rx,
10 ns for clk_dsp with clk_adcN). A path between a pin and a flop, which the
log shows as ``<async>``, is bounded by the period of its one clock.

The committed seed of release 1.4 (seed 1, commit b2f92a8, timing record,
Release 1.4) routes the crossings as follows. nextpnr reports the worst path
of each pair of clocks. The SDRAM data balls reach only the input registers
of their I/O cells, which nextpnr does not time, so the last row gives the
routed path from those registers into the controller's capture flops
(``flow/sdram_io_report.py``).

===============  ===============  ==================  ==========
From             To               Delay (ns)          Bound (ns)
===============  ===============  ==================  ==========
clk_dsp          clk_sdram        4.97                7.5
clk_dsp          clk_tx           3.18                8.0
clk_dsp          clk_rx           2.73                8.0
clk_dsp          clk_adc0 to 2    2.94, 3.26, 2.78    10.0
clk_sdram        clk_dsp          2.18                7.5
clk_sdram        clk_tx           1.59                7.5
clk_tx           clk_dsp          1.98                8.0
clk_tx           clk_sdram        1.97                7.5
clk_rx           clk_dsp          1.38                8.0
clk_adc0 to 2    clk_dsp          1.45, 1.82, 1.92    10.0
pins             clk_dsp          5.13                10.0
clk_dsp          pins             7.66                10.0
sdram_dq inputs  clk_sdram        1.35 to 2.41        7.5
===============  ===============  ==================  ==========

Every SDRAM output leaves from its I/O register, so clk_sdram has no fabric
path to a pin.

Core ports
----------

``plc_core`` takes its port list from ``rtl/plc_core_ports.vh``. Inputs
from I/O cells are in the domain of the cell's clock. A port marked both is
an ``_o``, ``_oe`` and ``_i`` triple of one pin.

========================  =====  ====  =========  ===========================================
Port                      Width  Dir   Domain     Meaning
========================  =====  ====  =========  ===========================================
clk_dsp, rst_dsp          1      in    clk_dsp    clock and reset
clk_sdram, rst_sdram      1      in    clk_sdram  clock and reset
clk_tx, rst_tx            1      in    clk_tx     clock and reset
clk_rx, rst_rx            1      in    clk_rx     clock and reset
clk_adc, rst_adc          3      in    clk_adcN   bit clock and reset of each ADC
soft_reset_sdram          1      out   clk_dsp    reset request, straight from a flop
soft_reset_tx             1      out   clk_dsp    reset request, straight from a flop
soft_reset_rx             1      out   clk_dsp    reset request, straight from a flop
soft_reset_adc            3      out   clk_dsp    reset request per ADC, straight from a flop
adc_fco_rise, _fall       3      in    clk_adcN   frame lane bit pair per ADC
adc_lane_rise, _fall      12     in    clk_adcN   data lane bit pair per channel
adc_sclk                  1      out   clk_dsp    ADC control port clock
adc_sdio_o, _oe, _i       1      both  clk_dsp    ADC control port data, output enable high
adc_cs_n                  3      out   clk_dsp    ADC chip selects
zc                        3      in    none       zero-crossing inputs, not synchronized
rgmii_txd_rise, _fall     4      out   clk_tx     transmit nibble per edge
rgmii_txctl_rise, _fall   1      out   clk_tx     transmit control per edge
rgmii_rxd_rise, _fall     4      in    clk_rx     receive nibble per edge
rgmii_rxctl_rise, _fall   1      in    clk_rx     receive control per edge
mdc                       1      out   clk_dsp    management clock
mdio_o, _oe, _i           1      both  clk_dsp    management data, output enable high
phy_reset_n               1      out   clk_dsp    PHY reset
sdram_cke, _cs_n, _ras_n  1      out   clk_sdram  clock enable and commands
sdram_cas_n, _we_n        1      out   clk_sdram  commands
sdram_ba                  2      out   clk_sdram  bank address
sdram_a                   13     out   clk_sdram  address
sdram_dqm                 2      out   clk_sdram  byte masks
sdram_dq_o, _oe           16     out   clk_sdram  write data and per-bit output enable
sdram_dq_i                16     in    clk_sdram  read data, unregistered
led                       4      out   clk_dsp    status LEDs
========================  =====  ====  =========  ===========================================

Simulation models
-----------------

``sim/primitives/ecp5_sim.v`` holds behavioural models of EHXPLLL, IDDRX1F,
ODDRX1F, DELAYG and BB for simulation only. Synthesis uses the cells of
Yosys. The DELAYG model delays its input by the tap count that nextpnr writes
for its mode, at 25 ps a tap.

The PLL model measures the reference period, asserts LOCK after 16 reference
edges and then runs every enabled output at the period and phase given by
its settings, all starting from one reference edge. It does not follow a
later change of the reference, and it never loses lock when the reference
stops. The I/O cell models follow the bit order above with exactly one
clock of latency, which the real cells need not match. The models carry
their own ```timescale`` of 1 ns / 1 ps, so Verilator needs ``--timing`` and
``--timescale 1ns/1ps`` for the rest of the design.

Implementation flow
-------------------

===============  ===========================================================
Target           Action
===============  ===========================================================
make lint        Verilator ``--lint-only -Wall`` of ``rtl/`` with the models
make synth       Yosys ``synth_ecp5 -nowidelut`` of ``plc_top``, with
                 ``PLC_GEN_DIR`` set to the absolute path of ``rtl/generated``
make pack        nextpnr ``--pack-only`` with the constraint file
make pnr         nextpnr place and route, static placer, router2, seed ``SEED``
                 (default 1), the multiplier floorplan, report, routed
                 netlist and placement picture
make pnr-seeds   seeds 1 to 4, then a summary of every clock per seed
make bit         ecppack of the seed's routed configuration, if the seed passes
make pins-check  pin plan against the constraint file, the top level and
                 the device database
===============  ===========================================================

Every output lands in ``build/flow/``. nextpnr fails on an unconstrained port
and on a missed clock constraint, because no option that allows either is
used. It routes with router2, because router1 stopped converging on the full
design. ``make pnr-seeds`` fails unless seed 1 and at least one other seed
meet every clock with no hold violation and every crossing within the bound
above. The placement picture draws one block per tile in the colour of the
unit with the most cells there, with I/O in green, clock cells in yellow, EBR
in blue and multipliers in red, and a text file beside it gives the colour of
every unit.

Floorplan
---------

The device has three rows of 52 multipliers. ``flow/floorplan.py`` runs in
nextpnr before placement and gives every multiplier a fixed site in its
unit's stretch of a row. The placer then gathers each unit's logic around its
multipliers. Without it, the placer spread each correlator's multipliers
along whole rows, and the routes from a multiplier to its own registers
reached 5 ns each way.

=====  ==========  ===========================================================
Row    Sites       Units
=====  ==========  ===========================================================
top    14 to 29    forward transform (16)
top    30 to 37    noise estimator (6), overlap scheduler (1)
2nd    0 to 21     mode correlator 0 (22)
2nd    30 to 51    mode correlator 1 (22)
3rd    0 to 21     mode correlator 2 (22)
3rd    30 to 51    mode correlator 3 (22)
=====  ==========  ===========================================================

Sites are counted from the left within a row. The forward transform and the
noise estimator then sit along the top row, and each correlator takes one
quarter of the middle and lower part of the die. The script stops the run
when a unit has more multipliers than its stretch or a multiplier belongs to
no stretch.

Two more constraints keep the SDRAM ring together. The SDRAM pins take the
lower halves of the left and right edges (commands in bank 6, data in bank
3), so the ring's clk_sdram logic spans the bottom of the die.

===================  =======================  ==========================================
Cells                Place                    Reason
===================  =======================  ==========================================
capture FIFO block   bottom EBR row, nearest  The FIFO's write side closes a clk_sdram
RAMs                 three quarters of its    loop with the reader. Placed at the middle
                     width                    of the row, the router diverged on every
                                              seed.
controller and       x 18 to 112, y 70 to 94  Left free, the placer put parts of the
capture reader                                reader up to 25 rows above the rest, and
logic                                         its enables crossed the die. The seeds
                                              that missed clk_sdram did so on such paths.
===================  =======================  ==========================================

The band holds about 4,100 cells of the ring in a region of about 2,400
logic tiles, so it leaves room for the arbiter, framer and register file,
which also gather at the bottom. The writer is left free, because it takes
its samples in clk_dsp from the aligner.
