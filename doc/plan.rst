=====================================
Gunningite-MSAP Implementation Plan
=====================================

1 Design
========

Gunningite-MSAP is implemented flat as one level, ``msap_chip``, in IHP
SG13G2. The level holds the pad ring and one instance of ``msap_core``, which
holds all logic and the ten SRAMs. Both clock trees are built and balanced in
one tree build, and the chip is signed off flat, so sign-off's timing is flat
timing. The function is that of the chip specification. The units are listed
below with their clocks.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Packet receiver
     - pkt_rx
     - CLK_BRD pad registers, CLK
     - Board input registers, transfer to CLK, packet framing
   * - Configuration decoder
     - cfg_decoder
     - CLK
     - Register file, delay-record staging, control, error counters
   * - CF front end
     - cf_frontend
     - CLK
     - Energies, STA and LTA, log ratio, held step, step counter
   * - Ring writer
     - ring_writer
     - CLK
     - CF bytes into the rings, ring clear after reset
   * - Node sequencer
     - node_seq
     - CLK
     - Node order, lane slots, table reads, record commits, table clear
   * - Stacking lane
     - stack_lane (LANES copies)
     - CLK
     - Ring address, byte select, weight, 24-term sum
   * - Delayed-read crossbar
     - read_xbar
     - CLK
     - Six banks to the lanes by rotation
   * - Maximum tracker
     - max_tracker
     - CLK
     - Running maximum of a sweep, event decision
   * - Event packetizer
     - event_pkt
     - CLK queue, CLK_BRD output stage
     - Event queue, packets, valid/ready, interrupt, overrun

2 Lane Count and Size
=====================

The lane count LANES is the main sizing parameter. The sweep of the full grid
takes 24 x ceil(2048 / LANES) cycles plus the pipeline, which is 8,224 cycles
at six lanes, 9,860 at five and 12,312 at four, all well within the 22,000
cycles of a step. The cell counts of the synthesis of run P3 (runs/runs.rst) at six lanes are
listed below (Yosys with the slow corner's library, before scan replacement).

.. list-table:: Cells by unit at synthesis, six lanes, run P3
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - stack_lane
     - 6
     - 10,224
   * - cf_frontend
     - 1
     - 7,727
   * - read_xbar
     - 1
     - 2,282
   * - event_pkt
     - 1
     - 1,631
   * - cfg_decoder
     - 1
     - 1,492
   * - node_seq
     - 1
     - 1,017
   * - max_tracker
     - 1
     - 930
   * - ring_writer
     - 1
     - 642
   * - pkt_rx
     - 1
     - 187
   * - reset_sync, glue, pads and SRAM wrappers
     -
     - 151
   * - Total
     -
     - 26,283

Placement of P3 gave 31,532 placed cells (0.722 mm2, 52.2% of the core with
the SRAMs), of which 4,399 are repair buffers and 1,345 are tie cells. Most
tie cells hold the SRAMs' BIST and byte-mask inputs, one cell a bit. At six
lanes the chip lies nearest the 32,000 placed cells of the specification, so
LANES is 6. Five lanes would remove about 1,900 cells. The choice is checked
again at RTL freeze, with the clock trees and hold buffers counted.

3 Outline
=========

The outline follows from the 53% starting utilization of the specification.
The ten SRAMs take 2.808 mm2 (six ring banks of 416.64 x 336.46 um and four
tables of 784.48 x 626.70 um), and the placed standard cells about
0.76 mm2. At 53% the core needs 6.73 mm2, so the core is 2,600 x 2,600 um.
Around it lie a 60 um gap for the core ring, the 180 um pads, the 70 um bond
pads and a 70 um seal-ring offset, so the die is 3,360 x 3,360 um.

The pad cells stand 140 um inside the die edge, behind the seal-ring offset
and the bond pads, so each side has a row of 2,720 um between the 180 um
corner cells. Its 16 pad sites of 80 um take 1,280 um, and the I/O fillers
the other 1,440 um.
The outline is fixed from the measured area at RTL freeze.

At RTL freeze the outline stands as above. The scan-stitched placement of run
P6 has 33,063 cells of 0.733 mm2, 52.4% of the core with the SRAMs. With the
clock trees, 1,544 hold buffers, antenna diodes and the routed ECO, the
routed chip has 37,388 standard cells of 0.837 mm2, 53.9% of the core with
the SRAMs (scripts/utilization.py on the final database). LANES stays at 6.
Five lanes would remove about 1,900 cells at synthesis and lengthen the sweep
from 8,224 to 9,860 cycles, while the SRAMs keep the core within about 2% of
its present size.

4 Floorplan
===========

The SRAMs are placed so that every pin edge faces the logic that uses it, as
listed below. Core coordinates have their origin at the core's lower-left
corner.

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - u_delay_table[0]
     - 0 to 784
     - 1,973 to 2,600
     - R0
     - Down, into the north table channel
   * - u_delay_table[1]
     - 1,816 to 2,600
     - 1,973 to 2,600
     - R0
     - Down
   * - u_delay_table[2]
     - 0 to 784
     - 0 to 627
     - MX
     - Up, into the south table channel
   * - u_delay_table[3]
     - 1,816 to 2,600
     - 0 to 627
     - MX
     - Up
   * - u_ring_bank[0..2]
     - 625 to 1,975, 50 um apart
     - 1,547 to 1,883
     - R0
     - Down, into the spine
   * - u_ring_bank[3..5]
     - 625 to 1,975, 50 um apart
     - 717 to 1,053
     - MX
     - Up, into the spine

The spine between the two rows of ring banks (y 1,053 to 1,547, 0.67 mm2)
holds the lanes and the crossbar, whose 15,600 or so placed cells fill it to
about 57%. Its longest hop, from a lane at one end to a bank pin at the other,
is about 1.5 mm, which one cycle carries at the slow corner. The 90 um table
channels hold each table's output registers against its pins. The west region
holds the receiver, decoder, front end and ring writer beside the input pads,
the east region the tracker and packetizer beside the output pads, and the
south centre the clock and reset entry and the node sequencer. Soft blockages
keep logic out of the mouths of the channels between SRAMs, and the 50 um gap
between u_ring_bank[3] and u_ring_bank[4] (x 1,042 to 1,092) is kept for the
clock trunks and the record bus.

The spine is a placement region for global placement only. The lanes, the
crossbar and the tie cells of the ring banks' unused inputs are its members,
since the banks' pins face it. The region is removed before design repair, so
that repair buffers and later clock and hold buffers are legalized where they
are put. While it held, the legalizer pushed the repair buffers of lane nets
into the gaps between banks, and their nets crossed the banks, over which
only Metal5 is free (run G1).

5 Pads
======

The chip has 63 pads, and one lead on the south side is left unbonded. The
order on each side is listed below, counterclockwise from the south-west
corner.

.. list-table:: Pad order
   :header-rows: 1

   * - Side
     - Pads in order
   * - South, west to east
     - VSS, VDD, IOVSS, IOVDD, rst_n, test_mode, VDD, clk, clk_brd, VSS, scan_en, VDD, VSS, IOVDD, IOVSS
   * - East, south to north
     - VDD, VSS, out_overrun, out_irq, out_data[0..3], IOVDD, IOVSS, out_data[4..7], out_valid, out_ready
   * - North, east to west
     - IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS, VDD, VSS, VSS, VDD, IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD
   * - West, north to south
     - VDD, VSS, in_sop, in_valid, in_data[7..4], IOVDD, IOVSS, in_data[3..0], VSS, VDD

This gives ten VDD/VSS pairs at 1.2 V and eight IOVDD/IOVSS pairs at 3.3 V.
The output pads are sg13g2_IOPadOut16mA, about 4.2 ns into 10 pF at the slow
corner. Their Liberty limits the pad pin to 2.1 pF at slow and 6.5 pF at fast,
below the board's 10 pF, while their delay tables reach 15 pF, so the eleven
output pad pins are held to the tables' range in the sign-off configuration.

6 Clocks
========

CLK (88 MHz) and CLK_BRD (44 MHz) enter at the centre of the south side and
are timed as synchronous clocks with no exception between them. CLK is
constrained at 11.3635 ns, exactly half of CLK_BRD's 22.727 ns, so that the
timer sees the aligned edges that the board provides. Every transfer between
the clocks is one register hop timed in one CLK period. The core reads
board-side registers and updates board-bound registers only in the CLK cycle
that ends on a CLK_BRD edge.

No vertical layer crosses a ring bank, so each clock runs as a trunk north
through the south centre, along the south table channel and up the gap
between u_ring_bank[3] and u_ring_bank[4] to the middle of the spine, where
it branches to the four quadrants. The farthest sinks are about 3.8 mm of
wire from the pads. At about 0.4 ns a millimetre buffered at slow, the
insertion delay is estimated at 0.3 ns in the pad, 1.5 ns in the trunk and
branches and 0.8 ns in the leaf levels, 2.6 ns of the 3.5 ns allowed. The
spread over all sinks of both clocks must stay within 0.7 ns. SRAM clock pins
may be scheduled up to 0.5 ns ahead of the register median, which helps the
9.0 ns table read and the 0.85 ns SRAM address hold.

Below the trunk end the flow builds each tree itself (flow/cts.tcl). Each
clock gate is moved to its registers, and each group of sinks (ungated
registers, SRAM clock pins, the registers of each gate) gets a tree that is
split top down into leaves of at most eight sinks within 200 um, which keeps
the kit's fanout limit of 8. Delay cells then pad the early branches to the
latest arrival read from the timer, and the SRAM clock pins are aimed 0.2 ns
ahead of the registers. Run C3 of runs/ gives the reasons for each step and
its figures.

The board input hold sets the hard side of the board budget. Data can change
2.0 ns after the pin edge while a capture register's clock arrives up to
3.5 ns after it, so each board input register needs about 1.6 ns of delay
cells in its data path. Clock to output is estimated at 0.3 ns in the input
pad, 3.0 ns in the tree, 0.5 ns in the register and 4.2 ns in the output pad,
8.0 ns of the 12.0 ns allowed.

7 Power
=======

The grid uses Metal5, TopMetal1 and TopMetal2. A core ring of 10 um on the
top metals joins the pad ring's supply, 4 um TopMetal1 straps run north to
south and TopMetal2 straps east to west, and Metal5 straps cross the SRAMs'
Metal4 supply pins. The straps follow the kit's preferred directions, because
pdngen could not join the rings with TopMetal2 running north to south
(PDN-0179).
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for over 50 um, in the rings too. Static IR drop is limited to 3% (36 mV) on
each core rail, fed from the ten VDD and ten VSS pads.

Each core supply pad is joined to the core ring by a strap of its own, 27
to 55 um wide in all, on the top metal that its ring side uses
(flow/pad_straps.py). A strap is drawn as one to three fingers of at most
28 um, 5 um apart, because the kit asks for slits in top metal wider than
30 um (Slt.c). At three VSS pads the ring's own link to the pad
(add_pdn_ring -connect_to_pads, 13.33 um) lies inside the strap on the same
layer, and the fingers keep 5 um clear of it, so that the link serves as one
finger.
Where the strap meets the pad's rail or the ring on the other top metal, an
array of TopVia2 cuts joins them. Sign-off's static IR analysis takes one
source on each strap, listed in the [power] table of the sign-off
configuration and written by flow/power_sources.py, so the figure includes
the path from every pad into the grid.

8 Timing Budgets
================

The main budgets at the slow corner with 5% OCV and 0.35 ns setup
uncertainty are listed below.

.. list-table:: Timing budgets
   :header-rows: 1

   * - Path
     - Budget
   * - Table SRAM to its output register
     - 9.0 x 1.05 + 0.35 + setup, about 1.4 ns spare for skew and wire
   * - Ring SRAM to bank output register
     - About 3.3 ns spare
   * - Crossbar address and word hops
     - One cycle each, 1.5 mm at most
   * - CLK_BRD to CLK and CLK to CLK_BRD
     - One CLK period, hold across the two trees
   * - out_ready pad to the output stage
     - About 6 ns of setup slack, hold by delay cells
   * - SRAM address, data and mask hold
     - 0.85 to 1.05 ns at slow, met by the early SRAM clock and delay cells

9 Scan
======

Every register is a scan register, and the eight chains run from in_data[i]
to out_data[i]. After global placement, flow/scan_stitch.py orders the
registers by location into chains of 1,023 or 1,024 flops. The 33 CLK_BRD
registers close chain 4 behind the lockup latch u_scan_lockup
(sg13g2_dllrq_1, reset tied high), which holds the last CLK register's bit
for half a cycle. No chain ends on the first stage of a reset synchronizer.

Each chain head takes in_data[i] through an AND gate with scan_en, so that
the chain's wire does not load the functional input path, and each
out_data[i] pad is driven through a mux on scan_en from the chain's last
register. The clock gates are sg13g2_slgcp_1 with SCE on scan_en, so they
pass the clock in shift. scripts/scan_shift.py shifts a pattern through
every chain of the final netlist and fails on any chain that does not return
it.
