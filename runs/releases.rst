=====================================================
Releases 1.0, 1.1 and 1.2: Runs S8, S11 and Hand-off
=====================================================

1 Releases
==========

msap_chip is released as a series of layouts, each later one made by a
scripted stage on the final database of the one before. Release 1.0 is
the routed, sealed and filled chip. Release 1.1 is ECO 1, the 16-bit
hold-off, as a scripted change on release 1.0's routed database. Release
1.2 is release 1.1 with spare cells added to the base layers. The build
folder, sign-off configuration, release target and runs of each are
listed below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Build folder
     - Sign-off configuration
     - Release target
     - Runs
     - State
   * - 1.0
     - build/msap_chip
     - signoff/msap_chip.toml
     - ``make release``
     - S8 (commit 81b0445), repeated by S11 (commit a2174f7), S16 (commit 4903fa0), S18 and S19 (commit 2d4faa8)
     - Signed off
   * - 1.1
     - build/msap_chip_eco1
     - signoff/msap_chip_eco1.toml
     - ``make release-eco1``
     - E5 (commit b622930), F8, S11 (commit a2174f7), S16 (commit 4903fa0) and S19 (commit 2d4faa8)
     - Signed off
   * - 1.2
     - build/msap_chip_spares
     - signoff/msap_chip_spares.toml
     - ``make release-spares``
     - S16 (built from a clean checkout of commit 4903fa0), S18 (release run, commit 2d4faa8); A5, S14 and S15 before
     - SIGNOFF PASS and own scripts PASS in S18. No single ``make signoff`` has yet passed all three levels (section 9)

2 RTL Freeze
============

The RTL is frozen at commit aac3fd2 (rtl/ and design.json unchanged since).
Later RTL changes need a reason from a report, a review or a failing test.
The sizes of the frozen design are listed below, with the run that gave
each.

.. list-table:: Sizes at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Synthesized cells
     - 26,283
     - Synthesis of P6
   * - Synthesized cell area
     - 0.562 mm2, 71% of it sequential
     - Synthesis of P6
   * - Placed cells, scan stitched
     - 33,063, 0.733 mm2
     - P6
   * - Routed standard cells
     - 37,411, 0.838 mm2 (235 antenna diodes apart)
     - R7
   * - Die
     - 3,360 x 3,360 um
     - Outline, fixed at RTL freeze (the plan, section 3)
   * - Core
     - 2,600 x 2,600 um, from (380.16, 381.78) um
     - Outline, fixed at RTL freeze (the plan, section 3)
   * - Utilization, cells and SRAMs over the core
     - 52.4% placed, 53.9% routed
     - P6, R7

3 Release 1.0: Run S8
=====================

Run S8 was one ``make signoff SIGNOFF_FLAGS=--release`` (8 threads) on a
clean checkout of commit 81b0445, with build/ empty. It rebuilt the chip
from synthesis to the sealed, filled GDS, ran ``signoff run
signoff/msap_chip.toml --release`` (``SIGNOFF PASS``), then every own
script of ``make signoff`` (all PASS). ``make views`` on the same build, at
the release commit, found every stage's inputs unchanged and wrote the
hand-off views. These are the two steps of ``make release``. ``make
signoff`` took 2 h 45 min in all. The full record is runs/release.rst.

The layout of S8 equals R7 byte for byte through the final database and
netlist, and its sign-off figures equal S7's (runs/signoff.csv).

drc counts 0 markers with the main deck and the density rules. At a
release of over 10,000 cells the command leaves the kit's extra rules out.
S7 ran them on the same layout, with 0 markers counted. The 987 Pad.fR
markers where the kit's bond pads meet their I/O cells are noted by the
command and not counted.

At the release only the design's own bench counts for the mutant check.
The survivors and the reason for each are listed in runs/function.rst,
section 9.

The drc check with the extra rules takes two hours (S7), most of it in one
rule (Act.c), because the rails' Activ remains one polygon along a row.
Cutting it about every 100 um by removing facing filler pairs took Act.c
from 229 to 94 s on a 1.1 mm window without a new marker (runs/third_pass.rst,
section 2). That change is not in the flow, and no whole drc run has been
made with it.

The locked limits count port pins against routing.top_layer = Metal5,
while a pad-ring chip's ports sit on TopMetal2 bond pads. The pins are
drawn on Metal5 over the bond pads (Integration Notes, section 9).

The chip is flat, so sign-off's timing is flat timing. One netlist, one
extraction and one set of constraints per mode cover the pad ring, the core
and the SRAMs together. Earlier passes are recorded in runs/first_pass.rst
(P6 to S2), runs/second_pass.rst (R4 to S5) and runs/third_pass.rst (R7 to
S7). The command's recorded figures are in runs/signoff.csv.

4 Release 1.0: GDS Checksum
===========================

Release 1.0 stays buildable as it was. Its sources and flow stages are
unchanged, ``make release`` still builds it, and a rebuild of its finish
stage gave S8's final database, DEF and netlist byte for byte. The GDS is
now written without time stamps and with the fill in a fixed order, so
that a rebuild gives the same checksum. S8's recorded checksum held S8's
write time in its header. The checksums of both releases are listed below.

.. list-table:: GDS size and SHA-256
   :header-rows: 1

   * - GDS
     - Size (bytes)
     - SHA-256
   * - Release 1.0 as written by S8, write time in the header
     - 298,569,848
     - 40efe4ade1f7037bb91ccede03646b65a4912403a8cbace35ebd2c34d5b5db04
   * - Release 1.0 rebuilt without time stamps, the same in two rebuilds of the working build and in the clean-checkout rebuild of S11
     - 298,569,848
     - 8b157becb1f184a9991e34b64e1f1f70e15cca74a3c7ae212e02be41192d2f5b
   * - Release 1.1, written by E5 and again by S11
     - 298,667,930
     - 4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca

KLayout's LayoutDiff finds the rebuilt GDS of release 1.0 identical to
S8's. The rebuilds are recorded in runs/eco1.rst, section 9.

5 Release 1.0: Hand-off
=======================

Release 1.0 is the chip as signed off by run S8. It holds the items below,
all written by ``make release`` from a clean checkout.

.. list-table:: Items of release 1.0
   :header-rows: 1

   * - Item
     - Where
   * - Sealed, filled GDS, 298,569,848 bytes, SHA-256 8b157bec...192d2f5b as rebuilt without time stamps (S8 wrote 40efe4ad...d5b5db04 with its write time, and LayoutDiff finds the two identical)
     - build/msap_chip/views/msap_chip.gds, with msap_chip_gds.txt
   * - Pad list by side, order and lead
     - msap_chip_pads.txt in the views, and the Integration Notes, section 2
   * - Board pad report, func and shift at slow and fast
     - msap_chip_board_pads.txt in the views, excerpted in runs/release.rst, section 6
   * - Abstract LEF, gate netlist, SPEF of three corners, SDC of two modes, Liberty of six mode and corner pairs
     - build/msap_chip/views
   * - Integration notes
     - doc/integration.rst

The runs behind it are S8 (build, sign-off with the release bars, own
scripts and views), F5 to F7 (the function checks with the tracker run of
the bench, gatesim included in F7, runs/function.rst) and the read-back of
the views in OpenSTA (runs/release.rst, section 6).

6 Release 1.1: ECO 1
====================

Release 1.1 is ECO 1 (the specification of ECO 1). The patches in eco/
change the RTL, model and cases of a copy under build/, and ``make eco1``
patches release 1.0's final database. It adds 24 new registers with their
own clock leaf, reset and scan enable buffers, removes 156 gates and adds
330 cells (fillers and diodes apart), and moves no start cell. The ECO has
its own sign-off configuration, signoff/msap_chip_eco1.toml, with the same
locked limits, a frozen start at release 1.0's final database and goals on
the change. The runs of the ECO are recorded in runs/eco1.rst.

ECO 1 on the same layout (run E5) is drawn in runs/layout_eco1.png, and
its new cells in runs/layout_eco1_cells.png (registers red, buffers blue,
gates orange).

Release 1.1 is ECO 1 as signed off by run S11. It holds the items below,
written by ``make signoff`` with the release bars and ``make views-eco1``
on a clean checkout, in the same set as release 1.0.

.. list-table:: Items of release 1.1
   :header-rows: 1

   * - Item
     - Where
   * - Sealed, filled GDS, 298,667,930 bytes, SHA-256 4152f252...5f730ca
     - build/msap_chip_eco1/views/msap_chip.gds, with msap_chip_gds.txt
   * - Pad list by side, order and lead, the same as release 1.0's
     - msap_chip_pads.txt in the views
   * - Board pad report, func and shift at slow and fast, within 6 ps of release 1.0's
     - msap_chip_board_pads.txt in the views, excerpted in runs/eco1.rst, section 11
   * - Abstract LEF, gate netlist, SPEF of three corners, SDC of two modes, Liberty of six mode and corner pairs
     - build/msap_chip_eco1/views
   * - Register map, chain lengths and other changes for the integrator
     - Integration Notes, section 10

7 Run S11: make signoff of Releases 1.0 and 1.1
===============================================

Run S11 was one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit a2174f7, with build/ empty, followed by ``make views``
and ``make views-eco1``. It rebuilt release 1.0 from synthesis to GDS and
ECO 1 on it, and signed off both with the release bars. ``make signoff``
took 3 h 10 min, with the two levels side by side once release 1.0's
layout existed. The verdict lines of its log are below.

.. code-block:: text

   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   signoff run    PASS  SIGNOFF PASS msap_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults, exit 0
   make signoff: release 1.0 PASS, ECO 1 PASS

The result for each release is listed below.

.. list-table:: Results of S11
   :header-rows: 1

   * - Release
     - Sign-off
     - Layout against the earlier run
   * - 1.0
     - ``SIGNOFF PASS msap_chip: 29 passed``, every own script PASS
     - Final database and netlist equal S8's byte for byte, and the GDS has the checksum of section 4 (8b157bec...)
   * - 1.1
     - ``SIGNOFF PASS msap_chip_eco1: 30 passed``, drc and lvs included, and every own script PASS with the frozen exceptions and the floorplan check
     - Final database, DEF and netlist equal E5's byte for byte, and the GDS is 298,667,930 bytes, SHA-256 4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca, as written by E5

The full record of S11, with its stage times, the ECO's drc and lvs lines
and the mutant survivors, is runs/eco1.rst, section 10.

8 Release 1.2: Spare Cells
==========================

Release 1.2 is release 1.1 with 63 spare groups of 25 cells in its base
layers, and nothing else: no function, port, pin, clock tree, scan chain,
start cell or start net changes (the plan, section 10). A later small fix
can then be made in Metal1 to Metal5 and their vias alone. The stage
``make spares`` builds it on release 1.1's final database, and the runs A1
to A5, D2 and S13 to S19 are recorded in spares.rst, with the before-and-after
table of every target against release 1.1 in its section 7. The layout of
release 1.2 is the one that S16 built from a clean checkout, and S18 signed
it off. The review of
the spare plan is section 4 of the design review.

Release 1.2 holds the items below, written by ``make release-spares`` (its
sign-off with the release bars, then ``make views-spares``).

.. list-table:: Hand-off of release 1.2
   :header-rows: 1

   * - Item
     - Where
   * - Sealed, filled GDS, 299,249,886 bytes, SHA-256 30c0a8b42b1712bb7b5c69c6a7f5f79942d0c9501549627f6fa354d2325f93fc (S16)
     - build/msap_chip_spares/views/msap_chip.gds, with msap_chip_gds.txt
   * - Spare list: name, cell, group, place and the tie net of each input
     - msap_chip_spares.txt in the views, described in the Integration Notes, section 11.4
   * - Pad list, board pad report, abstract LEF, gate netlist, SPEF of three corners, SDC of two modes, Liberty of six mode and corner pairs
     - build/msap_chip_spares/views, as for release 1.1
   * - Use of the spares in a metal-only change
     - Integration Notes, section 11

9 Runs S16 to S19: make signoff of Releases 1.0, 1.1 and 1.2
=============================================================

S16 was one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of commit 4903fa0, with build/ empty. It rebuilt the three releases and
signed them off with the release bars. S18 and S19 were the same command
at commit 2d4faa8 in that clone. Their stages found their inputs
unchanged, so they signed off the layouts that S16 had built. The results
are listed below, and spares.rst, sections 8 to 10, gives the log lines.
Every own script of every level passed in all three runs.

.. list-table:: Results of S16, S18 and S19
   :header-rows: 1

   * - Release
     - S16, commit 4903fa0
     - S18, commit 2d4faa8
     - S19, commit 2d4faa8
     - Layout against the earlier run
   * - 1.0
     - ``SIGNOFF PASS msap_chip: 29 passed``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - GDS equal to S8's (8b157bec...)
   * - 1.1
     - ``SIGNOFF PASS msap_chip_eco1: 30 passed``
     - Killed for memory, no verdict
     - ``SIGNOFF PASS``
     - GDS equal to E5's (4152f252...)
   * - 1.2
     - ``SIGNOFF FAIL``, 29 passed, record failed only on the stale pending row, which commit 2d4faa8 removed
     - ``SIGNOFF PASS msap_chip_spares: 30 passed``
     - Killed for memory, no verdict
     - A few spare cells on other sites than in A5, with the same groups and distance figures. GDS 30c0a8b4... (section 8)

Each level has passed on S16's layout, but no one run has passed all
three. In S18 and S19 the three levels started at once and ran out of
memory, and ``make signoff`` now runs no more than two at once. S20, the
first run in that order, was stopped during release 1.0's drc, before any
verdict.

10 Open
=======

The items below stay open.

- Release 1.2 as S16 built it differs from A5 in the sites of a few spare
  cells. The stage repeats exactly from S16's database, and the cause of
  the difference to A5 was not found (spares.rst, section 8).
- No single ``make signoff`` has passed all three levels (section 9,
  signoff/pending).
- The kit's extra DRC rules were not run on release 1.2 (spares.rst,
  section 9).
- Mutants 16, 94, 100 and 105 survive, with no run at the pins that can
  tell them from the design. The design's own bench catches 27 of 30 and
  17 of 20 (S8). Mutant 18 was proved equivalent in S8 and left undecided
  in other runs, and undecided it leaves the own bench at 26 of 30, exactly
  the release bar.
- S8's drc left out the kit's extra rules, as the command does at a
  release of over 10,000 cells. S7 ran them on the same layout and counted
  0 markers.
- The drc check with the kit's extra rules takes two hours, most of it in
  Act.c on the rails' Activ (section 3).
- Simultaneous switching of the outputs, ESD, package parasitics and
  operation above 125 C were not analysed (Integration Notes, section 8).
- Release 1.1's clock spread at slow is 0.679 ns of 0.7, because its third
  clock leaf hangs on a delay cell's output. On the patched RTL the own
  bench catches 26 of 30 mutants over all modules, exactly the release bar,
  with the same survivors as release 1.0 and mutant 18 undecided
  (runs/eco1.rst, section 12).
