=====================================
Clock Tree Run C1 and Global Route G1
=====================================

1 C1: clock trees
=================

C1 builds one trunk for each clock from its pad at the south centre, north to
the south table channel, along it to the gap between u_ring_bank[3] and
u_ring_bank[4] and up the gap to the middle of the spine, with a buffer every
700 um. A sg13g2_buf_16 stands beside each of the 66 clock gates, and the
tree builder then builds the branches with clusters of eight sinks and a
300 um buffer distance. The spine region is removed first, because the tree
and repair buffers join no group and legalization failed with it
(DPL-0034 on 262 buffers, then DPL-0017).

The first try, without the gate drivers, reached 7.036 ns at CLK: a gate
drove a 0.192 pF wire at 1.188 ns slew. The drivers brought the latest sink
to 5.216 ns and the trunk spacing of 700 um to 4.884 ns. Clustering levels of
2 or 3 changed nothing, and the latency balancer inserted no delay buffers
(CTS-0036). The project's clock report on placement parasitics read the
figures below.

.. list-table:: Clock arrivals of C1 (ns)
   :header-rows: 1

   * - Corner
     - CLK, 8,172 sinks (min, median, max)
     - CLK_BRD, 33 sinks
     - SRAM clock pins
     - Spread over all sinks
   * - Slow
     - 2.044, 3.316, 4.884
     - 2.219, 2.274, 2.739
     - 2.044 to 2.481
     - 2.840
   * - Fast
     - 1.126, 1.860, 2.987
     - 1.282, 1.330, 1.671
     - 1.126 to 1.517
     - 1.861

Both limits of the specification are missed, 3.5 ns of insertion and 0.7 ns
of spread, and the SRAM pins run up to 1.3 ns ahead of the register median
against the 0.5 ns planned. The latest sinks hang below the one gate that
clocks the 2,084 registers of the front end's averages, whose branches also
reach 0.728 ns of slew at slow. The next tree splits that gate and the other
large ones into clones at their clusters and balances the gated branches with
delay at the top of the early ones.

After the tree, the SDC was read again with the tree built, and setup and
hold were repaired with slow and fast loaded. 1,278 hold buffers were added
at 606 endpoints, and setup and hold met at both corners (slow setup +0.371 ns
at CLK, +0.286 ns recovery, hold +0.050 ns slow and +0.053 ns fast). The shift
mode was not repaired.

2 G1: global route
==================

G1 routed C1 globally on Metal2 to Metal5. It did not converge, and the runs
with other layer adjustments were stopped after a few extra iterations. The
overflow is listed below.

.. list-table:: Overflow of G1
   :header-rows: 1

   * - Adjustment of Metal2, Metal3, Metal4 and 5
     - Total overflow
   * - 0.65, 0.5, 0.15
     - 13,683 after 5 extra iterations
   * - 0.3, 0.3, 0.1
     - 8,691
   * - 0
     - 4,623

At adjustment 0, 72% of the overflow lies in grid cells of no capacity over
the ring banks. The SRAMs block Metal1 to Metal4, so over a bank only
Metal5 is free, which runs east to west. Nets that cross a row of banks north
to south must use the two 50 um gaps or the row ends. The floorplan has to give those
nets more room, for example by wider gaps between the banks or by keeping
logic that talks across the rows on one side. Timing read at this overflow
(slow setup -4.509 ns, hold -0.844 ns at fast) is not meaningful. No detailed
route was run, so no routed database or GDS exists yet.
