===========================================================
Second Pass: Runs R4, R5, S4, R6 and S5
===========================================================

1 Flow
======

The second pass routed the chip with the pad straps drawn as fingers of at
most 28 um (flow/pad_straps.py), which the slit rule Slt.c of run S1 called
for. Placement, clock trees and the ECO are unchanged. Because the straps lie
between the pads and the core ring, outside every routing track, and the
thread counts are pinned, the signal routing repeated R2 exactly.

.. list-table:: Stages of the pass
   :header-rows: 1

   * - Run
     - Stage
     - Time
     - Main result
   * - R4
     - Pad straps as fingers, placement to detailed route
     - 60 min
     - Same as P6, C4 and R2: 33,063 placed cells, 1,544 hold buffers, 0 violations, 3,157,538 um of wire, 295,076 vias
   * - R5
     - Slew and hold ECO on R4, finish
     - 19 min
     - Same as R3: 1 driver resized, 23 hold buffers, 48 nets routed again, 0 violations; sealed and filled GDS
   * - S4
     - `signoff run signoff/msap_chip.toml -j 8 --record` on R5, through `make signoff`
     - Over 4 h 40 min, unfinished
     - 27 checks passed in both modes at every corner; drc found 3 TM2.b markers, and two parts of its extra rules had not ended, so the run gave no verdict
   * - R6
     - Fingers kept clear of the ring's pad links, placement to GDS
     - 78 min
     - Same routing as R4, 0 violations; TopMetal2 spacing script PASS
   * - S5
     - Every check but drc and record, on R6
     - 50 min
     - SIGNOFF PARTIAL, 27 checks passed, the same figures as S4

2 Run S4
========

S4 is `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`, whose first
step is the whole sign-off command on R5. Every check but drc had passed
after 63 minutes, LVS being the last. Its figures are below. S5 repeated
them on R6 to the last digit, since the two databases differ only in three
pad straps.

.. list-table:: Timing of S4 and S5, extracted, 5% OCV
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.656
     - 0
     - +0.084
   * - func
     - typical
     - +3.981
     - 0
     - +0.071
   * - func
     - fast
     - +4.489
     - 0
     - +0.034
   * - shift
     - slow
     - +3.249
     - 0
     - +0.084
   * - shift
     - typical
     - +5.912
     - 0
     - +0.071
   * - shift
     - fast
     - +7.448
     - 0
     - +0.034

The other figures of the run are listed below.

.. list-table:: Other figures of S4 and S5
   :header-rows: 1

   * - Check
     - Result
   * - lvs
     - Clean, 24 items (database and GDS agree in wires, cells and macros; no opens, shorts or port faults)
   * - routing, antenna, placement
     - 0 violations, 0 opens, 0 shorts of 37,902 signal nets, 0 nets above Metal5; 0 antenna nets; placement legal
   * - ir
     - VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW of the typical workload, fed at the 10 points of each rail
   * - clocks
     - Tree slew 53 ps of 150 at typical; port skew of CLK_BRD 0.130 ns of 0.682 at slow; clock_skew_ns 0.882 (see section 6)
   * - coverage, mutants (S4, without the extra bench)
     - 100% lines, 99.6% branches; 27 of 30 and 17 of 20 mutants
   * - coverage, mutants (S5, with the extra bench)
     - 100% lines, 100% branches; 29 of 30 and 17 of 20 mutants (run F4 in function.rst)
   * - gatesim, equiv, crossings, sdc, constrained, exceptions
     - Pass; equivalence compared with scan_en = 0 and test_mode = 0

The drc check began 33 minutes into S4. Its results at the time of this
record are listed below.

.. list-table:: DRC parts of S4 on R5
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Density rules
     - 85 min
     - Clean
   * - Main deck, back end (tiled)
     - 17 min
     - 3 TM2.b markers (section 3); 987 Pad.fR markers where the kit's bond pads meet their I/O cells, which the command notes and does not count
   * - Main deck, front end and wells
     - 15 and 27 min
     - Clean
   * - Extra rules LU.a, LU.d, LU.d1
     - 38, 26 and 32 min
     - Clean
   * - Extra rules on metals, vias, fill and slits
     - 17 min
     - Clean. The 17 Slt.c markers of S1 are gone with the fingers
   * - Extra rules LU.c and LU.c1
     - Over 4 h
     - Not finished
   * - Extra rules, the other 181 (front end and recommended)
     - Over 4 h
     - Not finished

3 TopMetal2 Spacing at Three VSS Pads
=====================================

The main deck of S4 found three TM2.b markers, and the project's TopMetal2
spacing script failed at the same three places. The lines below are from
the deck's report and the script.

.. code-block:: text

   TM2.b edge-pair: (300,588.32;375.16,588.32)|(375.16,589.58;300,589.58)
   TopMetal2: 347 merged shapes, 225 parts wider than 5.0 um, 3 pairs closer than 5.0 um over 50.0 um
   FAIL spacing 1.260 um between (300.00, 588.32) and (375.16, 589.58)

At u_pad_w01_vss, u_pad_w14_vss and u_pad_e01_vss the core ring's own link
to the pad, which add_pdn_ring -connect_to_pads draws on TopMetal2 (13.33 um
wide, from the pad to the ring), lies inside the strap's width. The fingers
were planned around shapes of other nets only, so one finger overlapped the
link and the next one ended 1.26 um from it, below the 1.64 um of TM2.b and
the 5 um that wide lines need over 50 um. The fingers now keep clear of that
link by the layer's spacing, and the link serves as one finger. The three
straps changed as below, and every other strap is unchanged.

.. list-table:: Straps of the three VSS pads
   :header-rows: 1

   * - Pad
     - Before (R5)
     - After (R6)
   * - u_pad_e01_vss, u_pad_w01_vss, u_pad_w14_vss
     - Two fingers of 17.92 um, 35.84 um with the link overlapping, 168 cuts
     - The 13.33 um link and one finger of 14.18 um, 5 um apart, 98 cuts

R6 rebuilt the chip from the power grid onwards with this change. Its
routing is again that of R2, and the spacing script passed on its GDS
(225 parts wider than 5 um, none closer than 5 um over 50 um). The [power]
table of the configuration follows the new fingers.

4 DRC Run Time
==============

Of the kit's extra rules, the part that holds the front-end and recommended
rules (181 rules) and the part that holds LU.c and LU.c1 ran for over three
hours in S1, S3 and S4 without ending. The command runs them flat on one
core each. To find the cause, that part of the deck was run by hand on
windows of S4's GDS, with a time stamp after each rule. These runs are
diagnostic only and judge nothing.

.. list-table:: Front-end part of the extra rules on windows of the layout
   :header-rows: 1

   * - Window from the die's corner
     - Filler cells
     - Whole part
     - Rule Act.c alone
   * - 1,100 x 1,100 um
     - Kept
     - 3 min
     - 118 s
   * - 2,200 x 2,200 um
     - Kept
     - Not finished after 3 h
     - Not finished after 2 h 50 min
   * - 2,200 x 2,200 um
     - Removed (421,472 instances)
     - 10 min
     - 43 s

The kit's filler cells (sg13g2_fill_1 and sg13g2_fill_2) each hold a
GatPoly line, contacts and Activ under both rails. Across the 2.95 mm2 of
fill in the core, their Activ merges with the cells' own into strips that
run the length of a row (6,004 vertices over 720 um in the smaller window).
Act.c (GatPoly.ext_enclosed of Activ, projection metric) then grows far
faster than the area. The core's size is fixed by the specification's 53%
starting utilization with the SRAMs, so 75% of the row area outside the SRAMs is fill.
The next pass fills only where the wells, the rails and the density rules
need it, and then runs drc again with the extra rules.

5 Own Scripts
=============

The project's own checks ran on R6, reading S5's SPEF where they time. Their
figures equal those of the first pass on R3, since the signal routing is the
same. The fault targets were seen to fail on their bad inputs in the first
pass and were not run again.

.. list-table:: Own checks on R6
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and spread (scripts/clock_report.py)
     - PASS. Insertion at most 2.911 ns slow, 1.833 ns typical, 1.250 ns fast; spread 0.601, 0.377 and 0.278 ns; worst tree slew 0.083 ns
   * - Board pads (scripts/board_pads.tcl), func and shift, slow and fast
     - PASS. Latest output valid 8.860 ns of 12.0 (out_overrun, slow); smallest input hold margin 0.165 ns in func (in_data[2]) and 0.094 ns in shift (in_data[0]), at slow; smallest input setup slack 9.553 ns in func (out_ready)
   * - TopMetal2 spacing (scripts/tm2_spacing.py)
     - PASS, 225 parts wider than 5 um, none closer than 5 um over 50 um. On R5 it failed at the 3 places of section 3
   * - Power sources against the configuration
     - PASS, with the [power] table regenerated for the new fingers
   * - Scan shift through eight chains (scripts/scan_shift.py)
     - PASS, chains of 1,024 and 1,023 flops, 96 bits each
   * - Utilization without the pad ring (scripts/utilization.py)
     - 53.91% cells and SRAMs over the core
   * - Four-state reset (tests/xcheck)
     - PASS, 1,504 edges judged, no unknown control output

A clean checkout of commit 470cd35 was built to GDS with `make finish` in an
empty build folder, beside these runs, in 89 minutes on eight threads.
Its synthesized netlist, power grid, routed database, final DEF and final
netlist are byte for byte those of R6. The two GDS files differ in their
bytes, and KLayout's layout comparison (LayoutDiff with smart cell mapping)
finds the layouts identical, so the difference is in the file's time stamps
and order only.

6 Not Run or Open
=================

The following checks were not run or stay open.

- S4 gave no verdict, as its drc check had not ended at this record. The
  command's record of the run (runs/signoff.csv) was therefore not written.
- R6 was not judged by the drc check. Its only change against R5 is the
  three straps of section 3, and the project's spacing script passes on it.
- The clocks check's clock_skew_ns figure (0.882 ns) counts the GATE_N pin
  of the scan lockup latch (u_scan_lockup) as a CLK sink at 3.140 ns. The
  specification's spread, over every register and SRAM clock pin of both
  clocks, is 0.601 ns at slow (section 5).
- The own clock report reads late-derated arrivals (the SDC's 5% OCV), and
  the command's clocks check reads them without derate. This accounts for
  the 0.15 ns noted in the first pass at the latest register: 2.758 ns times
  1.05 is 2.896 ns, against 2.911 ns.
- `make signoff` was not run as one command from a clean checkout. A clean
  checkout was built to GDS with `make finish` instead, and matched R6
  (section 5).
- The window runs of section 4 show the cause of the slow extra rules but
  not a fix. Filling rows only where wells, rails and density need it also
  removes GatPoly that the global GatPoly density counts. By a sum of shape
  areas on R6's GDS (a diagnostic script, not a rule check), GatPoly covers
  about 17.5% of the die with its fill, 6.1 points of it in the filler cells,
  against the kit's global minimum of 15% (GFil.g). The density fill must then
  add GatPoly in the core, and the change needs a whole drc run.
- A first trial of that change was not kept. It removed 678,280 filler cells
  more than 2.88 um from logic in runs over 20 um and filled the emptied rows
  with Activ and GatPoly squares (global GatPoly again about 17.5%). On the
  same 2.2 mm window, the front-end part of the extra rules had not reached
  its first rule after 21 minutes, later than with the filler cells, so the
  dense fill squares cost as much as the cells that they replace. The cause
  within the deck is not yet known.
- Mutant survivors 16, 94, 100 and 105 have no test that the mutant check
  can run (function.rst, run F4).
