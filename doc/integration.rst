=====================================
Gunningite-MSAP Integration Notes
=====================================

1 Design
========

Gunningite-MSAP is a diffraction-stack microseismic event locator in IHP
SG13G2, a full chip of 3,360 x 3,360 um with its own ring of 63 pads, seal
ring and fill. It takes geophone samples and configuration on an 8-bit input
bus and sends event packets on an 8-bit valid/ready output bus, both
system-synchronous on the 44 MHz board clock, while the core runs at 88 MHz.
The function, the packets and the registers are given in the chip
specification, and the pins and the bus rules in the interface description.
These notes give what the board and package design needs. Every figure
names the run that measured it. Run S8 is the release run. It rebuilt the
chip from synthesis on a clean checkout, signed it off with the release
bars and wrote the hand-off views, which are the two steps of ``make
release`` (runs/release.rst).

2 Package and Bonding
=====================

The package is a 64-lead ceramic QFP rated for downhole temperature. Seen
from the top, with the die's north edge towards the package's top, the leads
are numbered counterclockwise from lead 1 at the north end of the west side,
16 to a side. The west side holds leads 1 to 16, the south side 17 to 32,
the east side 33 to 48 and the north side 49 to 64.

The south side has 15 pads for its 16 leads. Lead 25, between clk (lead 24)
and clk_brd (lead 26), is left unbonded and has no connection to the die.
Skipping the middle lead keeps the south bond wires nearest to straight,
since the side's 15 pads are spread over the length of its 16 leads, and the
open lead separates the two clock wires. The other sides bond pad n to lead
n of the side.

Every pad has a 70 x 70 um bond pad on TopMetal2 outside the pad cell. The
pad list below is written by ``make views`` (flow/pad_list.py), which finds
the pads and bond pads in the finished layout. It gives each pad's side,
its place in the side's order (counterclockwise, as in the plan, section 5),
its lead and the centre of its bond pad in die coordinates, origin at the
die's lower-left corner. This copy is the one of run S8.

.. list-table:: Pad list
   :header-rows: 1

   * - Side
     - Order
     - Lead
     - Pad
     - Cell
     - Net
     - Signal
     - Bond pad x (um)
     - Bond pad y (um)
   * - South
     - 1
     - 17
     - u_pad_s00_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 410.00
     - 105.00
   * - South
     - 2
     - 18
     - u_pad_s01_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 591.00
     - 105.00
   * - South
     - 3
     - 19
     - u_pad_s02_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 773.00
     - 105.00
   * - South
     - 4
     - 20
     - u_pad_s03_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 954.00
     - 105.00
   * - South
     - 5
     - 21
     - u_pad_rst_n
     - sg13g2_IOPadIn
     - rst_n
     - Input
     - 1135.00
     - 105.00
   * - South
     - 6
     - 22
     - u_pad_test_mode
     - sg13g2_IOPadIn
     - test_mode
     - Input
     - 1317.00
     - 105.00
   * - South
     - 7
     - 23
     - u_pad_s06_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 1498.00
     - 105.00
   * - South
     - 8
     - 24
     - u_pad_clk
     - sg13g2_IOPadIn
     - clk
     - Input
     - 1679.00
     - 105.00
   * - South
     - 9
     - 26
     - u_pad_clk_brd
     - sg13g2_IOPadIn
     - clk_brd
     - Input
     - 1861.00
     - 105.00
   * - South
     - 10
     - 27
     - u_pad_s09_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 2042.00
     - 105.00
   * - South
     - 11
     - 28
     - u_pad_scan_en
     - sg13g2_IOPadIn
     - scan_en
     - Input
     - 2223.00
     - 105.00
   * - South
     - 12
     - 29
     - u_pad_s11_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 2405.00
     - 105.00
   * - South
     - 13
     - 30
     - u_pad_s12_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 2586.00
     - 105.00
   * - South
     - 14
     - 31
     - u_pad_s13_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 2767.00
     - 105.00
   * - South
     - 15
     - 32
     - u_pad_s14_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 2949.00
     - 105.00
   * - East
     - 1
     - 33
     - u_pad_e00_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 3255.00
     - 405.00
   * - East
     - 2
     - 34
     - u_pad_e01_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 3255.00
     - 575.00
   * - East
     - 3
     - 35
     - u_pad_out_overrun
     - sg13g2_IOPadOut16mA
     - out_overrun
     - Output, 16 mA
     - 3255.00
     - 745.00
   * - East
     - 4
     - 36
     - u_pad_out_irq
     - sg13g2_IOPadOut16mA
     - out_irq
     - Output, 16 mA
     - 3255.00
     - 915.00
   * - East
     - 5
     - 37
     - u_pad_out_data_0
     - sg13g2_IOPadOut16mA
     - out_data[0]
     - Output, 16 mA
     - 3255.00
     - 1085.00
   * - East
     - 6
     - 38
     - u_pad_out_data_1
     - sg13g2_IOPadOut16mA
     - out_data[1]
     - Output, 16 mA
     - 3255.00
     - 1255.00
   * - East
     - 7
     - 39
     - u_pad_out_data_2
     - sg13g2_IOPadOut16mA
     - out_data[2]
     - Output, 16 mA
     - 3255.00
     - 1425.00
   * - East
     - 8
     - 40
     - u_pad_out_data_3
     - sg13g2_IOPadOut16mA
     - out_data[3]
     - Output, 16 mA
     - 3255.00
     - 1595.00
   * - East
     - 9
     - 41
     - u_pad_e08_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 3255.00
     - 1765.00
   * - East
     - 10
     - 42
     - u_pad_e09_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 3255.00
     - 1935.00
   * - East
     - 11
     - 43
     - u_pad_out_data_4
     - sg13g2_IOPadOut16mA
     - out_data[4]
     - Output, 16 mA
     - 3255.00
     - 2105.00
   * - East
     - 12
     - 44
     - u_pad_out_data_5
     - sg13g2_IOPadOut16mA
     - out_data[5]
     - Output, 16 mA
     - 3255.00
     - 2275.00
   * - East
     - 13
     - 45
     - u_pad_out_data_6
     - sg13g2_IOPadOut16mA
     - out_data[6]
     - Output, 16 mA
     - 3255.00
     - 2445.00
   * - East
     - 14
     - 46
     - u_pad_out_data_7
     - sg13g2_IOPadOut16mA
     - out_data[7]
     - Output, 16 mA
     - 3255.00
     - 2615.00
   * - East
     - 15
     - 47
     - u_pad_out_valid
     - sg13g2_IOPadOut16mA
     - out_valid
     - Output, 16 mA
     - 3255.00
     - 2785.00
   * - East
     - 16
     - 48
     - u_pad_out_ready
     - sg13g2_IOPadIn
     - out_ready
     - Input
     - 3255.00
     - 2955.00
   * - North
     - 1
     - 49
     - u_pad_n00_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 2955.00
     - 3255.00
   * - North
     - 2
     - 50
     - u_pad_n01_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 2785.00
     - 3255.00
   * - North
     - 3
     - 51
     - u_pad_n02_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 2615.00
     - 3255.00
   * - North
     - 4
     - 52
     - u_pad_n03_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 2445.00
     - 3255.00
   * - North
     - 5
     - 53
     - u_pad_n04_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 2275.00
     - 3255.00
   * - North
     - 6
     - 54
     - u_pad_n05_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 2105.00
     - 3255.00
   * - North
     - 7
     - 55
     - u_pad_n06_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 1935.00
     - 3255.00
   * - North
     - 8
     - 56
     - u_pad_n07_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 1765.00
     - 3255.00
   * - North
     - 9
     - 57
     - u_pad_n08_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 1595.00
     - 3255.00
   * - North
     - 10
     - 58
     - u_pad_n09_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 1425.00
     - 3255.00
   * - North
     - 11
     - 59
     - u_pad_n10_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 1255.00
     - 3255.00
   * - North
     - 12
     - 60
     - u_pad_n11_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 1085.00
     - 3255.00
   * - North
     - 13
     - 61
     - u_pad_n12_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 915.00
     - 3255.00
   * - North
     - 14
     - 62
     - u_pad_n13_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 745.00
     - 3255.00
   * - North
     - 15
     - 63
     - u_pad_n14_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 575.00
     - 3255.00
   * - North
     - 16
     - 64
     - u_pad_n15_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 405.00
     - 3255.00
   * - West
     - 1
     - 1
     - u_pad_w00_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 105.00
     - 2955.00
   * - West
     - 2
     - 2
     - u_pad_w01_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 105.00
     - 2785.00
   * - West
     - 3
     - 3
     - u_pad_in_sop
     - sg13g2_IOPadIn
     - in_sop
     - Input
     - 105.00
     - 2615.00
   * - West
     - 4
     - 4
     - u_pad_in_valid
     - sg13g2_IOPadIn
     - in_valid
     - Input
     - 105.00
     - 2445.00
   * - West
     - 5
     - 5
     - u_pad_in_data_7
     - sg13g2_IOPadIn
     - in_data[7]
     - Input
     - 105.00
     - 2275.00
   * - West
     - 6
     - 6
     - u_pad_in_data_6
     - sg13g2_IOPadIn
     - in_data[6]
     - Input
     - 105.00
     - 2105.00
   * - West
     - 7
     - 7
     - u_pad_in_data_5
     - sg13g2_IOPadIn
     - in_data[5]
     - Input
     - 105.00
     - 1935.00
   * - West
     - 8
     - 8
     - u_pad_in_data_4
     - sg13g2_IOPadIn
     - in_data[4]
     - Input
     - 105.00
     - 1765.00
   * - West
     - 9
     - 9
     - u_pad_w08_iovdd
     - sg13g2_IOPadIOVdd
     - IOVDD
     - I/O supply, 3.3 V
     - 105.00
     - 1595.00
   * - West
     - 10
     - 10
     - u_pad_w09_iovss
     - sg13g2_IOPadIOVss
     - IOVSS
     - I/O ground
     - 105.00
     - 1425.00
   * - West
     - 11
     - 11
     - u_pad_in_data_3
     - sg13g2_IOPadIn
     - in_data[3]
     - Input
     - 105.00
     - 1255.00
   * - West
     - 12
     - 12
     - u_pad_in_data_2
     - sg13g2_IOPadIn
     - in_data[2]
     - Input
     - 105.00
     - 1085.00
   * - West
     - 13
     - 13
     - u_pad_in_data_1
     - sg13g2_IOPadIn
     - in_data[1]
     - Input
     - 105.00
     - 915.00
   * - West
     - 14
     - 14
     - u_pad_in_data_0
     - sg13g2_IOPadIn
     - in_data[0]
     - Input
     - 105.00
     - 745.00
   * - West
     - 15
     - 15
     - u_pad_w14_vss
     - sg13g2_IOPadVss
     - VSS
     - Core ground
     - 105.00
     - 575.00
   * - West
     - 16
     - 16
     - u_pad_w15_vdd
     - sg13g2_IOPadVdd
     - VDD
     - Core supply, 1.2 V
     - 105.00
     - 405.00

3 Supplies
==========

The core runs from 1.2 V (VDD, VSS) and the pad ring's I/O from 3.3 V
(IOVDD, IOVSS). The leads of each supply are listed below.

.. list-table:: Supply leads
   :header-rows: 1

   * - Supply
     - Pads
     - West
     - South
     - East
     - North
   * - VDD, 1.2 V
     - 10
     - 1, 16
     - 18, 23, 29
     - 33
     - 51, 55, 58, 62
   * - VSS
     - 10
     - 2, 15
     - 17, 27, 30
     - 34
     - 52, 56, 57, 61
   * - IOVDD, 3.3 V
     - 8
     - 9
     - 20, 31
     - 41
     - 49, 53, 60, 64
   * - IOVSS
     - 8
     - 10
     - 19, 32
     - 42
     - 50, 54, 59, 63

Each core supply pad feeds a 10 um core ring on TopMetal1 and TopMetal2
through a strap of its own, 27 to 55 um wide. TopMetal1 straps of 4 um run
north to south and TopMetal2 straps east to west over the core, and Metal5
straps cross the SRAMs' Metal4 supply pins. The I/O supply pads feed the pad
ring's continuous I/O rails, which every pad cell continues around the die.

Run S8's static IR analysis, at the typical corner with the activity of the
bench's sustained workload (13.03 mW in all, 6.84 mW of it in the clock
trees), gives a drop of 1.85 mV (0.154%) on VDD and 1.56 mV (0.130%) on
VSS, against 3% (36 mV) a rail. The analysis takes one source on each
supply pad's strap, so the figure includes the path from every pad into the
grid, but not the bond wires, the package or the board. Every core supply
lead must be bonded and connected, since the figure assumes all ten pairs.

4 Clocks
========

clk (CLK, 88 MHz) and clk_brd (CLK_BRD, 44 MHz) must come from one
oscillator through the board's clock buffer, with their rising edges aligned
at the pins and CLK at exactly twice the frequency of CLK_BRD. The chip
times them as synchronous clocks, and every transfer between them is one
register hop in one CLK period.

The chip's timing includes a hold uncertainty of 50 ps and a setup
uncertainty of 0.35 ns between and within the clocks. Beyond that, run S8's
views give the pin skew below, read in OpenSTA from the netlist, SPEF and SDC
of the functional mode. Hold at the fast corner sets both limits.

.. list-table:: Skew between the clock pins
   :header-rows: 1

   * - clk_brd edge against the clk edge
     - Limit
     - Set by
   * - Later
     - 0.20 ns
     - Hold of CLK to CLK_BRD transfers (u_event_pkt.second_data[1]), 0.20 ns at fast, 0.58 ns at slow
   * - Earlier
     - 0.09 ns
     - Hold of CLK_BRD to CLK transfers (u_pkt_rx.rx_data[6]), 0.09 ns at fast, 0.36 ns at slow

The board's skew budget across the receiver, this chip and the controller
rests on the insertion delay and spread below, which the project's clock
report measured on the routed chip of run S8 over every flop and SRAM clock
pin of both clocks.

.. list-table:: Clock insertion and spread
   :header-rows: 1

   * - Corner
     - Earliest sink (ns)
     - Latest sink (ns)
     - Spread (ns)
     - CLK_BRD sinks (ns)
   * - Slow, 1.08 V, 125 C
     - 2.310
     - 2.911
     - 0.601
     - 2.517 to 2.733
   * - Typical, 1.2 V, 25 C
     - 1.457
     - 1.833
     - 0.377
     - 1.599 to 1.741
   * - Fast, 1.32 V, -40 C
     - 0.972
     - 1.250
     - 0.278
     - 1.077 to 1.175

The limits are 3.5 ns of insertion and 0.7 ns of spread at every corner. The
earliest sinks are the SRAM clock pins, which are scheduled ahead of the
registers. In scan shift both clocks run at 20 MHz, in phase, through the
same trees.

5 Reset
=======

rst_n is asynchronous and active low. It must be held low for at least four
CLK_BRD cycles with both clocks running. While it is low every register takes
its reset value. out_data, out_valid, out_irq and out_overrun take their reset
values at the first CLK_BRD edge after rst_n falls, or at the second where
rst_n falls just before the first, and only in the CLK_BRD cycle after that
first edge can a pin settle late. The board controller must be reset with the
chip, so no byte of that cycle is used.

Each clock domain leaves reset two of its own edges after rst_n rises, so
CLK_BRD can leave reset up to two CLK_BRD cycles after CLK. The chip then
writes zero to every ring entry and delay record, which takes 2,048 CLK
cycles. The input bus drops every byte until the clear has finished and
counts each in the DROPPED counter. A byte presented earlier than 1,024
CLK_BRD cycles after rst_n rises is always dropped, and one presented 1,040
CLK_BRD cycles or more after it is always received. out_valid stays low
through reset and the clear.

The output bus has no framing signal, so a packet cut by reset is lost and the
board controller must be reset with the chip. The controller counts 10 bytes
a packet from reset.

6 Board Timing
==============

Every board pin is timed at the pin against the clk_brd pin edge. The chip
assumes that each input is driven like the kit's sg13g2_buf_8 cell and that
each output drives 10 pF. The outputs are sg13g2_IOPadOut16mA cells. Their
Liberty limits the pad pin to 2.1 pF at slow and 6.5 pF at fast, below the
board's load, so the 10 pF figures come from the cells' delay tables, which
reach 15 pF.

The table below gives the budgets and the smallest margin over each group of
pins in the functional mode, from the board pad report of run S8 (``make
views``, msap_chip_board_pads.txt) on the extracted layout with 5% OCV.

.. list-table:: Board budgets and margins, functional mode
   :header-rows: 1

   * - Pins
     - Check
     - Budget (ns)
     - Figure at slow (ns)
     - Margin at slow (ns)
     - Margin at fast (ns)
   * - in_data[7:0], in_valid, in_sop
     - Setup, largest input delay accepted
     - 10.5
     - 22.178 (in_data[0])
     - 11.678
     - 11.890
   * - in_data[7:0], in_valid, in_sop
     - Hold, smallest input delay accepted
     - 2.0
     - 1.835 (in_data[2])
     - 0.165
     - 1.150
   * - out_ready
     - Setup
     - 12.5
     - 22.053
     - 9.553
     - 9.866
   * - out_ready
     - Hold
     - 2.0
     - 1.613
     - 0.387
     - 1.233
   * - out_data[7:0], out_valid, out_irq, out_overrun
     - Clock to output, latest
     - 12.0
     - 8.860 (out_overrun)
     - 3.140
     - 8.344
   * - out_data[7:0], out_valid, out_irq, out_overrun
     - Clock to output, earliest
     - 0.0
     - 7.008 (out_valid)
     - 7.008
     - 2.737

No output changes earlier than 2.7 ns after the clk_brd edge at any corner,
which is the hold time that a board register sampling at that edge may
need. In scan
shift the same budgets hold at 50 ns. The smallest shift margin is 0.094 ns
of input hold on in_data[0], the scan input of chain 0, at slow.

7 Test
======

test_mode and scan_en are held low in operation. With test_mode high the
reset synchronizers are bypassed, so rst_n drives every register's reset
from its pad. With scan_en high as well, the registers form the eight scan
chains below, chain i running from in_data[i] to out_data[i], shifted by clk
and clk_brd together at 20 MHz and in phase. Capture uses the functional
clocks.

.. list-table:: Scan chains of run S8
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length (flops)
   * - 0
     - in_data[0]
     - out_data[0]
     - 1,024
   * - 1 to 7
     - in_data[i]
     - out_data[i]
     - 1,023 each

The 33 CLK_BRD registers close chain 4 behind the lockup latch
u_scan_lockup, which holds the last CLK register's bit for half a cycle.
The project's scan shift simulation of the final netlist passes a pattern
through every chain (run S8). Test patterns for capture (ATPG) and their
fault coverage are not part of this hand-off, and no pattern has been
generated.

8 What Was Not Analysed
=======================

The items below were not analysed in this project. Each needs the user's
own check.

.. list-table:: Items not analysed
   :header-rows: 1

   * - Item
     - Reason
     - What the user must check
   * - Simultaneous switching of the eleven 16 mA outputs on the east side, behind one IOVDD/IOVSS pair (leads 41 and 42) and the pairs near the north-east and south-east corners
     - The kit gives no package or bond wire model, and no switching noise analysis was run
     - Ground bounce and supply droop with the package and board models, with all outputs switching in the same clk_brd cycle
   * - ESD and latch-up of the pad ring
     - The kit's pad cells carry their own protection, and the project ran only the kit's DRC rules, latch-up rules among them
     - The ESD rating of the package and board against the kit's pad data
   * - Package and board parasitics
     - Timing stops at the die's pins, into 10 pF
     - That the bond wire, lead and trace delays fit the board budgets of section 6
   * - Operation above 125 C
     - The slowest library corner is 1.08 V at 125 C, and a downhole package may run hotter
     - Timing and leakage at the package's rated temperature, with characterized libraries
   * - Dynamic IR drop and electromigration
     - Only static IR drop was analysed
     - Current density of the supply straps and pad wires at the package's temperature
   * - I/O supply outside 3.0 to 3.6 V
     - The I/O Liberty corners are 3.0 V at slow and 3.6 V at fast
     - The board's I/O supply tolerance

9 Hand-off Views
================

``make views`` writes the views below from the finished database into
build/msap_chip/views. ``make release`` runs the full sign-off with the
release bars and then ``make views``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - View
   * - msap_chip.gds
     - Sealed and filled layout
   * - msap_chip_gds.txt
     - Size and SHA-256 of the GDS
   * - msap_chip.lef
     - Abstract, 3,360 x 3,360 um, one pin on each bond pad
   * - msap_chip.v
     - Gate netlist with the pad ring, fillers left out
   * - msap_chip_slow.spef, _typ.spef, _fast.spef
     - Parasitics at each corner (capacitance 12% up at slow and down at fast)
   * - msap_chip_func.sdc, msap_chip_shift.sdc
     - Constraints of each mode
   * - msap_chip_MODE_CORNER.lib
     - Timing model of each mode at each corner, without the 5% derate and the clock uncertainty, which the user applies
   * - msap_chip_pads.txt, msap_chip_pads.rst
     - Pad list of section 2
   * - msap_chip_board_pads.txt
     - Board pad report of section 6, both modes at slow and fast

The signal pins of the LEF and the netlist's ports are drawn on Metal5 over
the TopMetal2 bond pads, at each bond pad's centre, and the supply pins on
TopMetal2. Signals route on Metal1 to Metal5 only, and the sign-off command
checks every signal pin against that layer, so the pins carry the
signal's last routed layer. Bonding is to the TopMetal2 bond pad.

10 Release 1.1
==============

Release 1.1 is ECO 1, a 16-bit hold-off, made on the routed layout of
release 1.0 as a scripted change (runs/eco1.rst). Its specification is the
specification of ECO 1, which gives the changed registers and sections. The
pins, pads, package, supplies, clocks, board budgets and outline stay as in
sections 2 to 6. The items that change for the integrator are listed below.

.. list-table:: Changes of release 1.1
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Register 0x1B
     - HOLDOFF, 8 bits
     - HOLDOFF0, bits 7:0 of HOLDOFF
   * - Register 0x20
     - Malformed write, counted in MALFORMED
     - HOLDOFF1, bits 15:8 of HOLDOFF, reset 0x00
   * - Register writes counted as malformed
     - 0x20 and above
     - 0x21 and above
   * - Longest hold-off
     - 255 steps (64 ms)
     - 65,535 steps (16.4 s)
   * - Scan chain 7
     - 1,023 flops
     - 1,047 flops (the 24 new registers)
   * - Views
     - build/msap_chip/views
     - build/msap_chip_eco1/views, written by ``make release-eco1``, or by ``make views-eco1`` after ``make signoff``
   * - GDS, size and SHA-256
     - 298,569,848 bytes, 8b157becb1f184a9991e34b64e1f1f70e15cca74a3c7ae212e02be41192d2f5b
     - 298,667,930 bytes, 4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca

A board that never writes 0x20 sees release 1.1 behave as release 1.0,
because HOLDOFF1 then keeps its reset value of 0.

11 Release 1.2
==============

Release 1.2 is release 1.1 with spare cells added to the base layers, so
that a later small logic fix can be made in Metal1 to Metal5 and their vias
alone. Nothing else changes. The function, register map, pins, pads,
package, supplies, clocks, board budgets, outline and scan chains are those
of release 1.1 (sections 2 to 7 and 10). Every spare input is tied low and
no spare output is connected, so the spares take no part in the chip's
function. The plan, section 10, gives their design. The figures of this
section are from run S16, which built release 1.2 from a clean checkout,
and S18, its release run (runs/spares.rst).

11.1 Spare Groups
-----------------

The spares come in groups of 25 cells, 375.6 um2 each, with the cells
listed below.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - Register, the design's scan flop
   * - sg13g2_buf_8
     - 1
     - Clock leaf buffer, the design's leaf cell
   * - sg13g2_slgcp_1
     - 1
     - Clock gate, the design's gate cell
   * - sg13g2_buf_4
     - 1
     - Buffer
   * - sg13g2_dlygate4sd3_1
     - 1
     - Delay cell for hold repair
   * - sg13g2_inv_2, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - Logic
   * - sg13g2_nand3_1, sg13g2_nor3_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_xor2_1, sg13g2_mux2_1
     - 1 each
     - Logic
   * - sg13g2_tielo
     - 6
     - Tie low of the group's 43 inputs
   * - sg13g2_tiehi
     - 1
     - Spare constant 1, output open

Release 1.2 holds 63 groups, 1,575 spare cells and
378 tie nets.

11.2 Placement
--------------

The groups lie in free sites beside the logic. Every register of the
control units (pkt_rx, cfg_decoder, event_pkt, max_tracker and node_seq)
has a group within 150 um and a second within 300 um, and every start
standard cell has a group within 300 um, all Manhattan to the nearest point
of a group's box. At least three groups lie along the channel of each delay
table, where node_seq's table registers sit against the table pins. Each
control unit has at least one group per 400 of its cells, and each datapath
unit one per 1,500. No spare cell lies in the mouths of the channels
between SRAMs, in the clock trunk gap or within 10 um of an SRAM. The reach
of release 1.2 is given below.

.. list-table:: Reach of the spare groups
   :header-rows: 1

   * - Distance
     - Limit
     - Release 1.2
   * - Control-unit register to its nearest group, largest
     - 150 um
     - 123.7 um
   * - Control-unit register to its second nearest group, largest
     - 300 um
     - 263.7 um
   * - Start standard cell to its nearest group, largest
     - 300 um
     - 281.0 um

The groups are counted by unit below. A group counts to the unit with the
most start cells within 100 um of its centre. Clock, repair and hold
buffers belong to no unit.

.. list-table:: Spare groups by unit
   :header-rows: 1

   * - Unit
     - Start cells
     - Groups required
     - Groups
   * - pkt_rx
     - 187
     - One per 400 cells
     - 1
   * - cfg_decoder
     - 1,541
     - One per 400 cells
     - 6
   * - event_pkt
     - 1,646
     - One per 400 cells
     - 6
   * - max_tracker
     - 1,021
     - One per 400 cells
     - 3
   * - node_seq
     - 1,026
     - One per 400 cells, and three along each table channel
     - 5
   * - stack_lane, all six
     - 10,236
     - One per 1,500 cells
     - 7
   * - read_xbar
     - 2,283
     - One per 1,500 cells
     - 3
   * - cf_frontend
     - 7,778
     - One per 1,500 cells
     - 17
   * - ring_writer
     - 642
     - One per 1,500 cells
     - 1
   * - Other units and none
     -
     -
     - 14 (6 beside the table wrappers, 8 with no unit within 100 um)
   * - Total
     - 37,585
     -
     - 63

11.3 Ties
---------

Every spare input is tied low by a tielo of its group, with at most eight
loads on a tie net. That covers the data, scan data, scan enable, clock and
enable inputs and RESET_B, so the spare flops sit in reset with Q low and
the clock gate's output stays low. No spare output is connected. The tiehi's
output is left open as a spare constant 1. Spare cells are named
spare_<GG>_<cell>_<k> and tie nets spare_<GG>_low_<k>, in which GG is the
two-digit group, cell the master without sg13g2\_ and k an index within the
group. The cells are placed FIRM and marked dont_touch.

The spare flops are on no scan chain, so the chains, their order and their
lengths are those of release 1.1, given in section 10.

11.4 Spare List
---------------

``make views-spares`` writes the spare list msap_chip_spares.txt into
release 1.2's views folder, build/msap_chip_spares/views. It has a header
line and one line a spare cell, with the columns below.

.. list-table:: Columns of the spare list
   :header-rows: 1

   * - Column
     - Content
   * - name
     - Instance name, spare_<GG>_<cell>_<k>
   * - cell
     - Master, with the sg13g2\_ prefix
   * - group
     - Group number
   * - x_um, y_um
     - Lower-left corner of the cell in die coordinates, origin at the die's lower-left corner
   * - Tie net of each input
     - The cell's inputs as pin:net pairs, for example D:spare_07_low_1, and a dash for the tie cells, which have none

11.5 What the Spares Serve
--------------------------

A group offers two registers and 16 logic, buffer and clock cells, so two
groups at one place serve a fix of about four registers and 30 gates. The
group's buf_8 can drive a new clock leaf, its dlygate4sd3_1 repairs hold on
a new path, and its tiehi gives a constant 1. A larger change needs the
base layers. ECO 1, with 24 registers in three units, 280 gates and 21
buffers, is an example.

11.6 Using the Spares
---------------------

A later metal-only change connects spare cells by rerouting in Metal1 to
Metal5 and their vias. It must do the following.

1. Cut each spare input that it uses from its tie net. Inputs left on their
   ties stay low.
2. Connect a spare flop's CLK to a clock leaf net only where the leaf stays
   within the fanout limit of eight. Otherwise the group's buf_8 becomes a
   new leaf, balanced to its siblings' arrival. The spread target is
   0.7 ns, and release 1.1 leaves 21 ps of margin at slow.
3. Keep every net that it joins within the fanout limit of eight.
4. Connect RESET_B of each spare flop that it uses to the synchronized
   reset of the flop's clock domain. A flop whose RESET_B stays on its tie
   stays in reset.
5. Put new flops into a scan chain, or give the reason they stay out. Note
   that release 1.2's floorplan and scan check requires the D, SCD, SCE,
   CLK and RESET_B pins of every spare_* flop on tie nets, so the check must
   be brought in line with the change.
6. Check hold, of which release 1.1 keeps 33 ps at fast. The dlygate4sd3_1
   cells are for hold repair.
7. Sign off with the frozen check keeping base_layers against release 1.2.

11.7 Hand-off Views
-------------------

``make views-spares`` writes the views of release 1.2 into
build/msap_chip_spares/views: the GDS, LEF, Liberty, netlist, SPEF and SDC
views, the pad list and the board pad report, as in section 9, and the
spare list of section 11.4. ``make release-spares`` runs release 1.2's
sign-off with the release bars and then ``make views-spares``. The netlist
holds the spare cells and their tie nets. The items that change for the
integrator are listed below.

.. list-table:: Changes of release 1.2
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Spare groups
     - None
     - 63 groups of 25 cells
   * - Standard cells at sign-off
     - 37,832
     - 39,407 (39,160 standard cells and 247 antenna diodes)
   * - Spare list
     - None
     - msap_chip_spares.txt
   * - Views
     - build/msap_chip_eco1/views
     - build/msap_chip_spares/views, written by ``make release-spares``, or by ``make views-spares`` after ``make signoff-spares``
   * - GDS, size and SHA-256
     - 298,667,930 bytes, 4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca
     - 299,249,886 bytes, 30c0a8b42b1712bb7b5c69c6a7f5f79942d0c9501549627f6fa354d2325f93fc
