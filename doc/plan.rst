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
takes 24 x ceil(2048 / LANES) cycles plus the pipeline. From the first table
read to the tracker decision that is 8,225 cycles at six lanes, 9,861 at five
and 12,313 at four, all well within the 22,000 cycles of a step. The cell counts of the synthesis of run P3 (runs/runs.rst) at six lanes are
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
from 8,225 to 9,861 cycles, while the SRAMs keep the core within about 2% of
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

10 Spare Cells, Release 1.2
===========================

Release 1.2 is release 1.1 with spare cells added to the base layers, and
nothing else. No function, port, pin, clock tree, scan chain, start cell or
start net changes. A later small logic fix can then be made in Metal1 to
Metal5 and their vias alone, and signed off with the sign-off tool's frozen
check keeping base_layers. The spares serve small fixes, about four
registers and 30 gates at one place (two groups). A change of ECO 1's size
(24 registers, 280 gates and 21 buffers) still needs the base layers.

10.1 Group Mix
--------------

Spares are placed in groups of one fixed mix, listed below with the size of
each cell from the kit's LEF. Every cell is one row high (3.78 um).

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - Area (um2)
     - Inputs
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - 16.80
     - 127.01
     - 10
     - The design's scan register
   * - sg13g2_buf_8
     - 1
     - 6.24
     - 23.59
     - 1
     - The design's clock leaf cell
   * - sg13g2_slgcp_1
     - 1
     - 8.16
     - 30.84
     - 3
     - The design's clock gate
   * - sg13g2_buf_4
     - 1
     - 3.84
     - 14.52
     - 1
     - Buffer
   * - sg13g2_dlygate4sd3_1
     - 1
     - 4.32
     - 16.33
     - 1
     - Hold repair
   * - sg13g2_inv_2
     - 2
     - 1.92
     - 14.52
     - 2
     - Logic
   * - sg13g2_nand2_1
     - 2
     - 1.92
     - 14.52
     - 4
     - Logic
   * - sg13g2_nor2_1
     - 2
     - 1.92
     - 14.52
     - 4
     - Logic
   * - sg13g2_nand3_1
     - 1
     - 2.40
     - 9.07
     - 3
     - Logic
   * - sg13g2_nor3_1
     - 1
     - 2.40
     - 9.07
     - 3
     - Logic
   * - sg13g2_a21oi_1
     - 1
     - 2.40
     - 9.07
     - 3
     - Logic
   * - sg13g2_o21ai_1
     - 1
     - 2.40
     - 9.07
     - 3
     - Logic
   * - sg13g2_xor2_1
     - 1
     - 3.84
     - 14.52
     - 2
     - Logic
   * - sg13g2_mux2_1
     - 1
     - 4.80
     - 18.14
     - 3
     - Logic
   * - sg13g2_tielo
     - 6
     - 1.92
     - 43.55
     -
     - Ties of the group's inputs
   * - sg13g2_tiehi
     - 1
     - 1.92
     - 7.26
     -
     - Spare constant 1
   * - Group
     - 25
     - 99.36
     - 375.60
     - 43
     -

A group is 25 cells, 99.36 um of row and 375.6 um2. The mix was first
counted as 24 cells and about 380 um2, but the cells listed add up to 25,
and every count below uses 25. At eight loads a tie net, the 43 inputs need
six tielo cells, which take up to 48 loads. Besides the flops and ties, a
group holds 16 cells, so two groups give four registers and 32 cells, the
capacity stated above.

10.2 Ties and Scan
------------------

Every spare input is tied low by a tielo of its group, with at most eight
loads a tie net. That covers data, scan data, scan enable, clock, the clock
gate's enables and RESET_B, so the spare flops sit in reset with Q low. No
spare output is connected. The tiehi's output is left open as a spare
constant 1. The names follow the pattern below, in which GG is the two-digit
group, cell the master without sg13g2\_ and k an index within the group.

.. list-table:: Spare names
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - Spare cell
     - spare_<GG>_<cell>_<k>
     - spare_07_nand2_1_1
   * - Tie net, k from 0 to 5
     - spare_<GG>_low_<k>
     - spare_07_low_3

The spare cells are placed FIRM and marked dont_touch, so that later repair
and buffering leave them alone.

Spare flops stay off the scan chains, because a flop held in reset shifts
out a constant. The chain count, order and lengths are therefore release
1.1's. The floorplan and scan check (scripts/check_floorplan.py) leaves out
spare_* flops and requires their D, SCD, SCE, CLK and RESET_B pins to be on
tie nets.

10.3 Number and Placement
-------------------------

The groups must meet the targets below. Distances are Manhattan, from a
cell's centre to the nearest point of a group's box. The control units are
pkt_rx, cfg_decoder, event_pkt, max_tracker and node_seq, and the datapath
units stack_lane, read_xbar, cf_frontend and ring_writer.

.. list-table:: Spare placement targets
   :header-rows: 1

   * - Target
     - Limit
   * - Every control-unit register to its nearest group
     - 150 um
   * - Every control-unit register to its second nearest group
     - 300 um
   * - Every start standard cell to its nearest group
     - 300 um
   * - Groups along the channel of each delay table
     - At least 3
   * - Groups of each control unit
     - One per 400 of its cells, rounded, at least one
   * - Groups of each datapath unit
     - One per 1,500 of its cells, rounded, at least one

At the 0.4 ns a millimetre of section 6, a spare 150 um away costs about
60 ps of buffered wire at slow, and one 300 um away about 120 ps. node_seq
holds 120 table data registers per table in the 90 um channels against the
table pins, which run over 780 um. A group reaches 150 um either way, which
covers 300 um of channel, so three groups cover a table's 780 um. A group
at the unit's register centroid would instead land near the middle of the
spine, about 1 mm from every table register.

flow/spares_place.py places the groups. Candidate centres lie on a 10 um
grid. A centre qualifies where its 40 um window holds free filler sites of
at least a group's area, at least one start cell lies within 40 um, and no
keep-out lies within the window. The keep-outs are the channel mouths, the
clock trunk gap and the SRAMs with their 10 um halo. A 40 um window holds
about ten rows, 1,600 um2, so a group needs about a quarter of it free.

A greedy cover picks centres for the targets of the registers and the start
cells first. Groups are then added until each delay table's channel holds
three and each unit its share. Each group is packed into the filler sites
of its window, nearest rows first. A cell goes only where each pin that
gets a tie has a via spot (on a Metal2 track or at the pin's middle) clear
of start wiring (Metal2 of start nets and of the grid's via stacks), and
where no start Metal1 wire is near,
because the start nets' wiring stays as it is. The window grows from 40 to
80 um, and a group that does not fit moves to the nearest candidate centre
within 80 um that does. The targets are then measured on the placed groups,
and a group is added where one falls short. Where the router later finds no
access to a spare pin, that place is avoided and the groups are placed
again, in at most four rounds.

The stage placed 63 groups in runs A5 and S16, and the sizes below follow. The core
is 2,600 x 2,600 um, 6.76 mm2.

.. list-table:: Spare sizes at 63 groups (runs A5 and S16)
   :header-rows: 1

   * - Figure
     - One group
     - 63 groups
   * - Cells
     - 25
     - 1,575
   * - Spare registers
     - 2
     - 126
   * - Area
     - 375.6 um2
     - 23,660 um2
   * - Share of the core
     - 0.0056%
     - 0.35%
   * - Inputs
     - 43
     - 2,709
   * - Tie nets
     - 6
     - 378
   * - Tie wiring
     - About 200 um
     - 12,880 um

The spares raise the utilization of release 1.1, 54.0% routed with the
SRAMs, to about 54.4%. The tie wiring comes to about 34 um a tie net.

10.4 Implementation
-------------------

The spares are made by one stage on release 1.1's final database, ``make
spares`` (flow/spares.mk), which writes release 1.2 into
build/msap_chip_spares. Its steps are listed below.

1. flow/spares_place.py places the groups as in section 10.3, removes the
   fillers under them, makes the tie nets and connects every spare input.
2. flow/spares_route.py reads the placed DEF into a scratch OpenROAD
   session. Every start net with a wire within 15 um of a group becomes
   special wiring, with its shapes and the router's patches (RECT in the
   DEF) as special wires, which the router keeps. All other start nets are left out of the session. The tie nets
   alone are then routed, global and detailed, on Metal2 to Metal5. The
   step stops on any router marker or unrouted tie net.
3. The tie wiring is written from the scratch DEF into the database, which
   is written out again and compared with what the router wrote. Every
   signal net must have a wire, and check_antennas must report 0.
4. Release 1.0's finish stage runs unchanged (fillers, port pins, seal
   ring, density fill, GDS).
5. flow/spares_compare.py requires every start net and every supply net of
   release 1.1's final DEF to be written exactly as before in release 1.2's
   final DEF, and the only new nets to be tie nets. Its failing case,
   ``make spares-compare-fault``, compares release 1.0 with release 1.1 and
   must fail.

The tie nets are routed alone, because the router moves existing wires,
clock trunks included, even where they are marked FIXED. The frozen
clock_tree item compares cells, places and sinks but not wires, and release
1.1 keeps only 21 ps of spread margin at slow and 33 ps of hold at fast, so
no start wire may move. The scratch session reads the DEF, not the
database, to avoid a crash of the router. Where the router finds no access
to a spare pin, the cell's place joins an avoid list and step 1 runs again.

The dry run, ``make spares-dry-run``, runs steps 1 and 2 alone. Its counts
set the goals of section 10.5.

10.5 Sign-off
-------------

Release 1.2 is signed off by ``make signoff-spares`` with
signoff/msap_chip_spares.toml, and with the release bars by ``make
release-spares``. The configuration's frozen start is release 1.1's final
database. It keeps ports, pins, pin order, outline, placement, clock tree
and logic, with spare_* excepted. Its goals are listed below.

.. list-table:: Goals of release 1.2
   :header-rows: 1

   * - Goal
     - Limit
     - At 63 groups
   * - cells_added
     - At most the placed spare count, 25 a group
     - 1,575
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - From the dry run, the tie nets alone when no start wire moves
     - 378

The project's checks of the spares run after the sign-off command. They
are listed below, each with a case that must fail.

.. list-table:: Spare checks of release 1.2
   :header-rows: 1

   * - Step
     - Requires
     - Failing case
   * - spares-compare
     - Start and supply nets written as in release 1.1, only tie nets new
     - Release 1.0 against release 1.1
   * - spares-floorplan, scripts/check_floorplan.py
     - Release 1.1's chains, spare flops off them with D, SCD, SCE, CLK and RESET_B on tie nets
     - One spare flop's SCE left open
   * - spares-check, scripts/spare_check.py
     - The group mix, every spare input on a tie net of at most eight loads, no spare output connected, no spare cell in a keep-out, and the distance targets of section 10.3
     - The group nearest to the most control registers removed

A later metal-only change on release 1.2 is signed off with the frozen
check keeping base_layers against release 1.2. What such a change must do
to use the spares is given in the Integration Notes, section 11.
