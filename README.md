# Gunningite-MSAP

Gunningite-MSAP is a diffraction-stack microseismic event locator for downhole
geophone arrays, a full chip in IHP SG13G2 at 88 MHz. It forms P and S
characteristic functions of a 12-level, three-component array, stacks all 24
channels at every 0.25 ms step for each node of a 2,048-node source grid at
the node's own travel times, and reports the largest stack of a step as an
event. The chip is implemented flat as `msap_chip`: six stacking lanes, ten
SRAMs, a ring of 63 pads and about 37,000 standard cells once routed.

![Routed msap_chip, release 1.0, run S8](runs/layout.png)

ECO 1 on the same layout (run E5) is drawn in runs/layout_eco1.png, and
its new cells in runs/layout_eco1_cells.png (registers red, buffers blue,
gates orange).

## Releases

The table below gives each release, the run that signed it off and what
stays open.

| Release | Content | State | Runs | Commit |
|---|---|---|---|---|
| 1.0 | The routed, sealed and filled chip | Signed off: SIGNOFF PASS with the release bars, every own script PASS, in S8 and again in S11 | S8, S11 | 81b0445 (S8), a2174f7 (S11) |
| 1.1 | ECO 1, the 16-bit hold-off, as a scripted change on release 1.0's routed database | Signed off: SIGNOFF PASS with the release bars, every own script PASS | E5, S11, F8 | b622930 (E5), a2174f7 (S11) |

Release 1.0 stays buildable as it was: its sources and flow stages are
unchanged, `make release` still builds it, and a rebuild of its finish
stage gave S8's final database, DEF and netlist byte for byte. Its GDS is
now written without time stamps and with the fill in a fixed order, so
that a rebuild gives the same checksum: 298,569,848 bytes, SHA-256
8b157becb1f184a9991e34b64e1f1f70e15cca74a3c7ae212e02be41192d2f5b, the same
in two rebuilds of the working build and in the clean-checkout rebuild of
S11, and KLayout's LayoutDiff finds it identical to S8's GDS.
S8's recorded checksum (40efe4ad...) held S8's write time in its header.

Release 1.1 is ECO 1 (the specification of ECO 1, doc/eco1_spec.rst). The
patches in eco/ change the RTL, model and cases of a copy under build/,
and `make eco1` patches release 1.0's final database: 24 new registers
with their own clock leaf, reset and scan enable buffers, 156 gates removed
and 330 cells added (fillers and diodes apart), and no start cell moved
(runs/eco1.rst). The ECO has its own sign-off configuration,
signoff/msap_chip_eco1.toml, with the same locked limits, a frozen start
at release 1.0's final database and goals on the change.

Run S11 was one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit a2174f7, with build/ empty, followed by `make views`
and `make views-eco1`. It rebuilt release 1.0 from synthesis to GDS and ECO
1 on it, and signed off both with the release bars:

- Release 1.0: `SIGNOFF PASS msap_chip: 29 passed`, every own script PASS.
  Its final database and netlist equal S8's byte for byte, and its GDS has
  the checksum above.
- Release 1.1: `SIGNOFF PASS msap_chip_eco1: 30 passed`, drc and lvs
  included, and every own script PASS with the frozen exceptions and the
  floorplan check. Its final database, DEF and netlist equal E5's byte for
  byte, and its GDS is 298,667,930 bytes, SHA-256
  4152f252f4e404e624f66dbb7de1fd2b9f324b543cd0cf7feb63d73d85f730ca, as
  written by E5.
- `make signoff` took 3 h 10 min, with the two levels side by side once
  release 1.0's layout existed. The record is runs/eco1.rst, section 10.

### Release 1.0, run S8

Run S8 was one `make signoff SIGNOFF_FLAGS=--release` (8 threads) on a
clean checkout of commit 81b0445, with build/ empty. It rebuilt the chip from
synthesis to the sealed, filled GDS, ran `signoff run
signoff/msap_chip.toml --release` (`SIGNOFF PASS`), then every own script
of `make signoff` (all PASS). `make views` on the same build, at the
release commit, found every stage's inputs unchanged and wrote the hand-off
views. These are the two steps of `make release`. `make signoff` took
2 h 45 min in all. The record is runs/release.rst.

- The layout of S8 equals R7 byte for byte through the final database and
  netlist, and its sign-off figures equal S7's (runs/signoff.csv).
- drc counts 0 markers with the main deck and the density rules. At a
  release of over 10,000 cells the command leaves the kit's extra rules
  out. S7 ran them on the same layout, with 0 markers counted. The 987
  Pad.fR markers where the kit's bond pads meet their I/O cells are noted
  by the command and not counted.
- At the release only the design's own bench counts for the mutant check.
  Survivors and the reason for each are listed in runs/function.rst.
- The drc check with the extra rules takes two hours (S7), most of it in
  one rule (Act.c), because the rails' Activ remains one polygon along a row. Cutting it
  about every 100 um by removing facing filler pairs took Act.c from 229 to
  94 s on a 1.1 mm window without a new marker. That change is not in the
  flow, and no whole drc run has been made with it.
- The locked limits count port pins against routing.top_layer = Metal5,
  while a pad-ring chip's ports sit on TopMetal2 bond pads. The pins are
  drawn on Metal5 over the bond pads (Integration Notes, section 9).

The chip is flat, so sign-off's timing is flat timing: one netlist, one
extraction and one set of constraints per mode cover the pad ring, the core
and the SRAMs together. Earlier passes are recorded in runs/first_pass.rst
(P6 to S2), runs/second_pass.rst (R4 to S5) and runs/third_pass.rst (R7 to
S7). The command's recorded figures are in runs/signoff.csv.

The targets are listed below against release 1.0 (S8, repeated by S11)
and release 1.1 (E5, rebuilt and signed off by S11, with figures equal to
S10's).

| Target (implementation specification) | Limit | Release 1.0, S8 | Release 1.1, E5 and S11 |
|---|---|---|---|
| Setup at slow, 5% OCV, 0.35 ns uncertainty, functional | 0 ns | +0.656 ns, TNS 0 (typical +3.981, fast +4.489) | +0.655 ns, TNS 0 (typical +3.981, fast +4.489) |
| Setup, scan shift at 20 MHz | 0 ns | +3.249 ns at slow, TNS 0 | +3.248 ns at slow, TNS 0 |
| Hold at slow and fast, 50 ps uncertainty, both modes | 0 ns | +0.084 ns slow, +0.034 ns fast | +0.084 ns slow, +0.033 ns fast |
| Board inputs on CLK_BRD at the pin (10.5 ns, out_ready 12.5 ns, hold 2.0 ns) | Section Targets | Met; smallest hold margin 0.165 ns in func and 0.094 ns in shift, at slow | The same |
| Board outputs valid within 12 ns into 10 pF | 12.0 ns | 8.860 ns at slow (out_overrun), held 2.7 ns or more | The same |
| Insertion delay, clock pad to every flop and SRAM clock pin | 3.5 ns | 2.911 ns at slow, 1.833 ns typical, 1.250 ns fast | 2.989 ns at slow, 1.888 ns typical, 1.253 ns fast |
| Spread of arrivals over all sinks of both clocks | 0.7 ns | 0.601 ns slow, 0.377 ns typical, 0.278 ns fast | 0.679 ns slow, 0.431 ns typical, 0.281 ns fast |
| Starting utilization | 53% | 52.4% placed, 53.9% routed (cells and SRAMs over the core) | 54.0% routed |
| Die area, fixed at RTL freeze | 11,290,000 um2 | 11,289,600 um2 (3,360 x 3,360 um) | The same |
| Static IR drop per core rail, fed at the ten pad pairs | 3% | VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW | VDD 0.154%, VSS 0.130%, at 13.09 mW |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | Met, 0 places | Met, 0 places |
| DRC, kit deck with density rules (extra rules in S7) | 0 | 0 markers counted; 987 Pad.fR markers of the kit's bond pads are noted by the command and not counted | 0 markers counted (S11), the same 987 Pad.fR markers noted; extra rules run in S12, 0 markers counted |
| LVS, routing, antennas | 0 | Clean | Clean |
| Sweep within one step | 22,000 CLK cycles | 8,292 | 8,292 |
| Placed cells | about 32,000 | 33,063 placed, 37,646 at sign-off with trees, hold buffers and diodes | 37,832 at sign-off |

## Release 1.0

Release 1.0 is the chip as signed off by run S8. It holds the items below,
all written by `make release` from a clean checkout.

| Item | Where |
|---|---|
| Sealed, filled GDS, 298,569,848 bytes, SHA-256 8b157bec...192d2f5b as rebuilt without time stamps (S8 wrote 40efe4ad...d5b5db04 with its write time; LayoutDiff finds the two identical) | build/msap_chip/views/msap_chip.gds, with msap_chip_gds.txt |
| Pad list by side, order and lead | msap_chip_pads.txt in the views, and the Integration Notes, section 2 |
| Board pad report, func and shift at slow and fast | msap_chip_board_pads.txt in the views, excerpted in runs/release.rst |
| Abstract LEF, gate netlist, SPEF of three corners, SDC of two modes, Liberty of six mode and corner pairs | build/msap_chip/views |
| Integration notes | doc/integration.rst |

The runs behind it are S8 (build, sign-off with the release bars, own
scripts and views), F5 to F7 (the function checks with the tracker run of
the bench, gatesim included in F7, runs/function.rst) and the read-back of the views in OpenSTA
(runs/release.rst). What stays open:

- Mutants 16, 94, 100 and 105 survive, with no run at the pins that can
  tell them from the design. The design's own bench catches 27 of 30 and
  17 of 20 (S8). Mutant 18 was proved equivalent in S8 and left undecided
  in other runs, and undecided it leaves the own bench at 26 of 30, exactly
  the release bar.
- S8's drc left out the kit's extra rules, as the command does at a
  release of over 10,000 cells. S7 ran them on the same layout and counted
  0 markers.
- The drc check with the kit's extra rules takes two hours, most of it in
  Act.c on the rails' Activ.
- Simultaneous switching of the outputs, ESD, package parasitics and
  operation above 125 C were not analysed (Integration Notes, section 8).
- Release 1.1: its clock spread at slow is 0.679 ns of 0.7, because its
  third clock leaf hangs on a delay cell's output. On the patched RTL the
  own bench catches 26 of 30 mutants over all modules, exactly the release
  bar, with the same survivors as release 1.0 and mutant 18 undecided. (runs/eco1.rst,
  section 12).

## Release 1.1

Release 1.1 is ECO 1 as signed off by run S11. It holds the items below,
written by `make signoff` with the release bars and `make views-eco1` on a
clean checkout, in the same set as release 1.0.

| Item | Where |
|---|---|
| Sealed, filled GDS, 298,667,930 bytes, SHA-256 4152f252...5f730ca | build/msap_chip_eco1/views/msap_chip.gds, with msap_chip_gds.txt |
| Pad list by side, order and lead, the same as release 1.0's | msap_chip_pads.txt in the views |
| Board pad report, func and shift at slow and fast, within 6 ps of release 1.0's | msap_chip_board_pads.txt in the views, excerpted in runs/eco1.rst, section 11 |
| Abstract LEF, gate netlist, SPEF of three corners, SDC of two modes, Liberty of six mode and corner pairs | build/msap_chip_eco1/views |
| Register map, chain lengths and other changes for the integrator | Integration Notes, section 10 |

## RTL freeze

The RTL is frozen at commit aac3fd2 (rtl/ and design.json unchanged since).
Later RTL changes need a reason from a report, a review or a failing test.

| Figure | Value | Run |
|---|---|---|
| Synthesized cells | 26,283 | synthesis of P6 |
| Synthesized cell area | 0.562 mm2, 71% of it sequential | synthesis of P6 |
| Placed cells, scan stitched | 33,063, 0.733 mm2 | P6 |
| Routed standard cells | 37,411, 0.838 mm2 (235 antenna diodes apart) | R7 |
| Die | 3,360 x 3,360 um | |
| Core | 2,600 x 2,600 um, from (380.16, 381.78) um | |
| Utilization, cells and SRAMs over the core | 52.4% placed, 53.9% routed | P6, R7 |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the chip, one module per file |
| eco/ | Patches of ECO 1 on the RTL, model, generated cases and bench paths, applied to a copy under build/ |
| model/ | Reference model and the generator of the bench's cases |
| tb/, tests/ | Chip testbench, its cases, the four-state reset check and the scan shift bench |
| constraints/ | SDC of the functional and the scan shift mode |
| flow/ | OpenROAD and Yosys stages, with Python on OpenDB and KLayout |
| scripts/ | Own checks (floorplan, clock insertion, board pads, TopMetal2 spacing, scan shift, utilization), CI runner, layout picture |
| signoff/ | Sign-off configuration, the specification's locked limits and the open items |
| doc/ | Specification, interface, plan, design review and integration notes |
| runs/ | Runs table, run records, sign-off figures and the layout picture |

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD, Yosys with read_slang, KLayout with its
Python module, Verilator, Icarus Verilog and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | Result |
|---|---|
| `make test` | The CI checks: bench, coverage and mutants of release 1.0 and of ECO 1's patched RTL, the check of ECO 1's cases, the long hold-off case and its failing case, the flow through placement, the floorplan check and its failing case, signoff's early run, the four-state reset check |
| `make place` | Synthesis, floorplan, scan replacement, power grid with the pad straps, placement and scan stitching |
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees with post-tree repair, routing with antenna repair, slew and hold ECO on the routed layout, filler cells, seal ring, density fill and GDS |
| `make views` | Hand-off views of the finished chip in build/msap_chip/views: GDS with its size and checksum, abstract LEF, gate netlist, SPEF at each corner, the SDC of each mode, a Liberty timing model of each mode at each corner, the pad list and the board pad report |
| `make signoff` | Everything above and ECO 1, then for each release `signoff run` and the own scripts: power sources, board pads, utilization, clock insertion and spread, TopMetal2 spacing, scan shift, four-state reset, and for ECO 1 the frozen exceptions and the floorplan and scan check |
| `make release` | `make signoff` with the release bars (nothing open, only the design's own bench for mutants), then `make views` |
| `make clock-report-fault`, `board-pads-fault`, `tm2-spacing-fault`, `scan-shift-fault`, `power-sources-fault`, `utilization-fault` | Each own script on a bad input, which must fail |
| `make cases` | Regenerates tests/cases from the reference model |
| `make layout-picture` | Redraws runs/layout.png from the final DEF |
| `make eco1-src`, `eco1-cases`, `eco1-synth` | The patched copy of ECO 1 in build/msap_chip_eco1/src, the check that its cases are the patched generator's, and its synthesis with release 1.0's script |
| `make eco1-dry-run` | The register comparison, netlist patch and legalization of ECO 1 without routing, with the counts that set its goals |
| `make eco1` | ECO 1 on release 1.0's final database, to the sealed, filled GDS in build/msap_chip_eco1, with the lists of added, removed and moved cells |
| `make test-eco1-function` | Bench, coverage and mutants of the patched RTL, as CI runs them |
| `make eco1-frozen`, `eco1-frozen-write`, `eco1-picture` | Checks or writes the frozen exceptions of the ECO's configuration, and draws its pictures |
| `make signoff-release`, `signoff-eco1`, `release-eco1`, `views-eco1` | Sign-off of one release; `make signoff` runs both, side by side once release 1.0's layout exists. `release-eco1` is release 1.1's release run followed by `views-eco1`, which writes its views in build/msap_chip_eco1/views |
| `make test-eco1-long`, `test-eco1-long-fault` | The long hold-off case (HOLDOFF 65,535) on the patched RTL, and the same bench on release 1.0's RTL, which must fail |

The test command is `make test`.

Only `SIGNOFF PASS` from the full run counts as signed off. The density fill
is the project's own (flow/fill_gds.py), because the kit's filler script
leaves Activ and Metal1 under their density minimums when its Activ step is
left out, and that step runs for hours on this die. The sign-off command's
DRC deck judges the filled GDS.
