=====================================================
ECO 1 Runs: D1, E1 to E3 and S9
=====================================================

1 Change
========

ECO 1 widens HOLDOFF from 8 to 16 bits, with HOLDOFF1 at 0x20 (the
specification of ECO 1). Release 1.0's sources are not edited. The patches
in eco/ (RTL, model, bench paths, generated cases) are applied by ``make
eco1-src`` to a copy in build/msap_chip_eco1/src, which release 1.0's
synthesis script turns into the ECO's netlist. The ECO stage ``make eco1``
then works on release 1.0's final database:

1. flow/eco1_compare.py compares the two synthesized netlists register by
   register. Every input pin of a register, clock gate, macro or pad whose
   logic differs in structure is simulated with 4,096 random patterns. Where
   the values agree, both cones go into one miter that Yosys turns into an
   AIG and ABC reduces by SAT-proved merging (fraig), and only a pair whose
   miter output is then constant 0 counts as equal. The same proof decides
   which start nets the new cones may reuse.
2. flow/eco1_edit.py copies the changed cones into the database, makes the
   new registers as scan flops, removes the gates that drive nothing, hangs
   the new registers on new clock leaf, reset and scan enable buffers within
   the fanout limit of 8, splits patched nets over that limit, and stitches
   each group of new registers into the chain that passes nearest. Fillers
   are taken out first.
3. flow/eco1_place.tcl legalizes the new cells with every start cell
   locked, routes the touched nets incrementally and repairs antennas.
4. Release 1.0's repair stage (flow/eco.tcl, slew and hold on the
   extracted layout) and finish stage (fillers, final views, seal ring, fill,
   GDS) run on the ECO's folder unchanged.
5. flow/eco1_lists.py lists the cells added, removed and moved against the
   start, and writes the frozen exceptions of signoff/msap_chip_eco1.toml.

2 Dry Run D1
============

D1 ran ``make eco1-dry-run`` at commit a1bc535's scripts: the comparison,
the netlist patch and the legalization with fillers, without routing. In
the first round, 714 sink pins differed in structure from their start pins
but gave equal patterns, and 660 of them were proved equal. In five more
rounds of cone building, 20 further value matches were proved and 111
refused. 91 sink pins on 43 cells remain changed.

.. code-block:: text

   eco1_compare: round 1, 660 of 714 pairs proved equal
   eco1_compare: round 2, 20 of 56 pairs proved equal
   eco1: 304 cells added, 156 removed, 19 pins rewired
   eco1: sink_pins_changed    91
   eco1: cone_cells           280
   eco1: start_nets_reused    168
   eco1: new_buffers          15
   eco1: nets_touched         570
   max displacement           98.3 u

The changed pins are those that the change names: the 24 new registers
(D, CLK and RESET_B), the 16 bits of count_malformed and holdoff_blocked.
Two more, update_step[37] and [39] in the front end, are not changed by the
RTL, but ABC did not prove their new cones equal, so their cones (8 gates)
are copied as well. The first comparison, on structure alone, had called
739 registers changed, because synthesis maps a changed module anew; random
patterns alone then let count_malformed[0] to [11] through as unchanged,
since a write to 0x20 is too rare in random data, and the proof refused
them. The estimate below set the goals of the ECO's sign-off, committed
before the first routed run.

.. list-table:: Estimate of D1 and goals
   :header-rows: 1

   * - Figure
     - D1, fillers included
     - Goal
   * - Cells added
     - 1,112 (319 cells, 793 fillers)
     - 1,400
   * - Cells removed
     - 1,087 (156 cells, 931 fillers)
     - 1,300
   * - Cells moved
     - 0
     - 10
   * - Nets touched, to be routed again
     - 570
     - 1,200

3 Routed Run E1
===============

E1 was the first ``make eco1`` (8 threads, 37 min). It reached the GDS, and
its figures looked sound: the flow's own report after the repair stage gave
func setup +0.610 ns at slow, on count_malformed[1], and the repair stage
added three hold buffers on two scan links beside the new registers
(-0.037 ns at fast before repair). The frozen check passed once the
exceptions listed only what it counts (removed start cells, new clock sinks
and leaf buffers), and it gave cells added 322, removed 156, moved 0 and
nets rerouted 845.

The first sign-off pass on E1 then failed on the parasitics:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 96 s
         fail slow_1p08V_125C: 69 of 38025 loaded nets have no or partial
         parasitics (unrouted or open?): eco1_01698, eco1_00069, eco1_01869,
         eco1_00071, eco1_04806 and 64 more

69 new nets had neither guides nor wires. The patch makes its nets in a
session of its own, before the placement session starts the incremental
global router, and that router takes only nets that change while it runs.
Nets on a new cell that legalization moved were taken, and nets whose
cells stayed where the patch put them were not. Rejoining a pin or moving
a cell after the start did not add a net either. A net made anew after the
start is taken, so the placement session now makes every touched net that
has no wire anew under its name, and it stops with an error if any signal
net between two cells is left without a wire. That check gives 0 nets on
release 1.0's final database and the 69 above on E1's.

4 Routed Runs E2 and E3
=======================

E2 was stopped in detailed routing, once the fix above was found to be
missing from it. E3 (commit ea0d951's scripts) routed every net: the check
for nets without wires passed, the repair stage added two hold buffers on
the same scan links as in E1, and the finish stage, now a stage of its own,
wrote the GDS. Signoff's frozen and goals checks passed, and an ``--only``
run with ``--record`` (parasitics, slack, exceptions, constrained, routing,
power, placement, size, bench, frozen, goals) passed every item, with func
setup +0.655 ns at slow and hold +0.033 ns at fast.

The release run that followed was stopped after a separate run of the
electrical check failed on E3:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 222 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst
         u_core.u_cfg_decoder.eco1_cell_752/B1 2.64 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 9 pins over; worst
         u_core.u_cfg_decoder.ctl_clear_counters$_DFF_PN0_/Q 17 (at most 8),
         u_core.u_pkt_rx.rx_type[2]$_DFFE_PN0P_/Q 10 (at most 8)

Two faults of the patch caused these. The fanout check of the patch looked
only at new nets, so start nets that gained loads from the copied cones
went over the limit of 8, up to 17 on ctl_clear_counters. And one copied
gate (a nand3b_1 at x 820 um) was placed among its inputs while its loads
lay 800 to 900 um east, which gave 2.64 ns of slew at slow. Both were fixed
for E4:

- Every start net that gains a load is now a patched net. Its new loads go
  to a net of its buffer tree with room, or to a new buffer on a net with
  a free slot. Where the net is full and has no tree, the start load
  nearest to the new ones moves behind the new buffer with them.
- After legalization, repair_design (slew and capacitance margins of 20%)
  runs on the patched nets alone, with every other net and every start
  cell held by dont-touch, and its buffers are legalized like the other new
  cells. On the patched database it added two buffers, on the long net
  above.

5 Routed Run E4
===============

E4 (the fixes above) passed the electrical items in the flow's own report,
but its repair stage reported a setup miss at slow on the malformed count:

.. code-block:: text

   u_core.u_cfg_decoder.count_malformed[10]$_DFFE_PN0P_/D   13.055   13.245   -0.189 (VIOLATED)

The path runs from rx_data[5] through a start inverter whose net had gained
loads (0.262 pF, 1.65 ns of slew) and seven copied single-drive gates, each
of about 1.1 ns on wires between the receiver's and the counter's places.
The placement session now also runs repair_timing -setup with a margin of
0.3 ns on the patched paths, with the same holds as repair_design. On the
placement parasitics it found 16 endpoints from -1.297 ns, and one buffer,
two larger cells and one pin swap cleared them.

6 Routed Run E5
===============

E5 is ``make eco1`` at commit b622930 (8 threads). The ECO stage took
28 min, and the finish stage 7 min. Its changes against release 1.0 are
listed below, from the lists that the stage writes.

.. list-table:: Changes of E5
   :header-rows: 1

   * - Item
     - Count
   * - Registers added, made as scan flops
     - 24 (reg_holdoff, step_holdoff, work_holdoff, bits 15:8)
   * - Start registers with a changed D input
     - 19 (count_malformed[15:0], holdoff_blocked, update_step[37] and [39])
   * - Gates copied from the new netlist
     - 280, with 168 start nets reused
   * - Buffers added by the patch
     - 3 clock leaf, 3 reset, 3 scan enable, 12 fanout
   * - Cells added by repair in the placement session
     - 2 buffers (repair_design), 1 buffer (repair_timing); 2 cells sized up
   * - Antenna diodes and hold buffers of the routing and repair stages
     - 12 diodes, 2 hold buffers
   * - Start cells removed
     - 156 (the old cones of count_malformed, holdoff_blocked and update_step: 105 gates of the decoder, 46 of the tracker, 2 of the front end, 3 repair buffers)
   * - Start cells moved or resized
     - 0
   * - Fillers added and removed
     - 819 and 969
   * - Nets routed again by the stage
     - 532

Each group of eight new registers hangs on a new leaf buffer of the same
cell as its siblings' leaf (sg13g2_buf_8), on the sibling leaf's parent net.
The table below gives their arrivals at the clock pins, from run S10's
parasitics, against the sinks of the sibling leaf.

.. list-table:: New clock leaves of E5 (func)
   :header-rows: 1

   * - Leaf
     - Registers
     - Parent net
     - Slow (ns)
     - Sibling, slow (ns)
     - Fast (ns)
     - Sibling, fast (ns)
   * - eco1_clock_buffer_1
     - reg_holdoff[15:8]
     - clock_registers_2_2_net
     - 2.690 to 2.691
     - 2.690 to 2.691
     - 1.176 to 1.177
     - 1.175 to 1.177
   * - eco1_clock_buffer_2
     - step_holdoff[15:8]
     - clock_repeater_76_net
     - 2.788 to 2.789
     - 2.783 to 2.784
     - 1.192 to 1.193
     - 1.190 to 1.191
   * - eco1_clock_buffer_3
     - work_holdoff[15:8]
     - clock_delay_167_net15081
     - 2.984 to 2.989
     - 2.977 to 2.982
     - 1.249 to 1.253
     - 1.244 to 1.249

The third leaf hangs on the output of a delay cell, the only net of that
gated branch at the siblings' depth with a free slot. Its added load
slowed the sibling leaf, which now holds the latest sinks of the chip:
insertion at slow rose from 2.911 ns (S8) to 2.989 ns, and the spread from
0.601 to 0.679 ns of the 0.7 ns allowed. A parent driven by a buffer, or a
sized delay cell, would keep that margin; the patch does not yet prefer
one.

All 24 new registers went into chain 7, which passes nearest to all three
groups, in front of a start register of the CLK domain. Chain 7 now holds
1,047 registers against 1,023 and 1,024 for the others, 2.3% apart, within
the 5% balance. The lockup latch of chain 4 is unchanged.

7 Checks of E5: S10 and Own Scripts
===================================

The release run of ECO 1 needs two hours and more, and it was not started
in the time left after E5 (S11 made it later, section 10). S10 instead ran every
check of the command but drc and lvs in one run, with ``--record``, at
commit b622930, and lvs in a run of its own beside it:

.. code-block:: text

   signoff run signoff/msap_chip_eco1.toml -j 8 --record --out build/signoff/eco1_s10 --only
       lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,
       placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,
       electrical,sdc,constrained,exceptions,rebuilt,levels,goals
   signoff run signoff/msap_chip_eco1.toml -j 2 --only lvs --out build/signoff/eco1_lvs

The first gave 28 passed (rebuilt, levels and record not applicable):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  electrical   19 of 19 items passed, 158 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  routing      6 of 6 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1179 s
         note: all: 86.7% by the design's own bench alone
         note: control: 85.0% by the design's own bench alone
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PARTIAL msap_chip_eco1 (not signed off): 28 passed; not applicable:
   rebuilt, levels, record; not run: drc, lvs, faults

equiv proves the patched layout's netlist against the synthesis of the
patched RTL, register by register, in functional mode. The frozen check
finds no change in ports, pins, pin order, outline, placement or clock tree
beyond the 183 exceptions (156 removed start cells, 24 registers and 3
clock leaves). The goals give cells added 330, removed 156, moved 0 and
nets rerouted 944. The command counts no fillers or antenna diodes, which
the dry run's estimate included, and its nets rerouted count the neighbours
that the detailed router moved too (944 against the stage's 532).

The lvs run passed:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2600 s

The own scripts of ``make signoff``, run with the ECO's variables (the
eco1 targets), all passed on E5: power sources, board pads (func and shift,
slow and fast), utilization (53.95% with the SRAMs), clock insertion and
spread, TopMetal2 spacing (0 places), scan shift through all eight chains
of the final netlist, the four-state reset check of the patched RTL with
its failing case caught, and the frozen exceptions against the layout.
The floorplan and scan check of the flow, run on E5's final database
(the command of ``make eco1-floorplan``, now a step of the ECO's sign-off),
passed 40 of 40 items, chains included.

8 Release 1.1 against Release 1.0
=================================

Every target of the specification is listed below, for S8 and for E5.

.. list-table:: Targets, S8 and E5
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (S8)
     - ECO 1 (E5, S10, S11)
   * - Setup, func, slow / typical / fast
     - 0 ns
     - +0.656 / +3.981 / +4.489
     - +0.655 / +3.981 / +4.489
   * - Setup, shift, slow / typical / fast
     - 0 ns
     - +3.249 / +5.912 / +7.448
     - +3.248 / +5.912 / +7.448
   * - Hold, slow / typical / fast
     - 0 ns
     - +0.084 / +0.071 / +0.034
     - +0.084 / +0.068 / +0.033
   * - Board inputs, smallest hold margin at slow, func / shift
     - 0 ns
     - 0.165 / 0.094
     - 0.165 / 0.094
   * - Board outputs, latest valid at slow
     - 12.0 ns
     - 8.860
     - 8.860
   * - Insertion, slow / typical / fast
     - 3.5 ns
     - 2.911 / 1.833 / 1.250
     - 2.989 / 1.888 / 1.253
   * - Spread, slow / typical / fast
     - 0.7 ns
     - 0.601 / 0.377 / 0.278
     - 0.679 / 0.431 / 0.281
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.154% / 0.130%
     - 0.154% / 0.130%
   * - Power of the workload
     - None
     - 13.03 mW
     - 13.09 mW
   * - Utilization, cells and SRAMs over the core
     - 53%
     - 53.9%
     - 54.0%
   * - Die area
     - 11,290,000 um2
     - 11,289,600 um2
     - 11,289,600 um2
   * - TopMetal2 spacing
     - 5 um
     - 0 places
     - 0 places
   * - Routing, antennas
     - 0
     - Clean
     - Clean
   * - LVS
     - Clean
     - Clean
     - Clean
   * - DRC
     - 0
     - 0 counted
     - 0 counted (S11, extra rules in S12)
   * - Sweep within one step
     - 22,000 cycles
     - 8,292
     - 8,292

9 GDS Checksums
===============

The GDS header held its write time, so no rebuild repeated S8's checksum,
and the tiled fill wrote its squares in the order in which its threads
finished, so two writes of the same layout differed in byte order (a
rebuild of the finish stage gave 29a2f15a... and the build before it
74f1c8a4..., both 298,569,848 bytes). The fill now writes no time stamps
and puts its squares in a fixed order. Release 1.0 rebuilt so gave
298,569,848 bytes and SHA-256
8b157becb1f184a9991e34b64e1f1f70e15cca74a3c7ae212e02be41192d2f5b twice,
from the finish stage of the working build and from a copy of its input in
another folder, and KLayout's LayoutDiff finds it identical to S8's GDS.
The final database, DEF and netlist of that rebuild equal R7's and S8's
byte for byte. E5's GDS is 298,667,930 bytes, SHA-256
4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca (views of
E5). Run S11 (section 10) rebuilt both from a clean checkout and gave
both checksums again.

10 Run S11: make signoff of Both Releases
=========================================

S11 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit a2174f7, with build/ empty, followed by ``make views`` and ``make
views-eco1`` on the same build. It rebuilt release 1.0 from synthesis to
the sealed, filled GDS, then ran the two levels side by side: the sign-off
of release 1.0 with its own scripts, and ECO 1 on release 1.0's final
database followed by its sign-off and own scripts. Both sign-off runs used
the release bars. The stage times are listed below.

.. list-table:: Times of S11
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.0, synthesis to finish (route 36 min)
     - 57 min
   * - Release 1.0, ``signoff run --release`` and own scripts
     - 109 min (drc 105 min, lvs 60 min, mutants 69 min, side by side)
   * - ECO 1, patch, synthesis, ECO stage, finish and lists
     - 35 min, beside release 1.0's sign-off
   * - ECO 1, ``signoff run --release`` and own scripts
     - 98 min (drc 93 min, lvs 53 min, mutants 77 min)
   * - ``make signoff`` in all
     - 190 min (11,403 s)

Both levels passed:

.. code-block:: text

   make signoff of signoff/msap_chip.toml
   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   power-sources  PASS  ...
   test-xcheck    PASS  exit 0, build/msap_chip/signoff/test-xcheck.log
   make signoff: PASS

   make signoff of signoff/msap_chip_eco1.toml
   signoff run    PASS  SIGNOFF PASS msap_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults, exit 0
   power-sources  PASS  exit 0, build/msap_chip_eco1/signoff/power-sources.log
   board-pads     PASS  exit 0, build/msap_chip_eco1/signoff/board-pads.log
   utilization    PASS  exit 0, build/msap_chip_eco1/signoff/utilization.log
   clock-report   PASS  exit 0, build/msap_chip_eco1/signoff/clock-report.log
   tm2-spacing    PASS  exit 0, build/msap_chip_eco1/signoff/tm2-spacing.log
   scan-shift     PASS  exit 0, build/msap_chip_eco1/signoff/scan-shift.log
   test-xcheck    PASS  exit 0, build/msap_chip_eco1/signoff/test-xcheck.log
   eco1-frozen    PASS  exit 0, build/msap_chip_eco1/signoff/eco1-frozen.log
   eco1-floorplan PASS  exit 0, build/msap_chip_eco1/signoff/eco1-floorplan.log
   make signoff: PASS

   make signoff: release 1.0 PASS, ECO 1 PASS

The commits after a2174f7 add the long hold-off run under make and in CI
(with one changed line in the patched cases' README) and the records. They
change no RTL, constraint, flow stage or configuration, and S11 was not
repeated on them.

The rebuilt layouts equal the earlier ones. Release 1.0's final database
and netlist equal R7's and S8's byte for byte, and its GDS has the checksum
of section 9 (8b157bec...). ECO 1's synthesized netlist, final database,
DEF and netlist equal E5's byte for byte, and its GDS is E5's (4152f252...).
Every sign-off figure of both levels therefore equals S8's and S10's, with
the exceptions below, which come from the release bars and the runs of the
mutant check.

The ECO's release run adds three items to S10: drc, lvs and record.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5570 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell
               (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          24 of 24 items passed, 3171 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

drc counts 0 markers with the main deck and the density rules, the same 987
Pad.fR markers of the kit's bond pads being noted and not counted as in S8.
The kit's extra rules are left out at a release. S12, ``signoff run
signoff/msap_chip_eco1.toml --only drc -j 4`` on the same layout in the
working build (GDS checksum 4152f252...), ran them and passed with 0
markers counted (``PASS  drc  3 of 3 items passed, 7081 s``), the 987
Pad.fR markers of the bond pads noted as before. The record check compares
the figures with S10's rows in runs/signoff.csv and passes.

At the release bars only the design's own bench counts for the mutants and
for coverage. The own bench caught 26 of 30 mutants over all modules, exactly
the bar of 26, and 17 of 20 in control logic against a bar of 14. The survivors
are 9, 12, 16 and 18 (all) and 93, 100 and 104 (control), those of release
1.0 renumbered by the draw over the patched RTL. Mutant 18 was left
undecided by its proof again. Coverage by the own bench is 100% of lines
and 266 of 267 branches, the missed branch being the test-mode bypass of
the reset synchronizer (rtl/reset_sync.sv line 27), as in release 1.0. S10,
without the release bars, counted the extra bench too and gave 100%.

The own scripts gave the same reports as on E5: clock insertion 2.989 ns
and spread 0.679 ns at slow, chains of 1,024, six of 1,023 and 1,047, every
board pad within budget at slow and fast in both modes, 0 TopMetal2
places, and the 183 frozen exceptions equal to the stage's lists.

11 Views of Release 1.1
=======================

``make views-eco1`` on S11's build wrote release 1.1's views into
build/msap_chip_eco1/views, in the same set as release 1.0's: the sealed,
filled GDS with its size and checksum, the pad list, the board pad report
at slow and fast in both modes, the abstract LEF, the gate netlist, the
SPEF of three corners, the SDC of both modes and a Liberty model of each
mode and corner.

The GDS is 298,667,930 bytes with SHA-256
4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca, and the
pad list equals release 1.0's. The board pad report read from the views'
own SPEF passes at slow and fast in both modes, and its figures lie within
6 ps of release 1.0's. The lines below are from the functional mode at slow.

.. code-block:: text

   board pads, mode func, corner slow (slow_1p08V_125C), final.odb
   in_valid     hold   CLK_BRD>CLK_BRD     1.509    2.000    0.491  PASS
   out_valid    valid  CLK_BRD>CLK_BRD     8.455   12.000    3.545  PASS
   out_valid    held   CLK_BRD>CLK_BRD     7.008    0.000    7.008  PASS
   out_overrun  valid  CLK_BRD>CLK_BRD     8.860   12.000    3.140  PASS
   board pads func slow: PASS

The views were written by ``make views-eco1``, the second step of ``make
release-eco1``, after the sign-off with the release bars had run in ``make
signoff``. ``make release-eco1`` itself, which repeats that sign-off, was
not run.

12 Open
=======

- The clock spread at slow is 0.679 ns of 0.7 (section 6). The third new
  clock leaf hangs on a delay cell's output, and its load slowed the sibling
  leaf by about 70 ps. The patch should prefer a parent net driven by a
  buffer. This is within the limit and was left as it is, because a change
  would mean a new ECO layout and sign-off.
- The own bench catches 26 of 30 mutants over all modules, exactly the
  release bar, so one more survivor there fails a later release.
- The dry run's goals counted fillers and diodes, which the command does
  not, so the goals on cells added and removed are loose against the
  command's counts (330 of 1,400 and 156 of 1,300).
