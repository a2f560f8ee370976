======================================================
Release 1.2 Runs: A1 to A5, D2 and S13 to S20
======================================================

1 Change
========

Release 1.2 is release 1.1 with spare groups in its base layers (the plan,
section 10). Releases 1.0 and 1.1 are not edited. The stage ``make spares``
works on release 1.1's final database in build/msap_chip_spares:

1. flow/spares_place.py picks group centres from the data (a greedy cover of
   the control registers and of every start cell, three groups along each
   table channel, a share per unit), packs each group of 25 cells into
   filler sites where every pin to be tied has a Metal2 spot clear of start
   wiring, and ties every spare input low, at most eight loads a tie net.
2. flow/spares_route.py routes the 378 tie nets in a scratch session read
   from the DEF, with every start net near a group turned into special
   wiring and every other start net left out. A spare pin without access
   sends its place to an avoid list and the groups are placed again.
3. The same script writes the routed tie wiring into the placed database,
   writes it out again and compares it with the router's, requires a wire on
   every signal net and runs check_antennas.
4. Release 1.0's finish stage runs unchanged (fillers, port pins, seal
   ring, density fill, GDS without time stamps).
5. flow/spares_compare.py compares every net of release 1.1's final DEF with
   release 1.2's, connections and wiring, and fails on any difference or on
   a new net that is not a tie net.

2 Development Runs A1 to A3
===========================

A1 was a series of scratch routing runs on a development placement, before
the stage existed. The first placement packed groups into filler sites
alone. The router could not clear 1,642 markers in 13 iterations, every
one a tie net against a held start net on Metal2:

.. code-block:: text

   847 Metal Spacing Metal2 (start net, tie net)
   555 Short         Metal2 (start net, tie net)
   223 Metal Spacing Metal2 (tie net)

The start nets' Metal2 wires pass over the former filler sites, and where
one covers a spare pin's via spot, nothing but a moved start wire clears
it. The packer therefore takes a site only where each pin to be tied has a
spot with no start Metal2 (signal wires and the grid's via stacks) within
0.45 um and no start Metal1 within 0.25 um of the cell. With that rule the
router stopped at DRT-0073 (no access point) on eight cells of one group.
Without that group, the other 62 groups' 372 tie nets routed to 0 markers
in 7 iterations (6 min 41 s). The avoid list and the second placement round
were added for such pins. The same development placement gave the goals of
the sign-off: 63 groups, 1,575 cells and 378 tie nets.

A2 was the first run of ``make spares``. Placement, tie routing and the
splice passed, and the finish stage stopped:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (1069).
   [ERROR DPL-0033] detailed placement checks failed.

A group's window cut filler runs at its own edge, off the site grid, and
cells packed from there sat between sites. The same offset had moved the
pins of A1's failing group off the tracks, which explains its DRT-0073. The
packer now rounds each free run up to the site grid and also keeps a grown
window out of the keep-outs.

A3 placed no group at all. On the site grid, several cells' input pins hold
no vertical Metal2 track, and the access test looked at track positions
only. It now also accepts the middle of the pin, where the router places
its own access points.

3 Stage Run A4
==============

A4 is ``make spares`` with the stage scripts of commit 1f2ecab, 8 threads, on release 1.1's final
database (E5's, byte for byte: GDS SHA-256 4152f252...5f730ca). Every group
passed pin access in the first round, and the stage took 479 s before the
finish stage. A5 (section 5) repeats it with one fix in the tie routing and
the same placement.

.. code-block:: text

   spares_place: 37585 start cells, 1870 control registers, 228225 fillers
   spares_place: group area 375.6 um2, 22634 candidate centres
   spares_place: 61 groups cover the registers and cells
   spares_place: 63 groups, 1575 cells, 2206 fillers removed
   spares_place: 63 groups of 25 cells, 2709 tied inputs, 378 tie nets
   spares_route: 378 tie nets in 63 groups, 7942 start nets held as special wiring, 30107 start nets left out of the scratch session
   spares_route: 378 tie nets routed, 12874 um of wire, 0 unrouted, 0 router markers
   spares_route: 378 tie nets spliced and read back equal, every signal net has a wire, check_antennas 0
   PASS SPECIALNETS: 31 start nets, 31 written as before, 0 changed (first []), 0 missing (first []), 0 new, 0 of them not tie nets (first [])
   PASS NETS: 38049 start nets, 38049 written as before, 0 changed (first []), 0 missing (first []), 378 new, 0 of them not tie nets (first [])

The cover needed 61 groups and the unit shares two more (ring_writer), 63
in all, against the plan's estimate of about 45. The estimate assumed that
the control registers set the count. Every start cell within 300 um also
needs groups beside outlying cells (scan-out muxes beside the east pads,
the reset synchronizers in the south centre), and the cover for cells alone
takes about 45 groups, that for the registers within 150 um about 42. The
63 groups hold 23,662 um2, 0.35% of the core.

The picture below (runs/layout_spares.png) marks each group by a blue
square of at least 40 um.

.. image:: layout_spares.png

The spare placement script (``make spares-check``) and the floorplan and
scan check (``make spares-floorplan``) gave the lines below on A4's layout.

.. code-block:: text

   PASS groups 63 groups, 1575 cells, 23662 um2, 0.35 % of the core, widest group 56 77.3 x 41.6 um, off the mix of 25 cells [], unparsed names []
   PASS ties 2709 inputs on 378 tie nets of at most 8 loads, open 0 [], off the ties 0 [], above 8 loads [], other loads [], other drivers [], connected outputs []
   PASS keep-outs 0 spare cells in the channel mouths, the trunk gap or an SRAM halo of 10 um, first []
   PASS control registers 1870 registers, nearest group at most 123.7 um (u_core.u_node_seq.work_weights\[133\]$_DFF_PN0_), second group at most 263.7 um (u_core.u_node_seq.table_write_data\[59\]$_DFF_PN0_), 0 beyond 150 um of one group, 0 beyond 300 um of two
   PASS cells 37585 start cells, nearest group at most 281.0 um (u_scan_out_mux_4), 0 beyond 300 um
   spare_check: 5 passed, 0 failed
   PASS spare flops 126 spare flops, 0 pins off the spare ties, first []

The control registers' distances by unit are listed below.

.. list-table:: Control registers and their groups, A4
   :header-rows: 1

   * - Unit
     - Registers
     - Nearest group, largest (um)
     - Second group, largest (um)
   * - pkt_rx
     - 42
     - 101.4
     - 222.7
   * - cfg_decoder
     - 563
     - 119.3
     - 251.7
   * - event_pkt
     - 335
     - 118.3
     - 250.8
   * - max_tracker
     - 171
     - 99.5
     - 199.5
   * - node_seq
     - 759
     - 123.7
     - 263.7

The script also counts each group to the unit with most start cells within
100 um of its centre, for the record against the plan's guide of one group
per 400 cells in a control unit and per 1,500 in the datapath.

.. list-table:: Groups counted to each unit, A4
   :header-rows: 1

   * - Unit
     - Guide
     - Groups
   * - pkt_rx
     - 0.5
     - 1
   * - cfg_decoder
     - 3.9
     - 6
   * - event_pkt
     - 4.1
     - 6
   * - max_tracker
     - 2.6
     - 3
   * - node_seq
     - 2.6
     - 5
   * - stack_lane
     - 6.8
     - 7
   * - read_xbar
     - 1.5
     - 3
   * - cf_frontend
     - 5.2
     - 17
   * - ring_writer
     - 0.4
     - 1
   * - Table wrappers (not in the guide)
     - None
     - 6
   * - No unit within 100 um
     - None
     - 8

Each check was seen to fail once on a bad input. Without the group nearest
to most control registers (``make spares-check-fault``), the placement
script failed with 12 registers beyond 150 um:

.. code-block:: text

   dropped group 26, the nearest group of 149 control registers
   FAIL control registers ... at most 169.0 um (u_core.u_node_seq.work_weights\[143\]$_DFF_PN0_) ... 12 beyond 150 um of one group

With one spare flop's SCE left open (``make spares-floorplan-fault``), the
floorplan and scan check failed on that item alone (40 passed, 1 failed).
The wiring comparison of release 1.0 against release 1.1 (``make
spares-compare-fault``) failed with 458 changed, 156 missing and 330 new
nets. The fault cases of the two scripts were first run on A4's layout, and
that of the comparison on releases 1.0 and 1.1. The sign-off run S14 runs
all three again as steps.

4 Sign-off Run S13
==================

S13 is ``make signoff-spares SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on
A4's layout. Every check up to and including mutants passed (frozen among
them), and routing failed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 465 s
           note: clock_tree: frozen.except allows 189 changes
           note: logic: frozen.except allows 126 changes
   FAIL  routing      5 of 6 items passed, 894 s
           fail rules/Metal_Spacing/Metal2: 13 in .../routing/violations.txt: _04048_ and spare_23_low_1 at 944.520 1581.275 um, ...

All 13 markers lie between a tie net and the same kind of shape of a start
net, a Metal2 patch that the router wrote as RECT after a point (for
_04048_, ``NEW Metal2 ( 944640 1581930 ) RECT ( -100 -570 100 0 )``). The
scratch session had built each held net's special wiring from OpenDB's
wire path iterator, which leaves such patches out, so the router saw free
Metal2 where the patch lies and ran a tie wire 0.04 um from it. The
scratch session now also reads the patches from the DEF text. S13 was
stopped during drc, once A5 had replaced its layout, and is not a sign-off
of any layout.

5 Stage Run A5
==============

A5 is ``make spares`` with the stage scripts of commit 3ef6806. The placement is A4's, line for
line. The scratch session held 20,751 patches besides the wires:

.. code-block:: text

   spares_route: 378 tie nets in 63 groups, 7942 start nets held as special wiring with 20751 patches, 30107 start nets left out of the scratch session
   spares_route: 378 tie nets routed, 12880 um of wire, 0 unrouted, 0 router markers
   spares_route: 378 tie nets spliced and read back equal, every signal net has a wire, check_antennas 0
   PASS SPECIALNETS: 31 start nets, 31 written as before, ...
   PASS NETS: 38049 start nets, 38049 written as before, 0 changed (first []), 0 missing (first []), 378 new, 0 of them not tie nets (first [])

Before S14, the router's own checker (drt::check_drc) was run by hand on
A5's database, in a box around each of the 63 groups grown by 20 to 40 um.
It found 0 markers in 3 min 36 s, where S13 had found the 13. This was a
diagnostic run, not a step of the flow.

A5's GDS is 299,252,378 bytes, SHA-256
341f439b1e515046417e95e1859084ea8234096c7cadf9cec78ffab326a56c9e. A4's
was 299,246,844 bytes (SHA-256 37304f33...d6628be).

6 Dry Run D2
============

D2 is ``make spares-dry-run`` with the scripts of commit 1f2ecab, run after A4 beside S13:
placement and tie routing without the splice and the finish stage, 8 min 26
s with 8 threads. The goals of the sign-off were set before A4, from the
development placement of A1, and D2 repeats that count with the committed
scripts. Its lines equal A4's:

.. code-block:: text

   spares_place: 63 groups of 25 cells, 2709 tied inputs, 378 tie nets
   spares_route: 378 tie nets in 63 groups, 7942 start nets held as special wiring, 30107 start nets left out of the scratch session
   spares_route: 378 tie nets routed, 12874 um of wire, 0 unrouted, 0 router markers

The goals are therefore 1,575 cells added (63 groups of 25), none removed,
moved or resized, and 378 nets rerouted, the tie nets.

7 Sign-off Run S14
==================

S14 is ``make signoff-spares SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on
A5's layout, at commit 3ef6806, with the goals of section 6. Every check of the command passed but
record:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 486 s
   PASS  routing      6 of 6 items passed, 748 s
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2001 s
   PASS  lvs          24 of 24 items passed, 3486 s
   PASS  drc          3 of 3 items passed, 6253 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for msap_chip_spares: run once with --record, and commit it
   SIGNOFF FAIL msap_chip_spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check compares a run's figures with the row that an earlier run
with ``--record`` left in runs/signoff.csv, and release 1.2 had no row yet.
A release run cannot record (``--release`` does not combine with
``--record``), so the row must come from a run of its own before the
release run. S15, ``signoff run signoff/msap_chip_spares.toml -j 8 --record
--only lock,design,bench,size,placement,routing,power,parasitics,slack,exceptions,constrained``
on the same layout, wrote the row, which is committed. S15 gave
``SIGNOFF PARTIAL msap_chip_spares (not signed off): 11 passed; not
applicable: record``, in 20 min, and its 14 recorded figures equal S14's
(setup 0.655496 ns, hold 0.032453 ns, power 13.0886 mW, wire length
3.20924e+06 um, cell area 865,721 um2). Release 1.2 was therefore not signed off by S14. Its next release run had
to pass with the row in place, and the item stood in signoff/pending until
S16 (section 8).

The mutants check found the same survivors as release 1.1 (9, 12, 16 and
18 over all modules, 93, 100 and 104 in the control units), and the own
bench catches 86.7% over all modules and 85.0% in the control units, as in
release 1.1.

The project's own steps of the release 1.2 level were first run by hand
with the same make targets and variables as ``make signoff-spares`` gives
them, beside the command's drc and lvs, and all 13 passed. ``make
signoff-spares`` then ran them itself once the command had ended:

.. code-block:: text

   make signoff of signoff/msap_chip_spares.toml
   signoff run    FAIL  SIGNOFF FAIL msap_chip_spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults, exit 1
   power-sources  PASS  exit 0
   board-pads     PASS  exit 0
   utilization    PASS  exit 0
   clock-report   PASS  exit 0
   tm2-spacing    PASS  exit 0
   scan-shift     PASS  exit 0
   test-xcheck    PASS  exit 0
   spares-compare PASS  exit 0
   spares-compare-fault PASS  exit 0
   spares-floorplan PASS  exit 0
   spares-floorplan-fault PASS  exit 0
   spares-check   PASS  exit 0
   spares-check-fault PASS  exit 0
   make signoff: FAIL

The frozen check found no start cell moved, removed or resized, and the
goals held. The command counts 1,512 cells added, 63 fewer than the
1,575 placed, one a group. That matches the 63 tiehi cells, the only spare
cells with no signal pin connected, which the command does not seem to count.

.. code-block:: text

   goal cells_added pass 1512 (at most 1575)
   goal cells_removed pass 0 (at most 0)
   goal cells_moved pass 0 (at most 0)
   goal cells_resized pass 0 (at most 0)
   goal nets_rerouted pass 378 (at most 378)

Every target of the specification on release 1.2 is listed below against
release 1.1 (E5, signed off in S11). Timing, IR drop, DRC and LVS are the
command's figures, and the other rows come from the own steps.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Target (implementation specification)
     - Limit
     - Release 1.1, S11
     - Release 1.2, S14
   * - Setup at slow, 5% OCV, 0.35 ns uncertainty, functional (typical, fast)
     - 0 ns
     - +0.655 ns (+3.981, +4.489)
     - +0.655 ns (+3.981, +4.488)
   * - Setup, scan shift at 20 MHz, slow (typical, fast)
     - 0 ns
     - +3.248 ns (+5.912, +7.448)
     - +3.248 ns (+5.912, +7.448)
   * - Hold, both modes, 50 ps uncertainty, slow, typical, fast
     - 0 ns
     - +0.084, +0.068, +0.033 ns
     - +0.085, +0.068, +0.032 ns
   * - Board inputs on CLK_BRD at the pin, smallest hold margin at slow, func and shift
     - 2.0 ns hold, 10.5 and 12.5 ns setup
     - 0.165 and 0.094 ns
     - 0.165 and 0.094 ns, every pad within 10 ps of release 1.1's report in the working build
   * - Board outputs valid within 12 ns into 10 pF
     - 12.0 ns
     - 8.860 ns at slow (out_overrun)
     - 8.860 ns at slow (out_overrun), held 2.736 ns or more at fast
   * - Insertion delay to every flop and SRAM clock pin, slow, typical, fast
     - 3.5 ns
     - 2.989, 1.888, 1.253 ns
     - 2.989, 1.888, 1.253 ns
   * - Spread of arrivals over all sinks, slow, typical, fast
     - 0.7 ns
     - 0.679, 0.431, 0.281 ns
     - 0.679, 0.431, 0.281 ns
   * - Static IR drop per core rail
     - 3%
     - VDD 0.154%, VSS 0.130%, at 13.09 mW
     - VDD 0.154%, VSS 0.130%, at 13.09 mW
   * - TopMetal2 lines over 5 um wide, side by side over 50 um
     - 5 um apart
     - 0 places
     - 0 places
   * - DRC, kit deck with density rules
     - 0
     - 0 counted (987 Pad.fR noted)
     - 0 counted (987 Pad.fR noted)
   * - LVS
     - Clean
     - 24 of 24
     - 24 of 24
   * - Routing (router's checker), antennas
     - 0
     - 0, 0
     - 0, 0
   * - Utilization, cells and SRAMs over the core
     - 53% at the start
     - 53.97%
     - 54.32%
   * - Die area
     - 11,290,000 um2
     - 11,289,600 um2
     - 11,289,600 um2
   * - Placed cells at sign-off
     - About 32,000
     - 37,832
     - 39,407 (1,575 spare cells)
   * - Signal wire length
     - None
     - 3,196,716 um
     - 3,209,237 um
   * - Sweep within one step (bench)
     - 22,000 CLK cycles
     - 8,292
     - 8,292

The scan chains keep release 1.1's lengths (1,024, six of 1,023 and 1,047),
and the 126 spare flops are on none of them. The clock report counts 8,197
CLK sinks, as in release 1.1, because the spare flops' clock pins are on
tie nets.

8 Clean-checkout Run S16
========================

S16 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=5
FLOW_THREADS=8`` on a clean clone of commit 4903fa0, whose build folder
started empty. It rebuilt release 1.0 to GDS, ECO 1 on it and the spares
stage on ECO 1, and signed off the three levels, each with the command and
its own steps. It took about two hours. The longest stages were:

.. code-block:: text

   route: done in 1402 s
   eco1: done in 936 s
   spares: done in 274 s
   spares_finish: done in 198 s

Releases 1.0 and 1.1 came out byte for byte as before, with the GDS
checksums of S8 (8b157bec...) and E5 (4152f252...). The spares stage
placed its groups in one round, and three of its counts differ from A5's:

.. code-block:: text

   spares_place: 63 groups, 1575 cells, 2208 fillers removed
   spares_route: 378 tie nets in 63 groups, 7927 start nets held as special wiring with 20734 patches, 30122 start nets left out of the scratch session
   spares_route: 378 tie nets routed, 12871 um of wire, 0 unrouted, 0 router markers

A5 removed 2,206 fillers, held 7,942 start nets with 20,751 patches and
routed 12,880 um. The group count, cell count, tie count and the placement
script's distance figures are the same (nearest group at most 123.7 um,
second at most 263.7 um, every start cell within 281.0 um, and 12
registers beyond 150 um in the fault case), so the difference lies in the
sites of a few cells within their groups. S16's release 1.2 GDS is
299,249,886 bytes, SHA-256
30c0a8b42b1712bb7b5c69c6a7f5f79942d0c9501549627f6fa354d2325f93fc. This
layout, not A5's, is release 1.2.

Two repeat runs on S16's build looked for the source of the difference.
flow/spares_place.py, run again by hand on S16's release 1.1 database with
one thread, wrote the same spare list and group table byte for byte in
45 s. ``flow/spares_route.py route`` on S16's placed DEF, run again with 8
threads, wrote the same routed DEF in 2 min 41 s. The stage therefore
repeats exactly from the same database on this machine. A5's build folder
was not kept, so its release 1.1 database could not be compared with
S16's, and the cause of the difference was not found. The two release 1.1
GDS files are equal, and the placement script reads only that database and
committed files.

The verdicts of the three levels were:

.. code-block:: text

   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   signoff run    PASS  SIGNOFF PASS msap_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults, exit 0
   signoff run    FAIL  SIGNOFF FAIL msap_chip_spares (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults, exit 1
   make signoff: release 1.0 PASS, release 1.1 PASS, release 1.2 FAIL

Every own step of the three levels passed, including the six release 1.2
steps and their fault cases. At release 1.2 each figure of the record
check was within its band of S15's row (setup 0.6555 ns, hold 0.032452 ns
against 0.032453, power 13.089 mW, wire length 3.2092e+06 um). The only
failing item was the pending row itself:

.. code-block:: text

   pending/run  fail  nothing fails under the pending row msap_chip_spares:record:run: remove the row

Commit 2d4faa8 removed the row. The lock check was not applicable in the
clone, which has no locked files beside it. Run from the working checkout at commit 2d4faa8, ``signoff run CONFIG
--only lock`` passed for each of the three configurations.

9 Extra DRC Rules, Run S17
==========================

S17 was ``signoff run signoff/msap_chip_spares.toml --only drc -j 5`` on
S16's release 1.2 layout, with the kit's extra rules, beside the last two
levels of S16 and then beside S18. Memory
ran short while the three levels of S18 and S17 ran together (42 of 47 GB
in use), so S17 was stopped after 43 minutes, before a result. A second
start after S18 was stopped within two minutes to leave the machine to
S19. The extra rules have therefore not been run on release 1.2.

10 Sign-off Runs S18 to S20
===========================

S18 is the same ``make signoff`` in S16's clone, pulled to commit 2d4faa8,
which differs from 4903fa0 only in documents and signoff/pending. Every
stage found its inputs unchanged, so no layout was rebuilt, and the three
levels were signed off again. Release 1.0 and release 1.2 passed:

.. code-block:: text

   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   signoff run    FAIL  no verdict, exit 137
   signoff run    PASS  SIGNOFF PASS msap_chip_spares: 30 passed; not applicable: lock, rebuilt, levels, faults, exit 0
   make signoff: release 1.0 PASS, release 1.1 FAIL, release 1.2 PASS

The release 1.1 command was killed by the kernel's out-of-memory handler
after about 20 minutes (``Out of memory: Killed process 25119 (python3)
... anon-rss:11890408kB``), while S17 ran beside the three levels. Its own
steps passed. This is a failure of the run, not of the layout.

During the first ten minutes of S19, ``make views-spares`` in the same
clone wrote the 19 views of release 1.2. They include the spare list
msap_chip_spares.txt, with a header line and 1,575 cells, and
msap_chip_gds.txt, which gives S16's GDS checksum.

S19 repeated ``make signoff`` at commit 2d4faa8 in the same clone, with no
other sign-off run beside it. This time the release 1.2 command was killed
for memory, about 20 minutes in (``Out of memory: Killed process 12082
(python3) ... anon-rss:11742248kB``), while the other two passed:

.. code-block:: text

   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   signoff run    PASS  SIGNOFF PASS msap_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults, exit 0
   signoff run    FAIL  no verdict, exit 137
   make signoff: release 1.0 PASS, release 1.1 PASS, release 1.2 FAIL

Every own step of the three levels passed in both runs. With no stage to
rebuild, ``make signoff`` started the three levels at once, and each
level's command held about 12 GB in its main process besides its drc and
lvs tools. In S16 release 1.0's sign-off started beside the ECO and spares
stages, about 25 minutes ahead of the other two levels. The three then
overlapped for about half an hour without running out of memory, because
their largest phases did not coincide. ``make signoff`` now starts the two
later levels only when release 1.0's sign-off has ended, so no more than
two run at once. No single run has yet passed all three levels: release
1.0 passed in S16, S18 and S19, release 1.1 in S16 and S19, and release
1.2 in S18, each on the layout that S16 built. The item stands in
signoff/pending until one ``make signoff`` passes every level.

S20, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` at commit
88cad81 in the same clone, was the first run with that order. It was
stopped after 38 minutes, during release 1.0's drc, with 26 of release
1.0's checks passed and none failed, because the two later levels would
have needed another hour. It is not a sign-off of any level.

At release 1.2, S18 found every goal met and every recorded figure within
its band:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   goal cells_added pass 1512 (at most 1575)
   goal nets_rerouted pass 378 (at most 378)
   ir drop/VDD pass 0.15425 % (at most 3), 1.85 mV
   ir drop/VSS pass 0.13 % (at most 3), 1.56 mV

Its timing figures are setup +0.655 ns at slow (+3.981 typical, +4.489
fast), scan shift +3.248 ns, and hold +0.085 ns at slow and +0.032 ns at
fast, at 13.09 mW, each within 1 ps of S14's. The bench caught 26 of 30
mutants over all modules and 17 of 20 in the control units, with one
further mutant proved equivalent.

11 Open
=======

- The fault case of the placement script drops the busiest group and fails
  with 12 registers beyond 150 um. It rests on that margin: a placement with
  more groups near node_seq or cfg_decoder could pass without that group.
- The groups' count is 63, against the plan's estimate of about 45, for the
  reason given in section 3.
- The floorplan and scan check requires every spare flop's pins on tie
  nets. A later change that uses a spare flop must change that item as well.
- A tie net is driven by a tie cell of its own group, as the stage makes it.
  The floorplan check accepts any spare tie cell as the driver.
- S16's release 1.2 differs from A5 in the sites of a few spare cells, and
  the cause was not found (section 8). The stage repeats exactly from
  S16's database.
- No single ``make signoff`` has passed all three levels (section 10).
  Each level passed in one of S16, S18 and S19, on S16's layouts.
- The kit's extra DRC rules were not run on release 1.2. The command leaves
  them out at a release of over 10,000 cells, and S17 was stopped before a
  result (section 9).
