=====================================================
Third Pass: Runs R7, S6 and S7
=====================================================

1 Flow
======

R7 is R6 with the kit's wide filler cells placed first. The finish stage
now calls filler_placement with sg13g2_fill_8, fill_4, fill_2 and fill_1,
in that order, where R6 used fill_2 and fill_1 only. Everything up to the
ECO database is R6's, and the gate netlist (final.v) is byte for byte the
same.

.. list-table:: Finish stage of R6 and R7
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Filler cells
     - 819,435
     - 228,375
   * - Finish stage time
     - 506 s
     - 326 s
   * - Final GDS
     - 338 MB
     - 299 MB
   * - Activ, drawn and fill, share of the die
     - 36.7%
     - 38.6% (kit: 35% to 55%)
   * - GatPoly, drawn and fill, share of the die
     - 16.1%
     - 19.3% (kit: at least 15%)

The density shares were read with a diagnostic KLayout script that merges
each layer over the whole GDS. They are not a rule check. The density
rules themselves run in the drc check of S7.

2 Filler Cells and the Extra Rules
==================================

Every filler cell of the kit draws Activ under both rails and a tooth of
Activ below its GatPoly line, joined to the rail's Activ. In a row of narrow
fillers the rail's Activ therefore merges into one comb with a tooth every
0.48 or 0.96 um. On S4's layout such a comb had 6,004 vertices over 720 um
of row. Act.c (GatPoly.ext_enclosed of Activ, projection metric, 0.23 um)
pairs every GatPoly line within reach of a comb with the whole comb, so its
time grows with the square of the row's length. With fill_8 the teeth come
every 3.84 um, with a quarter of the GatPoly lines.

Act.c was run alone on windows of the drc check's own layout (black boxes
in place), in flat mode on one thread, as a diagnostic outside the
sign-off command.

.. list-table:: Act.c and the extra parts on windows from the die's corner
   :header-rows: 1

   * - Window
     - Layout
     - Act.c alone
     - Front-end extra part
     - LU.c and LU.c1 part
   * - 1,100 x 1,100 um
     - R5 (S4)
     - 88 s
     - 3 min
     - 3 min
   * - 1,100 x 1,100 um
     - R7 (S6)
     - 0.6 s
     - Not run
     - Not run
   * - 2,200 x 2,200 um
     - R5 (S4)
     - Not finished after 2 h 50 min
     - Not finished after 3 h
     - Stopped after 4 h 21 min
   * - 2,200 x 2,200 um
     - R7 (S6)
     - 26 min, within the part
     - 45 of its 179 rules after 38 min, then stopped
     - 23 min, clean

The 2.2 mm window still spends most of its time in Act.c, because the combs
remain, with fewer teeth, and the cells' own source Activ joins them too.
On R7's 2.2 mm window the largest merged Activ polygon has 5,542 vertices
over 1,820 um. The whole die has rows of up to 2,600 um.

A comb ends only where both rows that share its VSS rail have a gap at the
same place. This was tried on the north-east 1.1 mm quarter of the window
(x and y from 1,100 to 2,200 um), by a diagnostic script on the GDS that
removes facing pairs of fill_4 or fill_8 cells about every 100 um of each
VSS rail. The gaps must stay 5 um clear of any gap in the rows that share
the n-well, since gaps 0.48 um apart there break NW.b. The kit's main deck
was run on the front end in flat mode for the markers. Every marker of the
cut quarter is one of the unchanged quarter's, and all of them lie on the
window's edge.

.. list-table:: North-east quarter of R7's window, diagnostic runs
   :header-rows: 1

   * - Layout
     - Filler pairs removed
     - Act.c alone
     - Main deck, front end
     - Markers
   * - As R7
     - 0
     - 229 s
     - 11 min 15 s
     - 567, all on the window's edge
   * - Pairs removed wherever they fit
     - 2,070
     - 40 s
     - 4 min 34 s
     - The same 567, and 6 NW.b where gaps in rows that share the n-well lie 0.48 um apart
   * - Pairs removed with 5 um clear of other gaps
     - 1,138
     - 94 s
     - 7 min 25 s
     - The same 567

The change is not in the flow. It is a candidate for the next pass, and
it needs a whole drc run before it can be kept. Rows of dense logic in the
spine keep their whole combs, since few fill_4 or fill_8 cells face each
other there.

3 Run S6
========

S6 was `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on R7. It was
stopped after 71 minutes, when the main deck's back end had ended without a
TM2.b marker, because signoff/pending still held the TM2.b row of S4. A row
under which nothing fails fails the drc check, so S6 could not have passed.
By then every check but drc had passed, LVS last, with the same timing,
IR and clock figures as S4 and S5.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 283 s
   PASS  ir           2 of 2 items passed, 1701 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  lvs          24 of 24 items passed, 3219 s

.. list-table:: DRC parts of S6 on R7 when it was stopped
   :header-rows: 1

   * - Part
     - Result
   * - Main deck, back end (tiled)
     - 987 Pad.fR markers where the kit's bond pads meet their I/O cells, which the command notes and does not count; no TM2.b
   * - Main deck, front end and wells
     - Clean
   * - Extra rules LU.a, LU.d, metals, vias, fill and slits
     - Clean
   * - Extra rules LU.d1, LU.c and LU.c1, the front-end extra part, density
     - Running when stopped (43 min)

4 Run S7
========

S7 is `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on R7, with
signoff/pending empty. Its first step, the whole sign-off command in both
modes at every corner, ended after 2 h 8 min with the verdict below. The
command wrote its figures to runs/signoff.csv.

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2858 s
   PASS  drc          3 of 3 items passed, 7219 s
           note: not counted: 987 markers inside black boxes, where a bond pad
           meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
           Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msap_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The timing figures below equal those of S4 and S5, since the routing and
the netlist are R6's.

.. list-table:: Timing of S7, extracted, 5% OCV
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

.. list-table:: Other figures of S7
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 0 markers counted. 863 KLayout rules of the main deck and the extra rules, and the density rules. 987 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted
   * - lvs
     - Clean, 24 items
   * - routing, antenna, placement
     - 0 violations, 3,157,728 um of wire, 295,181 vias, 0 nets above Metal5; 0 antenna nets; placement legal
   * - ir
     - VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW of the typical workload, fed at the 10 points of each rail
   * - clocks
     - Tree slew 53 ps of 150 at typical; port skew of CLK_BRD 0.130 ns of 0.682 at slow; clock_skew_ns 0.882, which counts the lockup latch's GATE_N (second_pass.rst, section 6)
   * - coverage, mutants
     - 100% lines, 100% branches; 29 of 30 and 17 of 20 mutants caught (the design's own bench alone: 90% and 85%)
   * - goals
     - bench_sweep_cycles 8,292 of 22,000

.. list-table:: DRC parts of S7
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Extra rules LU.a, LU.d, LU.d1
     - 12, 14 and 15 min
     - Clean
   * - Extra rules on metals, vias, fill and slits
     - 13 min
     - Clean
   * - Main deck, back end (tiled), wells and front end
     - 11, 9 and 9 min
     - 987 Pad.fR markers in the back end, not counted; otherwise clean
   * - Extra rules LU.c and LU.c1
     - 39 min
     - Clean (not finished after 4 h 40 min on R5 in S4)
   * - Density rules
     - 68 min
     - Clean
   * - Extra rules, the other 181 (front end and recommended)
     - 95 min
     - Clean (not finished after 4 h 40 min on R5 in S4)

The same front-end extra part was run beside S7 on the same layout with a
time stamp after each rule, as a diagnostic. It took 103 minutes, 70 of
them in Act.c.

5 Own Scripts
=============

The own steps of `make signoff` followed S7 and read its SPEF where they
time. Every one passed, with the figures of R6.

.. list-table:: Own checks on R7
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and spread (scripts/clock_report.py)
     - PASS. Insertion at most 2.911 ns slow, 1.833 ns typical, 1.250 ns fast; spread 0.601, 0.377 and 0.278 ns; worst tree slew 0.083 ns
   * - Board pads (scripts/board_pads.tcl), func and shift, slow and fast
     - PASS. Latest output valid 8.860 ns of 12.0 (out_overrun, slow); outputs held 2.7 ns or more; smallest input hold margin 0.165 ns in func (in_data[2]) and 0.094 ns in shift (in_data[0]) at slow, 1.150 and 1.099 ns at fast
   * - TopMetal2 spacing (scripts/tm2_spacing.py)
     - PASS, 225 parts wider than 5 um, none closer than 5 um over 50 um
   * - Power sources against the configuration
     - PASS
   * - Scan shift through eight chains (scripts/scan_shift.py)
     - PASS, 8 of 8 chains
   * - Utilization without the pad ring (scripts/utilization.py)
     - 53.91% cells and SRAMs over the core, 21.19% cells over the core less the SRAMs
   * - Four-state reset (tests/xcheck)
     - PASS, and the run without reset was caught

After S7, `make views` ran in the same build folder. Its finish stage ran
again, because a comment in flow/finish.tcl had changed since R7 was built,
and gave the final database, DEF and netlist of R7 byte for byte, and a GDS
that KLayout's layout comparison finds identical. All 14 hand-off views
were then written in 196 s.

6 Not Run or Open
=================

- `make signoff` was not run as one command from a clean checkout. A clean
  checkout was started beside S6 and stopped with it, to give S7 the
  machine. After S7, a clean checkout of commit 4926f37 in an empty build
  folder was built with `make finish` in 63 minutes on eight threads. Its
  synthesized netlist, routed and ECO databases, final database, final DEF
  and final netlist are byte for byte those of R7, which S7 judged, and
  KLayout's layout comparison finds the two GDS files identical. The
  sign-off command was not run on that checkout.
- The rail cut of section 2 is not in the flow and has had no whole drc run.
- Mutant survivors 16, 94, 100 and 105 have no test that the mutant check
  can run (function.rst, run F4).
