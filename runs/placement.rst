=====================================
Placement Runs P1 to P3
=====================================

1 P1: first placement of the full RTL
=====================================

P1 placed the full RTL at six lanes on the planned floorplan, with the soft
blockages in the channel mouths and no region for the spine. Functional setup
missed by 1.371 ns at the slow corner. The worst paths all ran inside a
lane, from the slot counter to the lane address register, as below.

.. code-block:: text

   u_core.u_stack_lane[2].u_lane.bank[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.286
   fanout4233/X (sg13g2_buf_1)                                             1.348
   fanout4231/X (sg13g2_buf_1)                                             2.273
   ...
   u_core.u_stack_lane[2].u_lane.read_address[7]$_DFF_PN0_/D              11.818
   slack (VIOLATED)                                                        -1.371

The select of the lane's 24-way delay mux fans out to 240 bits through
chains of sg13g2_buf_1, at slews up to 1.4 ns, ahead of the 10-bit address
add. The placement report showed the lanes spread over the core, with 917 of
2,364 lane cells in the spine and a lane-to-bank net of 1,885 um, above the
1.5 mm hop of the plan.

.. code-block:: text

   spine cells         16320
   spine density       43.9 %
   lane cells in spine 917 of 2364
   longest lane to bank  1884.7 um

2 P2: flow repair settings
==========================

P2 ran the same RTL after changes to the flow's synthesis and repair
settings, which were not recorded one by one. Functional setup met with
1.209 ns to spare and shift with 4.035 ns, but two lanes still sat partly
outside the spine (7,423 of 10,236 lane cells inside), and the longest
bank-to-lane net was 1,044 um.

3 P3: spine region
==================

P3 fences the lanes and the crossbar into the spine with an inclusive region
(y 1,053 to 1,547 um), so that every lane lies within one hop of every ring
bank. All 12,519 lane and crossbar cells are now inside, at 37.7% density,
and the longest lane-to-bank net is 1,274 um.

.. code-block:: text

   spine density                37.7 %
   lane and crossbar cells      12519 of 12519 inside
   longest lane to bank net     1274 um
   mode func,  worst slack max  0.478
   mode shift, worst slack max -0.586, tns -5.662

Functional setup met with 0.478 ns to spare. The shift mode now misses by
0.586 ns on the flow's own 10 ns bound from the rst_n pad, through the reset
bypass, to about 8,000 register resets. The reset net is buffered with chains
of sg13g2_buf_1 (slews up to 1.8 ns), because placement runs repair_design
alone. The timing repair after the clock tree is expected to fix it, and the
bound is kept.

The figures before and after the region are compared below.

.. list-table:: P2 against P3
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Func WNS (ns)
     - +1.209
     - +0.478
   * - Shift WNS (ns)
     - +4.035
     - -0.586
   * - Lane cells in the spine
     - 7,423 of 10,236
     - All
   * - Longest lane-to-bank net (um)
     - 676
     - 1,274
   * - Longest bank-to-lane net (um)
     - 1,044
     - 1,114

Not checked at these runs: hold, clock trees, routing, and the stitched scan
chains.

4 P4: buffered test-pin nets
============================

Global routing after P3 reported the scan enable as one unbuffered net.

.. code-block:: text

   [WARNING GRT-0281] Net core_scan_en has a large fanout of 8252 terminals.

The mode's case analysis makes scan_en and test_mode constants, and repair
leaves constant nets alone, so the scan enable and the reset bypass kept
their 8,200-pin nets. A fanout bound in the SDC alone changed nothing (the
same 31,532 cells). P4 lifts the case analysis on the two test pins for
repair_design and bounds fanout at the kit's eight.

.. list-table:: P3 against P4
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Func WNS (ns)
     - +0.478
     - +0.412
   * - Shift WNS (ns)
     - -0.586
     - -0.685
   * - Placed cells
     - 31,532
     - 33,032
   * - Utilization
     - 52.2%
     - 52.4%

The shift miss is still the flow's own 10 ns bound from the rst_n pad to the
register resets, now through a buffered tree. Placement runs no timing
repair, so the miss is carried to the post-tree repair.
