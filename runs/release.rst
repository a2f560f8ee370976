=====================================================
Release Run S8
=====================================================

1 Run
=====

S8 is the release run of release 1.0. It was one command on a clean
checkout of commit 81b0445, in a new clone with build/ a link to a new,
empty folder under /var/cache:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt the chip from synthesis to the sealed, filled GDS, ran
``signoff run signoff/msap_chip.toml -j 8 --release`` and then every own
script of ``make signoff``. The release bars leave nothing open, and only
the design's own bench counts for the mutant check. signoff/pending was
empty. Commit 81b0445 brings the limits level with the locked file, which
now bounds the die area at 11,290,000 um2 (``signoff lock`` in the working
checkout gave LOCK PASS). The clone had no locked folder beside it, so the
command's lock check was not applicable in S8, as it is in CI.

After the run, the clone was moved to the release commit, which adds the
pad list, the board pad report and the GDS checksum to the views, the
release target and the tracker run of the bench, and ``make views`` ran on
the same build. Every stage from synthesis to finish found its inputs
unchanged, which shows that the later commits leave the chip as S8 built
it. These two steps are what ``make release`` runs.

2 Stages
========

The stage times of the flow are listed below, on eight threads.

.. list-table:: Flow stages of S8
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth
     - 45
   * - floorplan, scan, pdn
     - 9, 3, 28
   * - place
     - 392
   * - cts
     - 203
   * - route
     - 2,911
   * - eco
     - 547
   * - finish
     - 284
   * - Flow in all
     - 4,422 (74 min)

The synthesized netlist, the routed and ECO databases, the final database,
DEF and netlist are byte for byte those of R7, which S7 signed off. The
final GDS differs from R7's only in its header's time stamps, and KLayout's
LayoutDiff finds the two identical. The placement report gives 33,063
placed cells at 52.4%, 15,044 cells in the spine at 40.5% density, all
10,236 lane cells inside it, and a longest lane-to-bank net of 842 um.

3 Sign-off
==========

The sign-off command ran on eight cores. Its checks run side by side, and
each line gives the time from the start at which the check ended. drc ended
last, after 87 min, with the verdict below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  slack        39 of 39 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  gatesim      22 of 22 items passed, 1543 s
   PASS  mutants      2 of 2 items passed, 1682 s
   PASS  lvs          24 of 24 items passed, 2853 s
   PASS  drc          3 of 3 items passed, 5224 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 987 markers inside black boxes, where a bond pad
           meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
           Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Lines of the other checks (size, structure, crossings, placement, antenna,
grid, parasitics, electrical, corners, macros, exceptions, constrained,
clocks, sdc and rtl), all PASS, and the lock check's line, not applicable
because the clean checkout had no locked folder beside it, are left out
above. At a release of over
10,000 cells the command leaves the kit's extra DRC rules out, so S8's drc
ran 591 KLayout rules and the density rules, where S7 ran 863 with the
extra rules. S7 judged the same layout (KLayout's LayoutDiff finds the two
GDS identical) with the extra rules and counted 0 markers.

Every figure of the command equals S7's, and the record check compared all
14 figures of runs/signoff.csv within its tolerance. Only the RTL
simulation's run time and the figures that the release bars change differ:
branch coverage 99.6% and mutants 27 of 30 by the design's own bench alone,
where S7 counted the extra bench too (100% and 29 of 30). The timing reports
of both modes at every corner are byte for byte those of S7.

.. list-table:: Timing of S8, extracted, 5% OCV
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - +0.656
     - 0
     - +0.084
     - 0
   * - func
     - typical
     - +3.981
     - 0
     - +0.071
     - 0
   * - func
     - fast
     - +4.489
     - 0
     - +0.034
     - 0
   * - shift
     - slow
     - +3.249
     - 0
     - +0.084
     - 0
   * - shift
     - typical
     - +5.912
     - 0
     - +0.071
     - 0
   * - shift
     - fast
     - +7.448
     - 0
     - +0.034
     - 0

The other figures of S8 are listed below.

.. list-table:: Other figures of S8
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 0 markers counted, 591 rules of the kit's main deck and the density rules; 987 Pad.fR markers of the kit's bond pads noted and not counted
   * - lvs
     - Clean, 24 items
   * - routing, antenna, placement
     - 0 violations, 3,157,728 um of wire, 295,181 vias; 0 antenna nets; placement legal
   * - ir
     - VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW of the typical workload, fed at the 10 points of each rail
   * - clocks
     - Tree slew 53 ps of 150 at typical; CLK_BRD port skew 0.130 ns of 0.682 at slow
   * - coverage, mutants (own bench)
     - 100% lines, 99.6% branches; 27 of 30 and 17 of 20 mutants caught, bars 85% and 70%. Survivors 9, 12, 16 (all) and 94, 100, 105 (control)
   * - goals
     - bench_sweep_cycles 8,292 of 22,000; die_area_um2 11,289,600 of 11,290,000

4 Own Scripts
=============

The own steps of ``make signoff`` followed, and each gave the same report
as after S7. ``make signoff`` took 164 min 50 s in all.

.. code-block:: text

   make signoff of msap_chip
   signoff run    PASS  SIGNOFF PASS msap_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults, exit 0
   power-sources  PASS  exit 0, build/msap_chip/signoff/power-sources.log
   board-pads     PASS  exit 0, build/msap_chip/signoff/board-pads.log
   utilization    PASS  exit 0, build/msap_chip/signoff/utilization.log
   clock-report   PASS  exit 0, build/msap_chip/signoff/clock-report.log
   tm2-spacing    PASS  exit 0, build/msap_chip/signoff/tm2-spacing.log
   scan-shift     PASS  exit 0, build/msap_chip/signoff/scan-shift.log
   test-xcheck    PASS  exit 0, build/msap_chip/signoff/test-xcheck.log
   make signoff: PASS

.. list-table:: Own checks of S8
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and spread
     - Insertion at most 2.911 ns slow, 1.833 ns typical, 1.250 ns fast; spread 0.601, 0.377 and 0.278 ns; worst tree slew 0.083 ns
   * - Board pads, func and shift, slow and fast
     - Latest output valid 8.860 ns of 12.0 (out_overrun, slow); outputs held 2.7 ns or more; smallest input hold margin 0.165 ns in func and 0.094 ns in shift at slow
   * - TopMetal2 spacing
     - 225 parts wider than 5 um, none closer than 5 um over 50 um
   * - Power sources
     - The configuration's table equals the layout's
   * - Scan shift
     - 8 of 8 chains, lengths 1,024 and seven of 1,023
   * - Utilization
     - 53.91% cells and SRAMs over the core, 21.19% less the SRAMs
   * - Four-state reset
     - 1,504 edges judged, 0 unknown; the run without reset was caught


5 Worst Paths
=============

The worst setup and hold path of each mode at the slow and fast corners,
as the sign-off command's timing reports of S8 give them, are listed below.
Clock arrivals are from the clock pad, at slow unless stated.

.. list-table:: Worst paths of S8
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Clocks
     - What sets it
   * - func, slow, setup
     - +0.656
     - u_cf_frontend.cross_product[1]
     - u_cf_frontend.square[45]
     - CLK to CLK
     - Logic depth. The squarer's last stage adds the shifted cross product to the two squares in one 47-bit addition, 46 cells and 9.43 ns after clock to output. The capture clock arrives 0.34 ns before the launch clock (2.285 against 2.626 ns), which CRPR gives back 0.18 ns of
   * - func, fast, setup
     - +4.489
     - u_scan_lockup (latch, open while CLK is low)
     - u_pkt_rx.board_toggle (scan input)
     - CLK to CLK_BRD
     - Half a CLK period. The lockup latch opens at the falling CLK edge, and its output reaches the first CLK_BRD register of chain 4 only through the scan input, which the functional mode still times
   * - shift, slow, setup
     - +3.249
     - rst_n (port)
     - u_stack_lane[5].delays[106] (recovery)
     - 10 ns bound from the pad, through the reset bypass
     - Wire and buffering of the reset net. 14 buffers take 6.43 ns to about 8,000 resets. One sg13g2_buf_1 drives 209 fF with a 1.31 ns slew and takes 1.13 ns alone
   * - shift, fast, setup
     - +7.448
     - rst_n (port)
     - u_stack_lane[5].delays[106] (recovery)
     - As above
     - As above, 2.44 ns from the pad
   * - func and shift, slow, hold
     - +0.084
     - u_node_seq.table_write_data[126]
     - u_delay_table[2] A_DIN[6]
     - CLK to CLK
     - The SRAM's data hold of 0.958 ns. One hold delay cell (sg13g2_dlygate4sd3_1, 0.597 ns) follows the register, and the SRAM clock pin arrives 0.057 ns ahead of the launching register's
   * - func and shift, fast, hold
     - +0.034
     - u_cf_frontend.step_cf[132]
     - u_ring_writer.write_bytes[37] (scan input)
     - CLK to CLK
     - Clock skew on a scan link. The output drives the next register's scan input with no cell between, and the capture clock arrives 0.218 ns after the launch clock (1.206 against 0.988 ns at fast), since the launch register is on a gated branch and the capture register on the ungated one

The second worst hold path in shift at slow is the scan input of chain 0,
in_data[0] to u_reset_clk.stage_first, at +0.094 ns. It is also the
smallest board pad margin.

The three smallest board pad margins of S8 (board pad report of the views)
are listed below. All three are input hold at the slow corner, where the
capture registers' clocks arrive about 2.5 ns after the clock pin edge and
the data can change 2.0 ns after it.

.. list-table:: Smallest board pad margins of S8
   :header-rows: 1

   * - Pin, mode
     - Check
     - Margin (ns)
     - Path and what sets it
   * - in_data[0], shift
     - Input hold at slow
     - 0.094
     - Pad (0.25 ns), the scan input gate u_scan_in_gate_0 (0.26 ns), then the scan input of u_reset_clk.stage_first, clocked at 2.734 ns. No delay cell is on the scan input path
   * - in_data[2], func and shift
     - Input hold at slow
     - 0.165
     - Pad straight to u_pkt_rx.board_data[2], clocked at 2.546 ns. Hold repair left this bit without a delay cell, because the pad's 0.44 ns output slew gives the register a hold time of -0.349 ns. The other bits carry one sg13g2_dlygate4sd3_1
   * - out_ready, func and shift
     - Input hold at slow
     - 0.387
     - Pad, three gates of the output stage's select logic, then u_event_pkt.second_valid, clocked at 2.591 ns

What would be tried next on each, if margin were needed:

- Functional setup. Split the squarer's final addition over two cycles.
  Samples complete at least six cycles apart, so a fourth squarer stage
  costs no throughput. This is an RTL change, made only with a reason from
  a report or a failing test, since the RTL is frozen.
- Shift setup. Build the reset net as a balanced tree of larger buffers
  before placement, instead of leaving it to design repair, which would
  take about 2 ns off the 6.43 ns.
- SRAM data hold at slow. A second delay cell on the A_DIN bits with the
  least margin, or a larger lead of the SRAM clock pins. A larger lead
  takes setup time from the SRAM's address and data inputs.
- Scan link hold at fast. Raise the hold margin of the post-route repair
  for scan links between gated and ungated branches, or order the chains so
  that a link does not cross between branches.
- Board input hold. A delay cell after each scan input gate and on in_data[2]
  in the routed ECO stage, each about 0.6 to 0.9 ns at slow, which input
  setup (11.7 ns of margin) absorbs.

6 Views and Read-back
=====================

``make views`` at commit bc24fe1 found every stage's inputs unchanged and
wrote the 18 views in 317 s. The GDS is the sealed, filled layout of S8.

.. code-block:: text

   msap_chip.gds 298569848 bytes
   40efe4ade1f7037bb91ccede03646b65a4912403a8cbace35ebd2c34d5b5db04  msap_chip.gds

Lines of the board pad report of the views, on their own SPEF, are given
below: the three smallest margins, the latest output and the verdicts. Apart
from the line that names the SPEF, the report is line for line the one that
``make signoff`` made on the sign-off run's SPEF, in both modes at both
corners.

.. code-block:: text

   board pads, mode func, corner slow (slow_1p08V_125C), final.odb
   port         check  clocks             figure   budget    slack  verdict
   in_data[2]   hold   CLK_BRD>CLK_BRD     1.835    2.000    0.165  PASS
   out_ready    setup  CLK_BRD>CLK_BRD    22.053   12.500    9.553  PASS
   out_ready    hold   CLK_BRD>CLK_BRD     1.613    2.000    0.387  PASS
   out_overrun  valid  CLK_BRD>CLK_BRD     8.860   12.000    3.140  PASS
   board pads func slow: PASS
   board pads, mode shift, corner slow (slow_1p08V_125C), final.odb
   in_data[0]   hold   CLK_BRD>CLK         1.906    2.000    0.094  PASS
   in_data[2]   hold   CLK_BRD>CLK_BRD     1.835    2.000    0.165  PASS
   out_ready    hold   CLK_BRD>CLK_BRD     1.613    2.000    0.387  PASS
   board pads shift slow: PASS
   board pads func fast: PASS
   board pads shift fast: PASS

The views were then read back once as an integrator would, with diagnostic
scripts outside the repository. What was read and what it gave is listed
below.

.. list-table:: Read-back of the views of S8
   :header-rows: 1

   * - Views
     - Read with
     - Result
   * - Netlist, SPEF of each corner, SDC of each mode
     - Standalone OpenSTA, the kit's Liberty of the corner, propagated clocks, derate 1.05 late and 0.95 early
     - Setup and hold WNS equal S8's to 1 ps in all six mode and corner pairs (func +0.656/+0.084 slow, +3.981/+0.071 typical, +4.489/+0.034 fast; shift +3.249, +5.912, +7.448 setup). 43 drivers have no parasitics: the 16 input ports, the 11 output pad pins that drive ports, and 16 unused SRAM outputs
   * - Liberty models, func and shift at slow and fast
     - Clock-to-output arcs at 10 pF, setup and hold arcs of the inputs, against the board pad report
     - Output arcs times 1.05 (latest) and 0.95 (earliest) are within 0.052 ns of the report. Input figures differ by up to 0.23 ns at slow and 0.09 ns at fast, because the model leaves out the derate, which the user applies. Every board pad has its arcs
   * - LEF
     - Parsed, against the pad list
     - 3,360 x 3,360 um. 31 pins, 27 signals on Metal5 and 4 supplies on TopMetal2 (10, 10, 8 and 8 ports), each at the centre of its pad's bond pad, on the pad list's side
   * - GDS
     - KLayout
     - One top cell, msap_chip, 3,360 x 3,360 um from the origin, 424 cells
   * - Pad list
     - Included in the Integration Notes, section 2
     - 63 pads, lead 25 unbonded

``make layout-picture`` on S8's final DEF gave runs/layout.png byte for
byte.

The typical corner's Liberty models, the SDC other than through OpenSTA and
the GDS's contents below the top cell were not read back. The clock pin
skew that the chip tolerates (Integration Notes, section 4) was read from
the same OpenSTA session, with the worst paths between the two clocks.

7 Not Run or Open
=================

- S8's drc left the kit's extra rules out, as the command does at a release
  of over 10,000 cells. They were run on the same layout in S7 and counted
  0 markers.
- The lock check was not applicable in S8, because the clean checkout had
  no locked folder beside it. ``signoff lock`` in the working checkout
  passed.
- The release commit adds the tracker run to the bench after S8. Its
  function checks, gatesim included, passed in run F7 on the same netlists
  (runs/function.rst). S8's own bench did not hold it.
- Mutants 16, 94, 100 and 105 survive, with the reasons in
  runs/function.rst. Mutant 18 was proved equivalent in S8 and F7 and left
  undecided in F5 and F6. Undecided, it would leave the own bench at 26 of
  30, exactly the release bar.
- The drc check's run time, most of it in Act.c on the rails' Activ, is not
  reduced. The rail cuts of runs/third_pass.rst are not in the flow.
- No ECO was added in this pass. The flow's own ECO stage on the routed
  database ran as for R7, and nothing missed, so section 5 lists what would
  be tried only if margin were needed.
