=======================================================
Placement Run P5, Global Route G2 and Detailed Route R1
=======================================================

1 Cause of the G1 overflow
==========================

Global route G1 of the C1 database overflowed by 8,780 at no layer
adjustment, and 72% of it lay in grid cells over the ring banks, where only
Metal5 is free. The congestion report of that run named the nets. Two kinds
made most of it.

- Repair buffers of lane nets. repair_design put them inside the spine, and
  the legalizer moved them out of the inclusive spine region, since they
  belong to no group. They landed halfway up the gaps between banks (for
  example place9902 at x 1,525, y 985 in the core), and their nets to the
  lanes crossed the banks.
- Tie cells of the ring banks' unused inputs. The banks' pins face the
  spine, but the ties were not in the region, so global placement put them
  in the same gaps (net1343, from sg13g2_tiehi at x 1,080, y 979, to A_DLY of
  u_ring_bank[4], 44 overflowed grid cells).

The lines below are from that report, in core coordinates.

.. code-block:: text

   net9902 76 cells  place9902 (1525, 985)  place9901 (1058, 955)  u_stack_lane[1] cells at y 1121 to 1185
   net1343 44 cells  sg13g2_tiehi u_ring_bank[4] tie (1080, 979) -> A_DLY
   u_core.bank_address[53] 46 cells  u_read_xbar (1181, 1231) -> place9569 (1187, 584)

2 Fix and P5
============

The spine region now steers global placement only. Its members are the
lanes, the crossbar and the ties of the ring banks, and it is removed before
repair_design (flow/place_detail.tcl). Scan chains were not yet stitched in
P5. The same global route at no adjustment then overflowed by 97, all along
the banks' pin edges on byte-mask nets, and by 0 at the route stage's
adjustments (0.65, 0.5, 0.15).

A west region for the front end was tried on the way and dropped: with it,
timing-driven global placement stopped in repair_design on the reset bypass
net (RSZ-2008, wire step options empty).

.. list-table:: Before and after the fix
   :header-rows: 1

   * - Figure
     - P4 with C1 (G1)
     - P5 with C2 (G2, R1)
   * - Func WNS at placement, slow, ideal clocks (ns)
     - +0.412
     - +0.906
   * - Shift WNS at placement (ns)
     - -0.685
     - +2.634
   * - Placed cells
     - 33,032
     - 32,929
   * - Spine density
     - 37.7%
     - 40.4%
   * - Global route overflow, no adjustment
     - 8,780
     - 97
   * - Global route overflow, stage adjustments
     - 13,683, not converged
     - 0, in 25 s

3 C2 and R1
===========

C2 is the unchanged tree script of C1 on P5, so its clocks still miss both
limits (slow: CLK 2.040 to 4.842 ns, spread 2.802 ns; fast: spread
1.856 ns). Post-tree repair added 1,149 hold buffers and met setup and hold
at slow and fast on placement parasitics. Global route G2 read a slow setup
WNS of -0.647 ns at u_cf_frontend.ring[1919], which the tree's late branch
explains.

Detailed route R1 of G2 ended with no violation after 42 minutes on eight
threads, from 28,218 after the first pass (mostly Metal2 spacing and
shorts), through 553, 45 and 7. It left 10 nets over the antenna ratio
(check_antennas: 10 net and 13 pin violations, for example a Metal3 ratio of
244.8 against 200 on u_cf_frontend.cell_1184/B). The route stage now repairs
antennas on the routed layout and routes again, up to three rounds.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2911367 um.
   Total number of vias = 265494.
   [INFO DRT-0267] cpu time = 04:36:17, elapsed time = 00:42:12
   [INFO ANT-0002] Found 10 net violations.

The detailed route first stopped twice at its start: on its own layer options
(DRT-0509) and on ports with two pins, one on the bond pad and one on the
pad cell's tab (DRT-0302). The route stage now sets the layers with
set_routing_layers only and keeps the bond pad's pin.
