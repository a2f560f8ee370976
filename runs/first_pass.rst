=====================================================
First Full Pass: Runs P6, C4, G3, R2, R3, S1 and S2
=====================================================

1 Flow
======

The pass rebuilt the chip from a clean build folder with `make route`, then
`make eco` and `make finish`, on eight threads. Placement P6 is the first
with the scan chains stitched (flow/scan_stitch.py) and the pad straps in the
power grid (flow/pad_straps.py). The figures below are the tools' own, at
the slow corner with 5% OCV unless a corner is named.

.. list-table:: Stages of the pass
   :header-rows: 1

   * - Run
     - Stage
     - Time
     - Main result
   * - P6
     - Synthesis to detailed placement
     - 7 min
     - 33,063 cells, 0.733 mm2, 52.4% of the core; func +0.853 ns, shift +2.623 ns
   * - C4
     - Clock trees and post-tree repair
     - 3 min
     - Setup +0.616 ns; hold +0.124 ns slow, +0.100 ns fast; 1,544 hold buffers
   * - G3
     - Global route and antenna repair
     - 1 min
     - Overflow 0; setup -0.556 ns, hold -0.006 ns fast, on global-route parasitics
   * - R2
     - Detailed route and antennas
     - 50 min
     - 0 violations, 0 antenna nets; 3,157,538 um of wire, 295,076 vias
   * - R3
     - Slew and hold ECO on the routed layout
     - 10 min
     - 1 driver resized, 23 hold buffers, 48 nets routed again; 0 violations

2 Post-Tree Repair Margins
==========================

A first routed pass of the same placement without scan (R1) was signed off
in part, and missed the SRAM data input slew by 5% (0.627 ns against
0.595 ns) and one CLK_BRD to CLK hold path by 0.061 ns. C4 therefore repairs
with a 25% slew margin and a 0.10 ns hold margin, and inserted 1,544 hold
buffers where C3 had inserted 1,149 with 0.05 ns. G3 read setup 0.556 ns
short on placement-era estimates of the tree's late branch
(u_cf_frontend.ring[1919]), which the extracted run S2 shows met with
+0.6 ns.

3 Sign-Off Run S1 and the ECO
=============================

S1 is `signoff run signoff/msap_chip.toml -j 8 --record` on the R2
database, with every check in both modes and at every corner. Its misses
were the three below.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_ring_bank[4].u_ram.u_sram/A_DIN[25] 0.6331 ns (at most 0.5952)
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.003758 ns (at least 0), u_core.u_cf_frontend.step_threshold[4]$_DFF_PN0_/Q to u_core.u_cfg_decoder.rec_delays[67]$_DFF_PN0_/SCD
   FAIL  routing      5 of 6 items passed
         fail top_layer: 27 nets above Metal5: clk on TopMetal2 at 1679.000 105.000 um, ...

- The slew miss is on net12989, driven by place12990 (sg13g2_buf_2) in the
  south channel of u_ring_bank[4], which runs round the bank to its pin and
  a buffer in the spine. Four antenna diodes that the post-route repair
  added load it further. Placement estimates had not shown it.
- The hold miss is one scan path at the fast corner, 4 ps short.
- The top-layer miss counts the port pins, which stood on the bond pads'
  TopMetal2 face. The bond pad carries its net on every metal, so the finish
  stage now draws each signal port's pin on Metal5 over the same bond pad.

flow/eco.tcl repairs the first two on the routed database, in a stage of
its own (make eco). flow/extract.tcl first writes the slow and fast SPEF in
a session of its own, with the kit's nominal rules and capacitance scaled by
1.12 and 0.88 as for sign-off's corners. Its slew and hold figures equalled
S1's within 10 ps. Each driver of a pin over its slew limit goes up one
drive strength, repair_timing -hold runs with a 0.04 ns margin and the test
pins free, only new and resized cells are legalized, and the nets on every
changed cell are routed again.

Two earlier versions of the stage failed, and are kept here because they
decided its form.

- With the extraction in the ECO's own session, the detailed router stopped
  on the patches that extraction had rewritten (DRT-1010, non-orthogonal
  wire on Metal2 of net1315). Extraction now runs in a session of its own.
- With repair_design in place of the resizing, the tool counted the antenna
  diodes as fanout, buffered 15 nets that needed nothing, judged slew on its
  own estimate and left A_DIN[25] at 0.63 ns. The extra buffers sped up a
  scan path, which then missed hold by 0.047 ns at the fast corner.

.. list-table:: Before and after the ECO (flow/eco.tcl's extraction)
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Setup, slow, CLK (ns)
     - +0.656
     - +0.656
   * - Hold, slow, CLK (ns)
     - +0.050
     - +0.084
   * - Hold, fast, CLK (ns)
     - +0.006
     - +0.041
   * - Slew over the limit, SRAM pins
     - 1 (0.63 ns)
     - 0
   * - Detailed route violations
     - 0
     - 0

4 Sign-Off Run S2
=================

S2 is `signoff run signoff/msap_chip.toml --only ... -j 8 --out
build/signoff/msap_chip_eco` on the R3 database, with every check but drc
and record. Its verdict is SIGNOFF PARTIAL, with
all 28 checks that ran passed and frozen, rebuilt, levels and faults not
applicable. The worst slacks per mode and corner are listed below, and every
TNS is 0.

.. list-table:: Worst slack of S2 (ns)
   :header-rows: 1

   * - Mode
     - Check
     - Slow
     - Typical
     - Fast
   * - func
     - Setup
     - +0.656
     - +3.981
     - +4.489
   * - func
     - Hold
     - +0.084
     - +0.071
     - +0.034
   * - shift
     - Setup
     - +3.249
     - +5.912
     - +7.448
   * - shift
     - Hold
     - +0.084
     - +0.071
     - +0.034

The slow setup path runs from u_cf_frontend.cross_product[1] to
square[45], and the fast hold path from u_cf_frontend.step_cf[132] to the
scan input of u_ring_writer.write_bytes[37]. The other figures of S2 are
below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed     0 of 37902 signal nets open, 0 nets above Metal5
   PASS  ir           2 of 2 items passed     VDD 0.153% (1.84 mV), VSS 0.129% (1.54 mV), at most 3
   PASS  power        4 of 4 items passed     13.03 mW on test=workload, func, typical corner
   PASS  lvs          24 of 24 items passed   857419 instances, 37906 nets and 31 ports compared
   PASS  clocks       13 of 13 items passed   port skew 0.130 ns at most (CLK_BRD, slow)
   figures: setup_slack_ns=0.65558 hold_slack_ns=0.03421 placed_cells=37646
            cell_area_um2=8.3903e+05 utilisation_pct=53.93 wire_length_um=3.1577e+06

The clocks check also reports a clock_skew_ns figure of 0.882 ns, the
largest difference between the earliest and the latest arrival of one clock
over the sinks that the check collects. The check does not bound it.
scripts/clock_report.py reads 0.601 ns at slow over every register and SRAM
clock pin of both clocks (section 5), which is the specification's measure.
The difference is the lockup latch of scan chain 4, whose GATE_N the check
counts as a CLK sink at 3.140 ns, against 2.258 to 2.758 ns for the CLK
registers in the check's own arrivals. The two tools' register arrivals also
differ by up to 0.15 ns (2.911 ns against 2.758 ns for the latest register),
which has not been traced.

The drc check was left out of S2 because its density deck takes hours on
the filled chip. In S1 the kit's density rules alone ran from 03:25, one
window rule taking 8 to 19 minutes per metal, and ended clean after 91
minutes. The main deck found only the Pad.fR markers where the kit's bond
pads meet their I/O cells (987), which the command notes and does not count.
Of the extra rules, the part with the slit rules found the 17 Slt.c markers
of section 6, three parts were clean, and two parts, the latch-up rules among
them, were still running after two hours when this record was written, so
S1 had given no verdict. A drc-only run on the R3 GDS (S3) was started and
had not finished either.

6 Pad-Strap Slits
=================

S1's extra rules flagged 17 of the 20 pad straps, every one wider than
30 um, under Slt.c.TM1 and Slt.c.TM2 (for example TopMetal1 at x 377.5 to
442.5, y 300 to 376.78 um, the strap of u_pad_s00_vss). After the runs of
this record, flow/pad_straps.py was changed to draw each strap as two or
three fingers of at most 28 um, 5 um apart. On the power grid of a fresh
build, check_power_grid still finds both nets in one piece, and
flow/power_sources.py gave the new [power] table. A rebuild with the
fingers gave the same placement as P6 (33,063 cells, func +0.853 ns, shift
+2.623 ns) and the same 1,544 hold buffers in its tree stage. The change has
not been routed or judged by the sign-off command.

5 Own Scripts
=============

The project's own checks ran on the R3 database, with S2's SPEF where they
read timing. Each fault target (make clock-report-fault, board-pads-fault,
tm2-spacing-fault, scan-shift-fault, power-sources-fault and
utilization-fault) failed as it must on its bad input, on the same
database.

.. list-table:: Own checks on R3
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and spread (scripts/clock_report.py)
     - PASS. Slow: CLK 2.310 to 2.911 ns, CLK_BRD 2.517 to 2.733 ns, spread 0.601 ns. Typical: spread 0.377 ns. Fast: spread 0.278 ns. Worst tree slew 0.083 ns
   * - Board pads (scripts/board_pads.tcl), func and shift, slow and fast
     - PASS. Latest output valid 8.860 ns of 12.0 (out_overrun, slow). Smallest input hold margin 0.165 ns in func (in_data[2], slow) and 0.094 ns in shift (in_data[0], slow)
   * - Power sources against the configuration
     - PASS, 10 VDD and 10 VSS points on the pad straps
   * - TopMetal2 spacing (scripts/tm2_spacing.py)
     - PASS, 222 parts wider than 5 um, none closer than 5 um over 50 um
   * - Scan shift through eight chains (scripts/scan_shift.py)
     - PASS, chains of 1,024 and 1,023 flops, 96 bits each
   * - Utilization without the pad ring (scripts/utilization.py)
     - 53.91% cells and SRAMs over the core, 21.19% cells over the core less the SRAMs
   * - Four-state reset (tests/xcheck)
     - PASS, in the CI run of this commit's flow
