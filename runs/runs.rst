=====================================
Gunningite-MSAP Runs
=====================================

1 Runs Table
============

Each run of the flow that decided something is listed below. Setup figures
are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.35 ns uncertainty,
on placement parasitics and ideal clocks until the clock tree is built.
Overflow, DRC and hold figures are given once the stage that makes them has
run.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - Func WNS (ns)
     - Func TNS (ns)
     - Shift WNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Placed cells
   * - P1
     - Detailed placement
     - -1.371
     - -21.804
     - Not recorded
     - Not run
     - Not run
     - Not run
     - 0.732
     - 31,962
   * - P2
     - Detailed placement
     - +1.209
     - 0
     - +4.035
     - Not run
     - Not run
     - Not run
     - 0.720
     - 31,226
   * - P3
     - Detailed placement
     - +0.478
     - 0
     - -0.586
     - Not run
     - Not run
     - Not run
     - 0.722
     - 31,532
   * - P4
     - Detailed placement
     - +0.412
     - 0
     - -0.685
     - Not run
     - Not run
     - Not run
     - 0.733
     - 33,032
   * - C1
     - Clock trees and post-tree repair
     - +0.371
     - 0
     - Not recorded
     - +0.050 slow, +0.053 fast
     - Not run
     - Not run
     - Not recorded
     - Not recorded
   * - G1
     - Global route, stopped
     - -4.509
     - Not recorded
     - Not recorded
     - -0.371 slow, -0.844 fast
     - 4,623 to 13,683
     - Not run
     - Not recorded
     - Not recorded
   * - P5
     - Detailed placement
     - +0.906
     - 0
     - +2.634
     - Not run
     - Not run
     - Not run
     - Not recorded
     - 32,929
   * - C2
     - Clock trees and post-tree repair
     - Met
     - 0
     - Not recorded
     - Met at slow and fast
     - Not run
     - Not run
     - Not recorded
     - Not recorded
   * - G2
     - Global route
     - -0.647
     - Not recorded
     - Not recorded
     - Not recorded
     - 0
     - Not run
     - Not recorded
     - Not recorded
   * - R1
     - Detailed route
     - Not recorded
     - Not recorded
     - Not recorded
     - Not recorded
     - 0
     - 0, 10 antenna nets
     - Not recorded
     - Not recorded
   * - C3
     - Clock trees and post-tree repair
     - +0.602
     - 0
     - Not recorded
     - +0.059 slow, +0.050 fast
     - Not run
     - Not run
     - Not recorded
     - Not recorded
   * - P6
     - Detailed placement, scan stitched
     - +0.853
     - 0
     - +2.623
     - Not run
     - Not run
     - Not run
     - 0.733
     - 33,063
   * - C4
     - Clock trees and post-tree repair
     - +0.616
     - 0
     - Not recorded
     - +0.124 slow, +0.100 fast
     - Not run
     - Not run
     - Not recorded
     - Not recorded
   * - G3
     - Global route
     - -0.556
     - Not recorded
     - Not recorded
     - +0.164 slow, -0.006 fast
     - 0
     - Not run
     - Not recorded
     - Not recorded
   * - R2
     - Detailed route
     - +0.656, extracted
     - 0
     - Not recorded
     - +0.050 slow, +0.006 fast, extracted
     - 0
     - 0, 0 antenna nets
     - Not recorded
     - Not recorded
   * - R3
     - Slew and hold ECO on R2
     - +0.656, extracted
     - 0
     - Not recorded
     - +0.084 slow, +0.041 fast, extracted
     - 0
     - 0, 0 antenna nets
     - 0.837
     - 37,388
   * - S1
     - Sign-off of R2, every check
     - +0.656
     - 0
     - +3.249
     - -0.004 fast (1 endpoint), +0.050 slow
     - Not run
     - 17 Slt.c markers, 2 extra-rule parts unfinished
     - Not recorded
     - Not recorded
   * - S2
     - Sign-off of R3, every check but drc
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - 0 router violations, drc not run
     - 0.839
     - 37,646
   * - R4
     - Detailed route, pad straps as fingers
     - Same as R2
     - 0
     - Not recorded
     - Same as R2
     - 0
     - 0, 0 antenna nets
     - Not recorded
     - 33,063 placed
   * - R5
     - Slew and hold ECO on R4, finished GDS
     - +0.656, extracted
     - 0
     - Not recorded
     - +0.084 slow, +0.041 fast, extracted
     - 0
     - 0, 0 antenna nets
     - 0.838
     - 37,411
   * - S4
     - Sign-off of R5, every check, drc unfinished
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - 3 TM2.b markers; 2 extra-rule parts unfinished after 3 h
     - 0.839
     - 37,646
   * - R6
     - Finished GDS, fingers clear of the ring's pad links
     - +0.656, extracted
     - 0
     - Not recorded
     - +0.084 slow, +0.041 fast, extracted
     - 0
     - 0, 0 antenna nets
     - 0.838
     - 37,411
   * - S5
     - Sign-off of R6, every check but drc
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - 0 router violations, drc not run
     - 0.839
     - 37,646
   * - R7
     - Finished GDS, widest filler cells first
     - Same as R6
     - 0
     - Not recorded
     - Same as R6
     - 0
     - 0, 0 antenna nets
     - 0.838
     - 37,411
   * - S6
     - Sign-off of R7, stopped at 71 min for a stale pending row
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - No TM2.b; main deck, wells and four extra parts clean; the rest unfinished when stopped
     - 0.839
     - 37,646
   * - S7
     - Sign-off of R7, every check, SIGNOFF PASS
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - 0 counted (987 Pad.fR of the kit's bond pads noted)
     - 0.839
     - 37,646
   * - S8
     - Release run: clean checkout rebuilt to GDS (R7 byte for byte), every check with the release bars, SIGNOFF PASS, own scripts PASS, views
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - Not run
     - 0 counted (987 Pad.fR of the kit's bond pads noted); extra rules left out at a release, run in S7
     - 0.839
     - 37,646
   * - D1
     - Dry run of ECO 1: register comparison, patch, legalization and fillers, no routing
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - Not recorded
     - 319 added, 156 removed
   * - E1
     - ECO 1 routed to GDS; 69 new nets left without wires, parasitics check failed
     - +0.610 (flow)
     - 0
     - Not recorded
     - +0.034 fast (flow, after 3 hold buffers)
     - 0
     - Not run
     - Not recorded
     - Not recorded
   * - E3
     - ECO 1 routed to GDS, every net routed; electrical check failed (slew on 4 pins, fanout on 9)
     - +0.655
     - 0
     - +3.248
     - +0.084 slow, +0.033 fast
     - 0
     - Not run
     - 0.842
     - Not recorded
   * - E4
     - ECO 1 routed to GDS; flow's report after repair missed setup on count_malformed
     - -0.189 (flow)
     - Not recorded
     - Not recorded
     - Not recorded
     - 0
     - Not run
     - Not recorded
     - Not recorded
   * - E5
     - ECO 1 routed to GDS; S10 (every check but drc and lvs) and lvs PASS, own scripts PASS; drc not run
     - +0.655
     - 0
     - +3.248
     - +0.084 slow, +0.033 fast
     - 0
     - Not run
     - 0.842
     - 37,832
   * - S11, release 1.0
     - ``make signoff`` with the release bars from a clean checkout: rebuilt to GDS (S8 byte for byte), SIGNOFF PASS, own scripts PASS, views
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - 0
     - 0 counted (987 Pad.fR of the kit's bond pads noted); extra rules left out at a release
     - 0.839
     - 37,646
   * - S11, ECO 1
     - The same run: ECO 1 rebuilt on it (E5 byte for byte), SIGNOFF PASS with the release bars, own scripts PASS, views of release 1.1
     - +0.655
     - 0
     - +3.248
     - +0.084 slow, +0.033 fast
     - 0
     - 0 counted (987 Pad.fR of the kit's bond pads noted); extra rules left out at a release
     - 0.842
     - 37,832
   * - S12
     - drc alone on ECO 1's layout with the kit's extra rules (not run at a release)
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - 0 counted (987 Pad.fR of the kit's bond pads noted)
     - Not run
     - Not run
   * - A1
     - Release 1.2, development scratch routing of the tie nets: 1,642 markers against held Metal2, then DRT-0073 on one group
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - 1,642 router markers (first placement)
     - Not run
     - 63 groups, 1,575 spare cells
   * - A2, A3
     - Release 1.2 stage: finish stopped on cells off the site grid (A2); no group placed (A3)
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - Not recorded
   * - A4
     - Release 1.2 stage to GDS: 63 groups, 378 tie nets, start wiring unchanged
     - Not run
     - Not run
     - Not run
     - Not run
     - 0
     - 0 router markers in the scratch session
     - Not recorded
     - 1,575 spare cells added
   * - S13
     - Sign-off of A4 with the release bars: routing failed (13 Metal2 spacing markers at start nets' patches); stopped during drc
     - Not recorded
     - Not recorded
     - Not recorded
     - Not recorded
     - 0
     - Not run to the end
     - Not recorded
     - 1,575 spare cells added
   * - A5
     - Release 1.2 stage to GDS with the patches held: 0 markers, start wiring unchanged
     - Not run
     - Not run
     - Not run
     - Not run
     - 0
     - 0 router markers; 0 by the router's checker around every group
     - Not recorded
     - 1,575 spare cells added
   * - D2
     - Dry run of release 1.2: placement and tie routing, no splice or finish
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - 0 router markers
     - Not run
     - 63 groups, 1,575 cells, 378 tie nets
   * - S14
     - Sign-off of A5 with the release bars: every check PASS but record (no row for release 1.2 yet); own steps PASS
     - +0.655
     - 0
     - +3.248
     - +0.085 slow, +0.032 fast
     - 0
     - 0 counted (987 Pad.fR of the kit's bond pads noted); extra rules left out at a release
     - 0.866
     - 39,407
   * - S15
     - Record run of release 1.2 on A5's layout (--record), writing its row in signoff.csv
     - +0.655
     - 0
     - Not run
     - +0.032 (fast)
     - Not run
     - Not run
     - 0.866
     - Not recorded
   * - S16, release 1.0
     - ``make signoff`` with the release bars from a clean checkout of 4903fa0: rebuilt to GDS (S8 byte for byte), SIGNOFF PASS, own scripts PASS
     - +0.656
     - 0
     - +3.249
     - +0.084 slow, +0.034 fast
     - 0
     - 0 counted (987 Pad.fR of the kit's bond pads noted); extra rules left out at a release
     - 0.839
     - 37,646
   * - S16, ECO 1
     - The same run: ECO 1 rebuilt on it (E5 byte for byte), SIGNOFF PASS, own scripts PASS
     - +0.655
     - 0
     - +3.248
     - +0.084 slow, +0.033 fast
     - 0
     - 0 counted (987 Pad.fR noted); extra rules left out at a release
     - 0.842
     - 37,832
   * - S16, release 1.2
     - The same run: spares stage rebuilt on ECO 1 (a few cell sites differ from A5), every check PASS but record, which failed only on the stale pending row; own scripts PASS
     - +0.655
     - 0
     - +3.248
     - +0.085 slow, +0.032 fast
     - 0
     - 0 counted (987 Pad.fR noted); extra rules left out at a release
     - 0.866
     - 39,407
   * - S17
     - drc with the kit's extra rules on S16's release 1.2 layout: stopped after 43 min for memory, no result
     - Not run
     - Not run
     - Not run
     - Not run
     - Not run
     - No result
     - Not run
     - Not run
   * - S18
     - ``make signoff`` at 2d4faa8 on S16's build (no stage rebuilt): releases 1.0 and 1.2 SIGNOFF PASS, release 1.1's command killed for memory (exit 137); own scripts PASS
     - +0.655
     - 0
     - +3.248
     - +0.085 slow, +0.032 fast (1.2)
     - 0
     - 0 counted (987 Pad.fR noted) at 1.0 and 1.2
     - 0.866
     - 39,407
   * - S19
     - The same command again: releases 1.0 and 1.1 SIGNOFF PASS, release 1.2's command killed for memory (exit 137); own scripts PASS
     - +0.655
     - 0
     - +3.248
     - +0.084 slow, +0.033 fast (1.1)
     - 0
     - 0 counted (987 Pad.fR noted) at 1.0 and 1.1
     - 0.842
     - 37,832
   * - S20
     - ``make signoff`` at 88cad81 with no more than two levels at once: stopped during release 1.0's drc, 26 checks passed and none failed, later levels not started
     - Not recorded
     - Not recorded
     - Not recorded
     - Not recorded
     - 0
     - Not run to the end
     - Not recorded
     - Not recorded

2 Records
=========

The record of each run gives the tool's lines, the cause found and the fix
that followed. P1 to P3 are in placement.rst, and the function runs F1 to F7
in function.rst. P4, C1 and G1 are in placement.rst and clock_route.rst, P5,
G2 and R1 in placement_route.rst, C3 in clock_tree.rst, and the first full
pass (P6 to R3) with its sign-off runs S1 and S2 in first_pass.rst, the
second pass (R4 to S5) in second_pass.rst, the third (R7 to S7) in
third_pass.rst, and the release run S8 with its worst paths and the
read-back of the views in release.rst. ECO 1 (D1, E1 to E5, the sign-off
runs on E5 and the clean-checkout ``make signoff`` S11 of both releases, and S12) is
in eco1.rst, and its function run F8 in function.rst. Release 1.2 (A1 to
A5, D2 and S13 to S20) is in spares.rst, and the releases with their hand-off
items are summed up in releases.rst.
