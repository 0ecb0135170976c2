Pin plan
========

The front end uses 104 of the 205 I/O balls of the LFE5U-85F in the CABGA381
package. The balls, banks, pairs and site functions below were read from the
Trellis database of the LFE5U-85F for this package, and the pinout is frozen.
No signal may move to another ball, because the board is already laid out.
The constraint file ``constraints/plc.lpf`` carries exactly the pin table at
the end of this page, and ``make pins-check`` holds the two, the ports of
``plc_top``, the board's bank voltages and the device database to the rules
under Checks.

Banks
-----

====  ===============  =====  =====  ====  ==============================================
Bank  Side             VCCIO  Balls  Used  Signals
====  ===============  =====  =====  ====  ==============================================
0     top, left half   2.5 V  27     10    25 MHz reference, RGMII receive, MDC, MDIO,
                                           PHY reset
1     top, right half  2.5 V  33     6     RGMII transmit
7     left, upper      2.5 V  32     24    ADC0 and ADC1, 12 LVDS pairs
2     right, upper     2.5 V  34     17    ADC2, 6 LVDS pairs, ADC serial control port
6     left, lower      3.3 V  33     20    SDRAM address, bank address and command
3     right, lower     3.3 V  33     27    SDRAM clock, data and masks, zero-crossing
                                           inputs, board reset, status LEDs
8     bottom           3.3 V  13     0     configuration only
====  ===============  =====  =====  ====  ==============================================

The VCCIO of each bank is fixed by the board. The requirements estimate about
120 used pins. The signals of the design come to 104 balls (18 LVDS pairs,
39 SDRAM pins, 12 RGMII pins and 17 other single-ended pins), which leaves
101 balls free.

The SDRAM cannot sit on the bottom edge of the die. In this package that edge
carries only bank 8, whose 13 balls all have configuration functions (the
SPI flash data, chip select and control pins), while a 16-bit SDR SDRAM needs
39 pins (13 address, 2 bank address, 5 command and clock enable, 16 data,
2 masks and the clock). The SDRAM therefore uses the lower halves of the left
and right edges, banks 6 and 3, with 33 balls each. Address, bank address and
command take 20 balls of bank 6. Data, masks and the clock take 19 balls of
bank 3, which also holds the zero-crossing inputs, the board reset and the
LEDs (8 balls).

SDRAM clock bank
----------------

The SDRAM clock is placed in bank 3, beside the data pins. The figures below
are assumed from a common 133 MHz SDR part (tAC 5.4 ns, tOH 3.0 ns, tIS 1.5 ns,
tIH 0.8 ns) and must be replaced by the board part's own figures.

The clock leaves inverted (an ODDRX1F with D0 low and D1 high), so the SDRAM
samples commands and write data half a period (3.75 ns) after the FPGA
launches them. That leaves 2.25 ns of setup margin and 2.95 ns of hold margin
for commands, which easily covers the skew between an output in bank 6 and
the clock in bank 3.

These margins hold because every address, bank address, command, clock
enable, mask and data output, and the tristate control of every data pin,
leaves from a register in the I/O cell of its own pin. That register is
clocked by clk_sdram like the ODDRX1F of the clock, so the launch of every
pin differs from the clock's only by the clock skew between the two banks and
by the output delays of the pins, and not by any route in the fabric. A
register left in the fabric adds its routed path to the pin. In release 1.0
that path took 6.85 to 7.27 ns on seeds 1, 2 and 4, more than the half
period, so the SDRAM could take such a pin one clock edge later than the
others.

Each I/O register copies a fabric register of the controller with no logic
between them, so the pins follow the controller's sequencer by one cycle and
the route into the I/O cell is an ordinary clk_sdram path, timed by nextpnr
against 7.5 ns. With the sequencer's own logic in front of the I/O registers,
the route from the controller to the command pins of bank 6 alone took
4.2 ns and the path missed clk_sdram. ``sdram_cs_n`` is tied low, since every
command is issued with CS asserted, and has no register. The floorplan script
stops the run when an SDRAM output other than the clock or ``sdram_cs_n`` has
no I/O register, when a data pin's tristate register does not power up
released, or when a data pin's pad feeds anything other than its own input
register.

Reads are tighter. The data valid window at the FPGA
balls is 7.5 - 5.4 + 3.0 = 5.1 ns wide before board skew, and its position
moves with the output delay of the SDRAM clock. With the clock in the data
bank, that output delay and the input delay of the data pins share one edge
of the die and one VCCIO, so they track over voltage and temperature.

Read data is captured by the input register of each data pin's own I/O
cell, clocked by clk_sdram, and the controller takes the word from it one
edge later. No routed path lies between a ball and its first flop, so the
budget below is the same on every seed and netlist. In release 1.1 the
capture flop sat in the fabric, and nextpnr routed the data pins to it in
1.66 to 2.5 ns depending on the seed, against 1.0 ns assumed. The route from
the input register to the controller is an ordinary clk_sdram path that
nextpnr times against 7.5 ns.

Word ``i`` of a burst is taken at the balls ``4 + i`` clk_sdram edges after
the edge at which the I/O registers launch READ. The tables place the data
valid window of the first word against that edge, with times counted from
the launching edge. Setup is computed with the slowest figures and hold with
the fastest. The clock network delay to the ODDRX1F of the SDRAM clock and
to the input registers is taken as equal, because both sit in bank 3 on the
one global clk_sdram net.

==================================================  =======  =======  ==================================
Figure (ns)                                         Slowest  Fastest  Source
==================================================  =======  =======  ==================================
Clock output, ODDRX1F to the ``sdram_clk`` ball     2.5      2.5      assumed
Board delay, each way                               0.5      0.5      assumed
Access time tAC at CAS latency 3                    5.4               assumed, common 133 MHz SDR part
Output hold time tOH                                         3.0      assumed, common 133 MHz SDR part
Input register setup at the ball                    0.1               assumed, nextpnr's ECP5 model
Input register hold at the ball                              0.0      assumed, nextpnr's ECP5 model
==================================================  =======  =======  ==================================

No data sheet gives a minimum for the clock output or the board, so the
fastest column repeats the assumed figures, and the range at the end of this
section shows how far they may fall. nextpnr's ECP5 model gives every
IOLOGIC register input 0.1 ns of setup and no hold, and it does not time the
pad to the register at all, so its figures are placeholders rather than
figures of the part. The data pins use no input delay, since no DELAYF or
DELAYG is instantiated and the routed I/O logic keeps a delay value of 0.
The figures to use are the input register setup and hold of the ECP5 and
ECP5-5G Family Data Sheet (External Switching Characteristics) for speed
grade 8 with the input delay off. Note that the data sheet gives them
against a primary clock pin, so its clock insertion delay must be taken out
before they are used here.

=================================================================  =====  =====
Item (ns from the launching edge)                                  Setup  Hold
=================================================================  =====  =====
SDRAM edge sampling READ, half a period and the clock output       6.25   6.25
Edge before the first word, two periods later (CAS latency 3)      21.25  21.25
First word valid at the balls, tAC and the board later             27.15
First word held at the balls, a period, tOH and the board later           32.25
Capture edge at the balls, four periods after the launch           30.0   30.0
Setup margin (30.0 - 27.15 - 0.1)                                  2.75
Hold margin (32.25 - 30.0 - 0.0)                                          2.25
=================================================================  =====  =====

The capture edge stays correct while the slowest sum of clock output, board
delay and tAC is at most 30.0 - 18.75 - 0.1 = 11.15 ns (8.4 ns in the
table), and the fastest sum of clock output, board delay and tOH is at least
30.0 + 0.0 - 26.25 = 3.75 ns (6.0 ns in the table). With tAC and tOH as
above, the clock output and board delay together must lie between 0.75 and
5.75 ns. Outside that range the capture edge (``CAPTURE_EDGE`` in
``sdram_controller``) must move by one cycle.

Differential inputs
-------------------

Every ADC signal is an LVDS pair with the on-chip 100 ohm termination
(``DIFFRESISTOR=100``), which requires a 2.5 V bank. Each pair is a true pair,
the A and B or the C and D pads of one PIO group, and the positive leg is on
the A or C pad. The design names only the positive leg (``adc_d_p[0]``), both
in ``plc_top`` and in the constraint file, and nextpnr places the negative leg
on the pair ball listed in the table. Lane ``l`` of ADC ``a`` is
``adc_d_p[4a + l]``, which is also the channel number.

Clock inputs
------------

The bit clock of each ADC is on a PCLK pair of its own bank (PCLKT7_0,
PCLKT7_1 and PCLKT2_0), the RGMII receive clock on PCLKT0_0, and the 25 MHz
reference on the ULC_GPLL1T_IN pin, which reaches the PLL at the upper left
corner on a dedicated path. Each clock input has a frequency
constraint. The PLL outputs are constrained by nextpnr, which derives them
from the PLL settings and the reference constraint.

============  ===============
Port          Frequency (MHz)
============  ===============
clk_ref       25
rgmii_rxc     125
adc_dco_p[0]  16
adc_dco_p[1]  16
adc_dco_p[2]  16
============  ===============

Interface timing budgets
------------------------

nextpnr does not time paths through the I/O pads, so each external interface
has a budget below. Figures marked (assumed) come from no datasheet of the
board's parts and must be replaced by them.

ADC lanes. Each lane carries one bit per 31.25 ns, captured by an IDDRX1F on
both edges of the ADC's own bit clock, which the ADC sends centred in the
data eye, so the sampling edge sits 15.6 ns from either data transition at
the balls.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Half bit period                                             15.6
Data to bit clock skew at the ADC (assumed)                 0.3
Skew between pairs on the board (assumed)                   0.1
IDDRX1F setup and hold (assumed)                            0.5
Bit clock insertion delay less data input delay (assumed)   up to 3.0
Setup margin (15.6 + 3.0 - 0.3 - 0.1 - 0.5)                 17.7
Hold margin (15.6 - 3.0 - 0.3 - 0.1 - 0.5)                  11.7
==========================================================  ========

The margins leave room for any plausible clock insertion delay, so the lanes
need no delay cells or phase training at this rate.

RGMII transmit. TXC comes from clk_tx90 through an ODDRX1F, 2.0 ns after the
data and control edges of clk_tx, which leave through ODDRX1F cells of the
same bank. The receiver of the PHY needs 1.0 ns of setup and 0.8 ns of hold
(assumed, the usual RGMII figures for a PHY without internal delay on TXC).

==========================================================  ========
Item                                                        ns
==========================================================  ========
Half period at 125 MHz                                      4.0
Clock delay after data                                      2.0
Output skew between ODDRX1F pins of one bank (assumed)      0.5
Board skew (assumed)                                        0.1
Setup margin (2.0 - 0.5 - 0.1 - 1.0)                        0.4
Hold margin (4.0 - 2.0 - 0.5 - 0.1 - 0.8)                   0.6
==========================================================  ========

RGMII receive. The PHY delays RXC by about 2 ns inside itself, so the clock
reaches the balls centred in the data eye. Its receive delay must be enabled
by a strap or, after ``phy_reset_n`` rises, over MDIO. RXC enters on the
PCLKT0_0 pin and reaches the IDDRX1F cells through a global clock, and its
insertion delay would shift the sampling edge late in the eye. Every data
and control input therefore passes a DELAYG in SCLK_CENTERED mode before its
IDDRX1F. nextpnr packs the DELAYG into the I/O logic of the pin and writes
39 taps for this mode, about 0.98 ns at 25 ps a tap (assumed), the delay
that the mode sets to match the clock insertion from a PCLK pin. The budget
then depends on the difference between the two, not on the insertion delay
itself. The PHY is not run without its delay, because the sampling edge would
then have to trail the data by 2 ns, which a delay on the data cannot give.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Data valid before RXC at the PHY, with its delay (assumed)  1.2
Data valid after RXC at the PHY, with its delay (assumed)   1.2
Board skew between RXC and data (assumed)                   0.1
IDDRX1F setup and hold (assumed)                            0.5
Clock insertion less DELAYG delay (assumed)                 up to 0.3
Setup margin (1.2 - 0.1 - 0.5 - 0.3)                        0.3
Hold margin (1.2 - 0.1 - 0.5 - 0.3)                         0.3
==========================================================  ========

The budget holds while the clock insertion delay differs from the DELAYG
delay by less than 0.6 ns either way. When the figures of the board's PHY
and the device are known and leave less, the taps can be set with
``DEL_MODE`` USER_DEFINED and ``DEL_VALUE``.

Drive, slew, pull and termination
---------------------------------

Each port sets its pull mode in the constraint file, and each output its slew
rate. An input or inout without ``PULLMODE`` gets the device default, which
is a pull-down, and an output without ``SLEWRATE`` gets the slow rate. The
device database allows drives of 4, 8, 12 and 16 mA, the FAST and SLOW slew
rates, the UP, DOWN and NONE pull modes and a 100 ohm differential resistor,
which the left and right banks have and the top and bottom banks lack.

nextpnr writes ``DRIVE`` into the bitstream for LVCMOS33 pins only. On any
other standard it drops the attribute with the warning "Trellis limitation:
DRIVE can only be set on 3V3 IO pins", and only when it writes the
bitstream, which ``make pack`` never reaches. The 2.5 V outputs therefore
carry no ``DRIVE`` and are listed with the default drive, which is the one
held by the LVCMOS25 output type of the database. That type was recorded from
the vendor tool with no drive attribute, and the database does not give its
current in mA. The output skew in the RGMII transmit budget (assumed) must be
confirmed for that drive.

The SDRAM pins use 8 mA and the fast slew rate. The fast rate is needed
because commands have 2.25 ns of setup margin and reads 2.75 ns of setup and
2.25 ns of hold (SDRAM clock bank), and a slow edge would spend part of
either. With one load on each line 8 mA is enough, and 12 or 16 mA would only add ringing and
switching noise when the 19 data, mask and clock pins of bank 3 switch
together. The board is assumed to have 50 ohm traces and a series resistor at
each driver. The data pins have the pull-down, because neither side drives
the bus between bursts, and the weak pull keeps the inputs off mid-rail.

The RGMII transmit pins use the fast rate, because their budget leaves
0.4 ns of setup margin. The receive pins and the 25 MHz reference have no
pull. Many PHYs read configuration straps on their receive pins during reset,
and a pull in the FPGA would fight the board's strap resistors. Series
resistors at the PHY and the oscillator are assumed, and the table lists
them as board termination.

MDC, MDIO, the PHY reset and the ADC serial control port use the slow rate.
They run at 2.5 MHz and 10 MHz or change rarely. The slow edge costs them
nothing and cuts ringing and crosstalk into the RGMII and ADC lanes nearby.
MDIO and the ADC SDIO have the internal pull-up, which holds the line high
during the bus turnaround and between transfers. It is far weaker than the
board's MDIO pull-up (assumed) and does not replace it.

The LVDS inputs use the on-chip termination and no pull. nextpnr turns the
pull of both legs off, but then writes any ``PULLMODE`` of the constraint
file, which would turn a pull back on for the positive leg.

The zero-crossing inputs have the pull-down. An unplugged or unpowered
detector then reads a steady low and gives no rising edge, and its phase is
flagged after 25 ms instead of stamping noise. nextpnr turns on the input hysteresis
of single-ended input pins, which suits the slow edges of the detectors. The
board reset has the pull-up, so the device stays out of reset when nothing
drives the pin.

The LEDs use 4 mA, the lowest drive, and the slow rate. The LED current is
set by a series resistor on the board (assumed). The other outputs have no
pull, because a pull on a driven pin only loads its driver.

Checks
------

nextpnr packs these attributes without checking their values. ecppack
rejects a value outside the database only after place and route, and nextpnr
infers the VCCIO of a bank from the standards of its pins, so a bank given
the wrong voltage on all of its pins passes both. ``make pins-check``
therefore fails unless all of the following hold:

- The plan and the constraint file give each port the same ball, standard,
  drive, slew rate, pull and termination, and the constraint file sets no
  other attribute.
- The plan lists the ports of ``plc_top`` with their directions, and the
  clock inputs with the frequencies of the constraint file.
- Each ball exists in the package, is used once, lies in the bank and has the
  site function that the plan gives, and each signal lies in the bank that
  the bank table gives its interface.
- The bank table gives the board's VCCIO, the database's ball count and the
  pin table's ball count for each bank, and each pin lists its bank's VCCIO.
- LVCMOS33 pins lie in 3.3 V banks, and LVCMOS25 and LVDS pins in 2.5 V banks.
- Each LVDS port is an input on the A or C pad of a true pair in bank 2, 3, 6
  or 7, lists the B or D pad of the same pair, has the on-chip termination
  and no pull.
- Each output has a slew rate and a drive, in mA for LVCMOS33 and the default
  for other standards, and each input has neither.
- Each value is one that the device database allows.

Pin table
---------

============  ====  ====  ====  =====  =====  ========  =======  ====  ====  ===============  =============
Port          Ball  Pair  Bank  VCCIO  Dir    IO type   Drive    Slew  Pull  Termination      Site function
============  ====  ====  ====  =====  =====  ========  =======  ====  ====  ===============  =============
clk_ref       A6    -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            ULC_GPLL1T_IN
rgmii_rxc     B11   -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            PCLKT0_0
rgmii_rx_ctl  C9    -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            -
rgmii_rxd[0]  D10   -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            -
rgmii_rxd[1]  E10   -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            -
rgmii_rxd[2]  B9    -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            -
rgmii_rxd[3]  C10   -     0     2.5 V  in     LVCMOS25  -        -     NONE  board            -
mdc           E7    -     0     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
mdio          D7    -     0     2.5 V  inout  LVCMOS25  default  SLOW  UP    none             -
phy_reset_n   C6    -     0     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
rgmii_txc     A12   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
rgmii_tx_ctl  A13   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
rgmii_txd[0]  B13   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
rgmii_txd[1]  C13   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
rgmii_txd[2]  D13   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
rgmii_txd[3]  E13   -     1     2.5 V  out    LVCMOS25  default  FAST  NONE  -                -
adc_dco_p[0]  F2    E2    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  PCLKT7_0
adc_fco_p[0]  H5    H3    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  GR_PCLK7_0
adc_d_p[0]    H4    G5    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  GR_PCLK7_1
adc_d_p[1]    D2    E1    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[2]    C1    D1    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[3]    B2    C2    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  VREF1_7
adc_dco_p[1]  G3    F3    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  PCLKT7_1
adc_fco_p[1]  A2    B1    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[4]    E5    F5    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[5]    F4    E3    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[6]    C3    D3    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[7]    E4    D5    7     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_dco_p[2]  J20   K20   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  PCLKT2_0
adc_fco_p[2]  J18   K18   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  GR_PCLK2_0
adc_d_p[8]    G19   H20   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  GR_PCLK2_1
adc_d_p[9]    F20   G20   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[10]   E20   F19   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  -
adc_d_p[11]   D20   E19   2     2.5 V  in     LVDS      -        -     NONE  on-chip 100 ohm  VREF1_2
adc_sclk      H18   -     2     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
adc_sdio      H17   -     2     2.5 V  inout  LVCMOS25  default  SLOW  UP    none             -
adc_cs_n[0]   J17   -     2     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
adc_cs_n[1]   J16   -     2     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
adc_cs_n[2]   G16   -     2     2.5 V  out    LVCMOS25  default  SLOW  NONE  -                -
sdram_a[0]    M4    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[1]    N5    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[2]    N4    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[3]    P5    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[4]    N3    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[5]    M3    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[6]    L3    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[7]    L2    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[8]    N2    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[9]    M1    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[10]   L1    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[11]   N1    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_a[12]   P1    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_ba[0]   P2    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_ba[1]   M5    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_cs_n    K4    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_ras_n   L4    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_cas_n   L5    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_we_n    K2    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_cke     J1    -     6     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_clk     N16   -     3     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_dq[0]   N19   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[1]   N20   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[2]   P19   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[3]   P18   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[4]   P20   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[5]   R20   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[6]   T20   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[7]   U20   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[8]   T19   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[9]   R18   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[10]  U19   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[11]  T18   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[12]  U18   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[13]  U17   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[14]  N17   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dq[15]  R16   -     3     3.3 V  inout  LVCMOS33  8        FAST  DOWN  board            -
sdram_dqm[0]  T16   -     3     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
sdram_dqm[1]  R17   -     3     3.3 V  out    LVCMOS33  8        FAST  NONE  -                -
zc[0]         L17   -     3     3.3 V  in     LVCMOS33  -        -     DOWN  none             -
zc[1]         M18   -     3     3.3 V  in     LVCMOS33  -        -     DOWN  none             -
zc[2]         N18   -     3     3.3 V  in     LVCMOS33  -        -     DOWN  none             -
reset_n       L16   -     3     3.3 V  in     LVCMOS33  -        -     UP    none             GR_PCLK3_0
led[0]        L20   -     3     3.3 V  out    LVCMOS33  4        SLOW  NONE  -                PCLKT3_1
led[1]        M20   -     3     3.3 V  out    LVCMOS33  4        SLOW  NONE  -                PCLKC3_1
led[2]        L19   -     3     3.3 V  out    LVCMOS33  4        SLOW  NONE  -                PCLKT3_0
led[3]        M19   -     3     3.3 V  out    LVCMOS33  4        SLOW  NONE  -                PCLKC3_0
============  ====  ====  ====  =====  =====  ========  =======  ====  ====  ===============  =============
