Pins, banks and clocks
======================

The prototype shell ``gw_top`` places the subsystem on an LFE5U-85F, speed grade 8, in the CABGA756 package. It
uses 201 of the 365 user I/O. The PHYs run at 2.5 V on banks 2 and 3 on the right side, the bus transceivers at
3.3 V on banks 6 and 7 on the left and bank 4 at the bottom, and the SDRAM, the oscillator, the USB FIFO chip and
the board controls share banks 0 and 1 along the top. Bank 8 carries the configuration pins and stays unused. Pin
names, banks and pin functions are taken from the Trellis device database for this package.

Banks
-----

=====  ======  =====  ===================================================  ====  ====
Bank   Side    VCCIO  Contents                                             Used  Pins
=====  ======  =====  ===================================================  ====  ====
0      top     3.3 V  SDRAM (16 DQ, 13 A, 2 BA, 2 DQM, CS, RAS,            40    56
                      CAS, WE, CKE, CK), oscillator
1      top     3.3 V  USB FIFO (8 data, RXF, TXE, RD, WR, OE, SIWU,        22    48
                      CLKOUT), reset, trigger in and out, 4 LEDs
2      right   2.5 V  RGMII uplink 0, MDC, MDIO, PHY reset, PHY interrupt  16    48
3      right   2.5 V  RGMII uplink 1, MDC, MDIO, PHY reset, PHY interrupt  16    64
4      bottom  3.3 V  FlexRay bus driver STBN and ERRN                     16    24
6      left    3.3 V  CAN-FD channels 0 to 15 (TXD, RXD, STB),             51    64
                      channel 16 reserved
7      left    3.3 V  FlexRay channels 0 to 7 (TXD, TXEN, RXD, RXEN,       40    48
                      BDEN)
8      bottom  none   configuration, not used                              0     13
Total                                                                      201   365
=====  ======  =====  ===================================================  ====  ====

Each RGMII receive group sits in the I/O rows of its RXC, which is on the true pin of a primary clock input (P27 in
bank 2, R26 in bank 3). The transmit group takes the next rows and the management pins fill the rest of the group.
The SDRAM command and address pins sit next to the oscillator at the left end of bank 0, and each data byte is
placed with its DQM to the right of them. The USB data and control pins follow CLKOUT on A18. The CAN-FD channels
take three consecutive pins each (TXD, RXD, STB) from row 50 of bank 6, and the FlexRay channels five consecutive
pins each (TXD, TXEN#, RXD, RXEN#, BDEN) from D4 in bank 7, with the STBN and ERRN pairs of bank 4 in channel
order. Primary clock pins, PLL inputs and the complement pins of the clock inputs in use are left free wherever a
bank has room.

The 3.3 V banks use LVCMOS33 and the 2.5 V banks LVCMOS25. SDRAM and USB FIFO outputs are set to DRIVE=8 and
SLEWRATE=FAST, and the RGMII outputs to SLEWRATE=FAST. Trellis sets the drive strength only on 3.3 V pins, so the
RGMII outputs keep the default drive. Bus driver outputs, LEDs and the trigger output are slowed to
SLEWRATE=SLOW. The reset pin, MDIO, the PHY interrupts, the USB flags and the FlexRay ERRN inputs have pull-ups,
and the trigger input has a pull-down.

Reserved pins
-------------

The pins of CAN-FD channel 16, the seventeenth channel of the next version, are W2 (``can_txd[16]``), Y1
(``can_rxd[16]``) and AD3 (``can_stb[16]``) in bank 6, right after channel 15. They are ports of ``gw_top`` today,
and the subsystem holds TXD recessive and STB in standby. ``scripts/check_lpf.py`` fails when any other port is
given one of these sites or when they leave bank 6, so the next version closes with no other pin moved.

Pin tables
----------

Oscillator, PLL A input
~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ====  ========  ==========================
Pin   Port     Bank  IO_TYPE   Notes
====  =======  ====  ========  ==========================
B3    osc_clk  0     LVCMOS33  ULC_GPLL1T_IN, PLL A input
====  =======  ====  ========  ==========================

RGMII uplink 0 receive, rx0_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ====  ========  ========
Pin   Port           Bank  IO_TYPE   Notes
====  =============  ====  ========  ========
P27   rgmii0_rxc     2     LVCMOS25  PCLKT2_0
N27   rgmii0_rxd[0]  2     LVCMOS25
N26   rgmii0_rxd[1]  2     LVCMOS25
P26   rgmii0_rxd[2]  2     LVCMOS25
N30   rgmii0_rxd[3]  2     LVCMOS25
N29   rgmii0_rx_ctl  2     LVCMOS25
====  =============  ====  ========  ========

RGMII uplink 0 transmit, gtx_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ====  ========  =====
Pin   Port           Bank  IO_TYPE   Notes
====  =============  ====  ========  =====
K27   rgmii0_txc     2     LVCMOS25
K26   rgmii0_txd[0]  2     LVCMOS25
K28   rgmii0_txd[1]  2     LVCMOS25
L29   rgmii0_txd[2]  2     LVCMOS25
H27   rgmii0_txd[3]  2     LVCMOS25
H28   rgmii0_tx_ctl  2     LVCMOS25
====  =============  ====  ========  =====

PHY 0 management
~~~~~~~~~~~~~~~~

====  ============  ====  ========  =====
Pin   Port          Bank  IO_TYPE   Notes
====  ============  ====  ========  =====
L26   phy0_mdc      2     LVCMOS25
L27   phy0_mdio     2     LVCMOS25
J26   phy0_reset_n  2     LVCMOS25
J27   phy0_int_n    2     LVCMOS25
====  ============  ====  ========  =====

RGMII uplink 1 receive, rx1_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ====  ========  ========
Pin   Port           Bank  IO_TYPE   Notes
====  =============  ====  ========  ========
R26   rgmii1_rxc     3     LVCMOS25  PCLKT3_0
P28   rgmii1_rxd[0]  3     LVCMOS25
P29   rgmii1_rxd[1]  3     LVCMOS25
T26   rgmii1_rxd[2]  3     LVCMOS25
R27   rgmii1_rxd[3]  3     LVCMOS25
T27   rgmii1_rx_ctl  3     LVCMOS25
====  =============  ====  ========  ========

RGMII uplink 1 transmit, gtx_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ====  ========  =====
Pin   Port           Bank  IO_TYPE   Notes
====  =============  ====  ========  =====
R29   rgmii1_txc     3     LVCMOS25
T28   rgmii1_txd[0]  3     LVCMOS25
T29   rgmii1_txd[1]  3     LVCMOS25
U28   rgmii1_txd[2]  3     LVCMOS25
U29   rgmii1_txd[3]  3     LVCMOS25
V29   rgmii1_tx_ctl  3     LVCMOS25
====  =============  ====  ========  =====

PHY 1 management
~~~~~~~~~~~~~~~~

====  ============  ====  ========  =====
Pin   Port          Bank  IO_TYPE   Notes
====  ============  ====  ========  =====
U27   phy1_mdc      3     LVCMOS25
U26   phy1_mdio     3     LVCMOS25
V27   phy1_reset_n  3     LVCMOS25
V26   phy1_int_n    3     LVCMOS25
====  ============  ====  ========  =====

SDRAM, sdram_clk
~~~~~~~~~~~~~~~~

====  ============  ====  ========  =====
Pin   Port          Bank  IO_TYPE   Notes
====  ============  ====  ========  =====
A2    sdram_ck      0     LVCMOS33
A3    sdram_cke     0     LVCMOS33
A4    sdram_cs_n    0     LVCMOS33
A5    sdram_ras_n   0     LVCMOS33
D7    sdram_cas_n   0     LVCMOS33
C7    sdram_we_n    0     LVCMOS33
B7    sdram_ba[0]   0     LVCMOS33
A7    sdram_ba[1]   0     LVCMOS33
F8    sdram_a[0]    0     LVCMOS33
E8    sdram_a[1]    0     LVCMOS33
D8    sdram_a[2]    0     LVCMOS33
C8    sdram_a[3]    0     LVCMOS33
B8    sdram_a[4]    0     LVCMOS33
A8    sdram_a[5]    0     LVCMOS33
F9    sdram_a[6]    0     LVCMOS33
D9    sdram_a[7]    0     LVCMOS33
C9    sdram_a[8]    0     LVCMOS33
A9    sdram_a[9]    0     LVCMOS33
F10   sdram_a[10]   0     LVCMOS33
E10   sdram_a[11]   0     LVCMOS33
D10   sdram_a[12]   0     LVCMOS33
B10   sdram_dqm[0]  0     LVCMOS33
A10   sdram_dq[0]   0     LVCMOS33
F11   sdram_dq[1]   0     LVCMOS33
E11   sdram_dq[2]   0     LVCMOS33
D11   sdram_dq[3]   0     LVCMOS33
C11   sdram_dq[4]   0     LVCMOS33
B11   sdram_dq[5]   0     LVCMOS33
A11   sdram_dq[6]   0     LVCMOS33
F13   sdram_dq[7]   0     LVCMOS33
D13   sdram_dqm[1]  0     LVCMOS33
C13   sdram_dq[8]   0     LVCMOS33
A13   sdram_dq[9]   0     LVCMOS33
F14   sdram_dq[10]  0     LVCMOS33
E14   sdram_dq[11]  0     LVCMOS33
D14   sdram_dq[12]  0     LVCMOS33
C14   sdram_dq[13]  0     LVCMOS33
B14   sdram_dq[14]  0     LVCMOS33
A14   sdram_dq[15]  0     LVCMOS33
====  ============  ====  ========  =====

USB FIFO, host_clk
~~~~~~~~~~~~~~~~~~

====  ===========  ====  ========  ========
Pin   Port         Bank  IO_TYPE   Notes
====  ===========  ====  ========  ========
A18   usb_clkout   1     LVCMOS33  PCLKT1_0
A19   usb_data[0]  1     LVCMOS33
B19   usb_data[1]  1     LVCMOS33
C19   usb_data[2]  1     LVCMOS33
D19   usb_data[3]  1     LVCMOS33
E19   usb_data[4]  1     LVCMOS33
F19   usb_data[5]  1     LVCMOS33
A20   usb_data[6]  1     LVCMOS33
C20   usb_data[7]  1     LVCMOS33
D20   usb_rxf_n    1     LVCMOS33
F20   usb_txe_n    1     LVCMOS33
A22   usb_rd_n     1     LVCMOS33
B22   usb_wr_n     1     LVCMOS33
C22   usb_oe_n     1     LVCMOS33
D22   usb_siwu_n   1     LVCMOS33
====  ===========  ====  ========  ========

Board control
~~~~~~~~~~~~~

====  ===========  ====  ========  =====
Pin   Port         Bank  IO_TYPE   Notes
====  ===========  ====  ========  =====
E22   reset_n      1     LVCMOS33
F22   trigger_in   1     LVCMOS33
A23   trigger_out  1     LVCMOS33
B23   led[0]       1     LVCMOS33
C23   led[1]       1     LVCMOS33
D23   led[2]       1     LVCMOS33
E23   led[3]       1     LVCMOS33
====  ===========  ====  ========  =====

CAN-FD transceivers, asynchronous
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========  ====  ========  =====
Pin   Port         Bank  IO_TYPE   Notes
====  ===========  ====  ========  =====
R6    can_txd[0]   6     LVCMOS33
T6    can_rxd[0]   6     LVCMOS33
U6    can_stb[0]   6     LVCMOS33
U7    can_txd[1]   6     LVCMOS33
R4    can_rxd[1]   6     LVCMOS33
T5    can_stb[1]   6     LVCMOS33
T4    can_txd[2]   6     LVCMOS33
U5    can_rxd[2]   6     LVCMOS33
U4    can_stb[2]   6     LVCMOS33
V4    can_txd[3]   6     LVCMOS33
V6    can_rxd[3]   6     LVCMOS33
V7    can_stb[3]   6     LVCMOS33
P2    can_txd[4]   6     LVCMOS33
P3    can_rxd[4]   6     LVCMOS33
R3    can_stb[4]   6     LVCMOS33
T3    can_txd[5]   6     LVCMOS33
N1    can_rxd[5]   6     LVCMOS33
P1    can_stb[5]   6     LVCMOS33
U2    can_txd[6]   6     LVCMOS33
U3    can_rxd[6]   6     LVCMOS33
R1    can_stb[6]   6     LVCMOS33
T2    can_txd[7]   6     LVCMOS33
W3    can_rxd[7]   6     LVCMOS33
Y3    can_stb[7]   6     LVCMOS33
T1    can_txd[8]   6     LVCMOS33
U1    can_rxd[8]   6     LVCMOS33
V1    can_stb[8]   6     LVCMOS33
W1    can_txd[9]   6     LVCMOS33
Y7    can_rxd[9]   6     LVCMOS33
Y6    can_stb[9]   6     LVCMOS33
Y5    can_txd[10]  6     LVCMOS33
W5    can_rxd[10]  6     LVCMOS33
Y4    can_stb[10]  6     LVCMOS33
W4    can_txd[11]  6     LVCMOS33
AB7   can_rxd[11]  6     LVCMOS33
AC6   can_stb[11]  6     LVCMOS33
AB5   can_txd[12]  6     LVCMOS33
AB6   can_rxd[12]  6     LVCMOS33
AC7   can_stb[12]  6     LVCMOS33
AD7   can_txd[13]  6     LVCMOS33
AD6   can_rxd[13]  6     LVCMOS33
AE6   can_stb[13]  6     LVCMOS33
AE5   can_txd[14]  6     LVCMOS33
AE4   can_rxd[14]  6     LVCMOS33
AB3   can_stb[14]  6     LVCMOS33
AB4   can_txd[15]  6     LVCMOS33
AC5   can_rxd[15]  6     LVCMOS33
AD4   can_stb[15]  6     LVCMOS33
====  ===========  ====  ========  =====

CAN-FD channel 16, reserved for the next version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========  ====  ========  ========
Pin   Port         Bank  IO_TYPE   Notes
====  ===========  ====  ========  ========
W2    can_txd[16]  6     LVCMOS33  reserved
Y1    can_rxd[16]  6     LVCMOS33  reserved
AD3   can_stb[16]  6     LVCMOS33  reserved
====  ===========  ====  ========  ========

FlexRay bus drivers, asynchronous
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ============  ====  ========  =====
Pin   Port          Bank  IO_TYPE   Notes
====  ============  ====  ========  =====
D4    fr_txd[0]     7     LVCMOS33
E4    fr_txen_n[0]  7     LVCMOS33
F4    fr_rxd[0]     7     LVCMOS33
F5    fr_rxen_n[0]  7     LVCMOS33
B1    fr_bden[0]    7     LVCMOS33
C2    fr_txd[1]     7     LVCMOS33
D3    fr_txen_n[1]  7     LVCMOS33
D2    fr_rxd[1]     7     LVCMOS33
F3    fr_rxen_n[1]  7     LVCMOS33
E3    fr_bden[1]    7     LVCMOS33
C1    fr_txd[2]     7     LVCMOS33
D1    fr_txen_n[2]  7     LVCMOS33
F2    fr_rxd[2]     7     LVCMOS33
E1    fr_rxen_n[2]  7     LVCMOS33
F1    fr_bden[2]    7     LVCMOS33
H1    fr_txd[3]     7     LVCMOS33
H2    fr_txen_n[3]  7     LVCMOS33
H3    fr_rxd[3]     7     LVCMOS33
J3    fr_rxen_n[3]  7     LVCMOS33
K3    fr_bden[3]    7     LVCMOS33
K2    fr_txd[4]     7     LVCMOS33
J1    fr_txen_n[4]  7     LVCMOS33
K1    fr_rxd[4]     7     LVCMOS33
L1    fr_rxen_n[4]  7     LVCMOS33
L2    fr_bden[4]    7     LVCMOS33
L3    fr_txd[5]     7     LVCMOS33
J4    fr_txen_n[5]  7     LVCMOS33
K4    fr_rxd[5]     7     LVCMOS33
H6    fr_rxen_n[5]  7     LVCMOS33
H5    fr_bden[5]    7     LVCMOS33
J7    fr_txd[6]     7     LVCMOS33
J6    fr_txen_n[6]  7     LVCMOS33
K6    fr_rxd[6]     7     LVCMOS33
K7    fr_rxen_n[6]  7     LVCMOS33
K5    fr_bden[6]    7     LVCMOS33
L4    fr_txd[7]     7     LVCMOS33
N3    fr_txen_n[7]  7     LVCMOS33
N4    fr_rxd[7]     7     LVCMOS33
L7    fr_rxen_n[7]  7     LVCMOS33
L6    fr_bden[7]    7     LVCMOS33
====  ============  ====  ========  =====

FlexRay bus driver status
~~~~~~~~~~~~~~~~~~~~~~~~~

====  ==========  ====  ========  =====
Pin   Port        Bank  IO_TYPE   Notes
====  ==========  ====  ========  =====
AM28  fr_stbn[0]  4     LVCMOS33
AM29  fr_errn[0]  4     LVCMOS33
AL28  fr_stbn[1]  4     LVCMOS33
AK28  fr_errn[1]  4     LVCMOS33
AK32  fr_stbn[2]  4     LVCMOS33
AJ32  fr_errn[2]  4     LVCMOS33
AM30  fr_stbn[3]  4     LVCMOS33
AL30  fr_errn[3]  4     LVCMOS33
AK31  fr_stbn[4]  4     LVCMOS33
AJ31  fr_errn[4]  4     LVCMOS33
AM31  fr_stbn[5]  4     LVCMOS33
AL32  fr_errn[5]  4     LVCMOS33
AG28  fr_stbn[6]  4     LVCMOS33
AG29  fr_errn[6]  4     LVCMOS33
AJ28  fr_stbn[7]  4     LVCMOS33
AH28  fr_errn[7]  4     LVCMOS33
====  ==========  ====  ========  =====


Clocks
------

============  =========  ==========================================  ==================
Clock         Frequency  Source                                      LPF constraint
============  =========  ==========================================  ==================
osc_clk       25 MHz     oscillator on B3 (ULC_GPLL1T_IN)            ``FREQUENCY PORT``
core_clk      50 MHz     PLL A, CLKOP                                ``FREQUENCY NET``
gtx_clk       125 MHz    PLL A, CLKOS                                ``FREQUENCY NET``
sdram_clk     100 MHz    PLL A, CLKOS2                               ``FREQUENCY NET``
sdram_ck_clk  100 MHz    PLL A, CLKOS3, 270 degrees after sdram_clk  ``FREQUENCY NET``
proto_clk     80 MHz     PLL B, CLKOP                                ``FREQUENCY NET``
rx_clk[0]     125 MHz    ``rgmii0_rxc`` on P27 (PCLKT2_0)            ``FREQUENCY PORT``
rx_clk[1]     125 MHz    ``rgmii1_rxc`` on R26 (PCLKT3_0)            ``FREQUENCY PORT``
host_clk      60 MHz     ``usb_clkout`` on A18 (PCLKT1_0)            ``FREQUENCY PORT``
============  =========  ==========================================  ==================

nextpnr 0.11 derives the output frequencies of an EHXPLLL from the frequency of its input and its dividers. The
LPF restates them as ``FREQUENCY NET`` constraints anyway. When a restated value differs from the derived one,
nextpnr keeps the user value and warns "Overriding derived constraint". ``scripts/pnr_report.py`` fails on that
warning, and on "ignoring clock constraint", in ``make pack``, in every ``make pnr`` seed and in ``fpga/pack.sh``.
A wrong divider therefore stops the flow instead of being timed at the intended frequency. Every clock
is promoted to a global net by nextpnr. ``sdram_ck_clk`` only clocks the ODDRX1F that drives the SDRAM CK pin.

PLL A is fixed on the upper-left PLL (bel ``X1/Y4/EHXPLL_UL``), whose dedicated input is B3. PLL B is fixed on the
lower-left PLL (bel ``X2/Y94/EHXPLL_LL``) and takes the oscillator over the clock network. Both are placed with
``BEL`` attributes, because nextpnr 0.11 ignores a ``LOC`` of the form ``EHXPLL_UL`` and puts the first PLL that
it finds on the PLL whose dedicated input drives it, which gave PLL B the upper-left site.

PLL parameters
--------------

With the feedback taken internally from CLKOP (``FEEDBK_PATH`` = ``INT_OP``), the loop divides the VCO by
CLKOP_DIV and then by CLKFB_DIV before the phase detector, so

* f\ :sub:`PFD` = f\ :sub:`IN` / CLKI_DIV,
* f\ :sub:`VCO` = f\ :sub:`PFD` x CLKFB_DIV x CLKOP_DIV,
* each output is f\ :sub:`VCO` divided by its own divider, and CLKOP is f\ :sub:`PFD` x CLKFB_DIV.

CPHASE counts whole VCO cycles and FPHASE eighths of a VCO cycle. A CPHASE of DIV - 1 with FPHASE 0 is the
unshifted output.

=========================  =====================  ====================
Parameter                  PLL A                  PLL B
=========================  =====================  ====================
CLKI_DIV                   1                      5
f\ :sub:`PFD`              25 MHz                 5 MHz
FEEDBK_PATH                INT_OP                 INT_OP
CLKFB_DIV                  2                      16
CLKOP_DIV                  10                     7
f\ :sub:`VCO`              25 x 2 x 10 = 500 MHz  5 x 16 x 7 = 560 MHz
CLKOP                      500 / 10 = 50 MHz      560 / 7 = 80 MHz
CLKOS                      500 / 4 = 125 MHz      disabled
CLKOS2                     500 / 5 = 100 MHz      disabled
CLKOS3                     500 / 5 = 100 MHz      disabled
CLKOP_CPHASE, FPHASE       9, 0                   6, 0
CLKOS_CPHASE, FPHASE       3, 0                   not used
CLKOS2_CPHASE, FPHASE      4, 0                   not used
CLKOS3_CPHASE, FPHASE      7, 6                   not used
ICP_CURRENT, LPF_RESISTOR  12, 8                  12, 8
Site                       EHXPLL_UL              EHXPLL_LL
=========================  =====================  ====================

CLKOS3 is shifted by 3 whole and 6/8 VCO cycles against CLKOS2, that is 3.75 x 2 ns = 7.5 ns or 270 degrees of
100 MHz. The SDRAM command, address and write data leave their I/O registers on the rising edge of sdram_clk, so
the CK edge that the SDRAM samples on arrives three quarters of a period later, 7.5 ns of setup and 2.5 ns of hold
before the output delays. At CAS latency 2 with the assumed tAC of 5.4 ns and tOH of 3.0 ns, a column is then valid
from 22.9 to 30.5 ns after the edge at which its command leaves the output register, around the input register's
edge at 30 ns, three read stages after the command flop (trace chapter, SDRAM controller). The full SDRAM timing budget with the pad delays is not worked out yet.

The ECP5 and ECP5-5G Family Data Sheet (sysCLOCK PLL timing) allows a VCO of 400 to 800 MHz and a phase detector
input of at least 3.125 MHz. The oscillator tolerance used below is 50 ppm.

===================  ===========  ===========  ===========  ==================
Quantity             -50 ppm      Nominal      +50 ppm      Margin at -50 ppm
===================  ===========  ===========  ===========  ==================
PLL A f\ :sub:`VCO`  499.975 MHz  500.000 MHz  500.025 MHz  99.975 MHz (25 %)
PLL B f\ :sub:`VCO`  559.972 MHz  560.000 MHz  560.028 MHz  159.972 MHz (40 %)
PLL B f\ :sub:`PFD`  4.99975 MHz  5.00000 MHz  5.00025 MHz  1.87475 MHz (60 %)
===================  ===========  ===========  ===========  ==================

The margins are measured against the 400 MHz VCO minimum and the 3.125 MHz phase detector minimum. A VCO of
400 MHz for PLL B would fall to 399.98 MHz at -50 ppm, below the minimum. At 560 MHz the VCO stays 160 MHz above it
and 240 MHz below the 800 MHz maximum.

I/O cells
---------

Every RGMII, SDRAM and USB FIFO signal passes through a register in its own I/O cell. The registers are
instantiated as primitives with a ``keep`` attribute, so synthesis never merges two of them that share an input,
and nextpnr stops with an error if one cannot be packed into its pin. The latencies below are those that the
subsystem sees at its ports.

==================================  ============================  ============  ===================================
Signals                             Cell                          Clock         Seen by the subsystem
==================================  ============================  ============  ===================================
RGMII TXD, TX_CTL                   ODDRX1F                       gtx_clk       rise data during the high half,
                                                                                fall data during the low half
RGMII TXC                           ODDRX1F with 1 and 0          gtx_clk       edge-aligned with TXD
RGMII RXD, RX_CTL                   IDDRX1F                       rx_clk        a rise sample and the fall sample
                                                                                after it, together, one cycle later
SDRAM A, BA, DQM, CS#, RAS#, CAS#,  OFS1P3DX, OFS1P3BX            sdram_clk     one cycle later at the pin
WE#, CKE
SDRAM DQ                            OFS1P3DX, OFS1P3BX, IFS1P3DX  sdram_clk     one cycle out, one cycle in
SDRAM CK                            ODDRX1F with 1 and 0          sdram_ck_clk  free-running
USB data                            OFS1P3DX, OFS1P3BX, IFS1P3DX  host_clk      one cycle out, one cycle in
USB RXF#, TXE#                      IFS1P3DX                      host_clk      one cycle later
USB RD#, WR#, OE#, SIWU#            OFS1P3BX                      host_clk      one cycle later at the pin
MDIO                                BB                            none          direct
FlexRay, CAN-FD, MDC, PHY reset,    plain pins                    none          direct
LEDs, trigger, reset
==================================  ============================  ============  ===================================

The data enable of each bidirectional pin has its own register, which starts high, so the pin is not driven before
the first clock edge. Until the first edge of their clock, the SDRAM pins show a NOP with CKE low and DQM high, and
the USB strobes are high. The PHYs are assumed to delay RXC and TXC themselves on both directions, so the FPGA sends
TXC edge-aligned and samples RXD on the received clock without a delay element.

nextpnr does not time a path between a pin and an I/O register against an external clock, so the capture windows
of the RGMII receivers, the SDRAM read data and the USB FIFO inputs still need a budget by hand. Each input register
is clocked from a global net, which adds the insertion delay of the clock network to the sampling point. If a
budget shows the window missed, a DELAYG on the data inputs is the remedy that leaves the pins where they are.

Memory and clock wrappers
-------------------------

The wrappers in ``rtl/wrap`` are the only FPGA-specific code inside the subsystem. ``gw_sram_1r1w`` is inferred by
Yosys. A 72x512 instance takes two DP16KD blocks in 512x36 (PDPW16KD) mode, a 36x1024 instance two blocks and an
18x1024 instance one block, with no logic around them when the two clocks are different nets. When both ports
share one clock, the wrapper must return the old data on a read of the address written in the same cycle, and the
block does not define that case, so Yosys delays the write by one cycle and bypasses reads around it. That costs
about 92 LUT4 and 155 flip-flops for a 72x512 instance.

``gw_sram_2rw`` maps a 1024x18 true dual port to one DP16KD with read-before-write on each port. A read on one port
of the address that the other port writes in the same cycle returns undefined data. The wrapper marks the array
``no_rw_check`` for this, since Yosys otherwise builds the whole array from logic when both ports share a clock.
``gw_clock_gate`` passes its enable on as a clock enable, and ``gw_clock_div`` pulses its enable for one cycle in
every DIVIDE cycles.

Simulation models
-----------------

The primitives have behavioral models of the project's own in ``fpga/sim`` (``EHXPLLL``, ``ODDRX1F``,
``IDDRX1F``, ``BB``, ``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``, with ``gw_pll_model`` and ``gw_pll_output_model``
behind ``EHXPLLL``). ``fpga/sim/models.f`` lists them and ``fpga/shell.f`` lists the shell. You add these files
instead of a vendor library and build with ``--timing`` and ``--timescale 1ps/1ps``. With
``--pins-inout-enables``, Verilator shows the testbench the enables of the bidirectional pins. Synthesis reads the same files with ``--blackboxed-module`` for each primitive, so the
parameters of every instance are checked against the model and the primitive is kept as a cell.

The PLL model measures each phase detector period of its reference and places every output edge from the start of
that period, so the outputs follow a reference with a ppm offset without drifting against it. It asserts LOCK
after PLL_LOCK_DELAY (default 200) periods that differ by less than 1 % from the one before, which is 8 µs for
PLL A and 40 µs for PLL B. LOCK falls when the reference stops for more than two periods or jumps by more than
1 %. The I/O models pair the DDR halves as the I/O cell table above describes. Neither that pairing nor the
pipeline latency of the models was compared with the silicon.

Checks
------

=================================  ====================================  ======================================
Check                              Command                               Result
=================================  ====================================  ======================================
Pin constraints                    ``scripts/check_lpf.py``              passed, 201 ports
Constraint check, bad cases        ``scripts/check_lpf.py --self-test``  20 passed, 0 failed (the project file
                                                                         passes, and each of the 19 cases in
                                                                         ``tests/cases/lpf`` fails with its own
                                                                         message)
PLL model and parameters           ``fpga/sim/run_pll_test.sh``          17 passed, 0 failed
I/O cell models                    ``fpga/sim/run_io_test.sh``           39 passed, 0 failed
SRAM wrapper mapping               ``fpga/check_sram_map.sh``            passed, 6 DP16KD and 2 LUT4
Shell with the stand-in subsystem  ``fpga/pack.sh``                      packed, IOLOGIC 22, SIOLOGIC 53,
                                                                         EHXPLLL 2, TRELLIS_IO 201
=================================  ====================================  ======================================

``scripts/check_lpf.py`` reads the LPF, the port list of ``fpga/gw_top.sv`` and the package data. It requires one
site and one IO_TYPE for every port bit, a CABGA756 site used once, an IO_TYPE that matches the bank VCCIO, no pin
in bank 8, the oscillator on a GPLL input and the other clock inputs on PCLK inputs, each with a ``FREQUENCY PORT``
constraint, and the reserved channel 16 pins in bank 6 and used by nothing else. Any line that it cannot parse is
an error, because nextpnr skips unknown LPF commands without a word. Last, every row of the pin tables in this
document must match the constraints, so the tables cannot drift from the LPF.

``fpga/pack.sh`` builds the shell around the stand-in subsystem in ``fpga/stub`` when it is given no sources, or
around the sources that you name. The stand-in only loops the pins through registers in their clock domains, so
that no I/O cell is removed. The script fails when nextpnr overrides a derived PLL frequency or ignores a clock
constraint whose net synthesis removed. Both failures were seen once, with proto_clk restated at 81 MHz and with
an empty subsystem. A full place and route of the shell with the stand-in was also run once outside the
script, and every clock passed with no warning.
