=====================
Clock Tree Run C3
=====================

1 Cause of the C1 spread
========================

C1 missed both clock limits (slow: CLK sinks 2.044 to 4.884 ns, spread
2.840 ns). Its reports named the causes below.

.. code-block:: text

   [INFO CTS-0010]  Clock net "gate_driver_33_net" has 2084 sinks.
   [INFO CTS-0036]  Inserted 0 delay buffers.

- The clock gate of the front end's 2,084 average registers stood at x 376
  um in the west, 1,150 um from the root of its branch, which then needed six
  levels of a binary tree at about 0.15 ns each.
- The 66 clock gates were clustered with the SRAM clock pins, in groups of
  four over up to 1,609 um, with detours around the SRAMs.
- The strong buffer beside each gate hid the gated branches from the tree
  builder's latency balancing, so nothing was padded. The gated branches
  alone spread by up to 0.75 ns.

2 Tree of C3
============

The trunks are unchanged: one per clock, a sg13g2_buf_16 every 700 um, from
the south-centre pads up the gap between u_ring_bank[3] and u_ring_bank[4]
to the middle of the spine, reached at about 1.23 ns at slow. Below the
trunk end, flow/cts.tcl builds the tree itself.

- Each clock gate is moved to the point of its registers' bounding box
  nearest the spine middle. The netlist is unchanged apart from the buffers.
- The five widest gates take the trunk end directly. The ungated registers,
  the SRAM clock pins and the other gates each get a tree of their own from
  the spine middle.
- Each tree is split top down by sink count, four ways when wide and up to
  eight otherwise, into leaves of at most eight sinks within 200 um, which
  keeps the kit's fanout limit of 8. Each buffer stands at the point of its
  sinks' box nearest its driver, coincident buffers are merged, and
  connections over 500 um get repeaters.
- Each branch then gets delay cells at its input until it matches the latest
  branch of its parent, from the trunk ends down to the leaves, with the
  delay read back from the timer. A second pass after legalization tops up
  to the same target. SRAM clock pins are aimed 0.2 ns early.
- The SDC is read again with the tree built, and setup and hold are repaired
  at slow and fast with a hold margin of 0.05 ns and the test pins free.

3 Figures
=========

The figures below are from scripts/clock_report.py on the C3 database of the
P5 placement, with placement parasitics. They are the same in both modes.

.. list-table:: Clock arrivals (ns)
   :header-rows: 1

   * - Corner
     - CLK, 8,172 sinks (min, median, max)
     - CLK_BRD, 33 sinks
     - SRAM clock pins
     - Spread over all sinks
   * - Slow, C1
     - 2.044, 3.316, 4.884
     - 2.219, 2.274, 2.739
     - 2.044 to 2.481
     - 2.840
   * - Slow, C3
     - 2.559, 2.812, 2.977
     - 2.871, 2.937, 3.029
     - 2.596 to 2.773
     - 0.470
   * - Fast, C3
     - 1.252, 1.456, 1.599
     - 1.483, 1.557, 1.628
     - 1.303 to 1.474
     - 0.376

The worst sink slew is 0.079 ns at slow, and 0.18 ns inside the tree at the
clock gates' outputs. The tree and its balancing added 6 trunk buffers,
2,389 tree buffers (229 of them repeaters) and 363 delay cells, and the
repair 643 hold buffers. Setup after the repair is +0.602 ns at CLK and
+2.014 ns at CLK_BRD at slow, and hold +0.059 ns slow and +0.050 ns fast, all
on placement parasitics.

Of the tries on the way, a version with a tighter balancing tolerance gave
2.978 ns and 0.456 ns with about 1,000 more clock cells, and re-targeting in
every pass let the latest sink climb from 3.005 to 3.335 ns. Trimming
overshoot by downsizing buffers stopped the next insert_buffer (EST-0104).

4 Open
======

Detours around the SRAMs after routing are not in these figures, and the
routed figures come from the full run. The spine middle is crowded with the
five wide gates, the group tops and their delay chains, and legalization
moved cells there by up to 40 um. Gate enables now travel up to 1.3 mm to the
gates.
