# Gunningite-MSAP

Gunningite-MSAP is a diffraction-stack microseismic event locator for downhole
geophone arrays, a full chip in IHP SG13G2 at 88 MHz. It forms P and S
characteristic functions of a 12-level, three-component array, stacks all 24
channels at every 0.25 ms step for each node of a 2,048-node source grid at
the node's own travel times, and reports the largest stack of a step as an
event. The chip is implemented flat as `msap_chip`: six stacking lanes, ten
SRAMs, a ring of 63 pads and about 37,000 standard cells once routed.

![Routed msap_chip, release 1.2, run S16, with the spare groups in blue](runs/layout_spares.png)

The release 1.0 layout of run S8 is drawn in runs/layout.png.

## Releases

The table below gives each release, the runs behind it and their commits. The record of every release, with its hand-off items and
checksums, is runs/releases.rst.

| Release | Content | State | Runs | Commit |
|---|---|---|---|---|
| 1.0 | The routed, sealed and filled chip | Signed off: SIGNOFF PASS with the release bars, every own script PASS, in S8 and again in S11, S16, S18 and S19 | S8, S11, S16, S18, S19 | 81b0445 (S8), a2174f7 (S11), 4903fa0 (S16), 2d4faa8 (S18, S19) |
| 1.1 | ECO 1, the 16-bit hold-off, as a scripted change on release 1.0's routed database | Signed off: SIGNOFF PASS with the release bars, every own script PASS, in S11 and again in S16 and S19 | E5, S11, F8, S16, S19 | b622930 (E5), a2174f7 (S11), 4903fa0 (S16), 2d4faa8 (S19) |
| 1.2 | Release 1.1 with 63 spare groups (1,575 cells) in the base layers, for later fixes in Metal1 to Metal5 alone | Built from a clean checkout in S16. SIGNOFF PASS with the release bars and every own script PASS in S18, but no single `make signoff` has yet passed all three levels | S16, S18 (A5, S14, S15 before) | 4903fa0 (S16), 2d4faa8 (S18) |

## Targets

The targets are listed below against release 1.0 (S8, repeated by S11),
release 1.1 (E5, rebuilt and signed off by S11, with figures equal to
S10's) and release 1.2 (built by S16 from a clean checkout and signed off by
S18, whose figures equal S16's).

| Target (implementation specification) | Limit | 1.0, S8 and S11 | 1.1, E5 and S11 | 1.2, S16 and S18 |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.35 ns uncertainty, functional | 0 ns | +0.656 ns, TNS 0 (typical +3.981, fast +4.489) | +0.655 ns, TNS 0 (typical +3.981, fast +4.489) | +0.655 ns, TNS 0 (typical +3.981, fast +4.489) |
| Setup, scan shift at 20 MHz | 0 ns | +3.249 ns at slow, TNS 0 | +3.248 ns at slow, TNS 0 | +3.248 ns at slow, TNS 0 |
| Hold at slow and fast, 50 ps uncertainty, both modes | 0 ns | +0.084 ns slow, +0.034 ns fast | +0.084 ns slow, +0.033 ns fast | +0.085 ns slow, +0.032 ns fast |
| Board inputs on CLK_BRD at the pin (10.5 ns, out_ready 12.5 ns, hold 2.0 ns) | Section Targets | Met, smallest hold margin 0.165 ns in func and 0.094 ns in shift, at slow | The same | The same, within 10 ps |
| Board outputs valid within 12 ns into 10 pF | 12.0 ns | 8.860 ns at slow (out_overrun), held 2.7 ns or more | The same | The same |
| Insertion delay, clock pad to every flop and SRAM clock pin | 3.5 ns | 2.911 ns at slow, 1.833 ns typical, 1.250 ns fast | 2.989 ns at slow, 1.888 ns typical, 1.253 ns fast | The same |
| Spread of arrivals over all sinks of both clocks | 0.7 ns | 0.601 ns slow, 0.377 ns typical, 0.278 ns fast | 0.679 ns slow, 0.431 ns typical, 0.281 ns fast | The same |
| Starting utilization | 53% | 52.4% placed, 53.9% routed (cells and SRAMs over the core) | 54.0% routed | 54.3% routed |
| Die area, fixed at RTL freeze | 11,290,000 um2 | 11,289,600 um2 (3,360 x 3,360 um) | The same | The same |
| Static IR drop per core rail, fed at the ten pad pairs | 3% | VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW | VDD 0.154%, VSS 0.130%, at 13.09 mW | VDD 0.154%, VSS 0.130%, at 13.09 mW |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | Met, 0 places | Met, 0 places | Met, 0 places |
| DRC, kit deck with density rules | 0 | 0 markers counted, 987 Pad.fR markers of the kit's bond pads noted and not counted. Extra rules in S7, 0 counted | 0 counted (S11), the same 987 Pad.fR markers noted. Extra rules in S12, 0 counted | 0 counted (S18), the same 987 Pad.fR markers noted. Extra rules not run |
| LVS, routing, antennas | 0 | Clean | Clean | Clean |
| Sweep within one step | 22,000 CLK cycles | 8,292 | 8,292 | 8,292 |
| Placed cells | about 32,000 | 33,063 placed, 37,646 at sign-off with trees, hold buffers and diodes | 37,832 at sign-off | 39,407 at sign-off, 1,575 of them spare cells |

## Open

The items below stay open. Each is described in full in runs/releases.rst,
section 10.

- No single `make signoff` has passed all three levels. Each level passed on S16's layouts in one of S16, S18 and S19, and S18 and S19 each lost one level to the out-of-memory killer with the three levels side by side. `make signoff` now runs no more than two at once (signoff/pending).
- Release 1.2 as S16 built it from a clean checkout differs from the earlier run A5 in the sites of a few spare cells (2,208 fillers removed against 2,206), with the same groups and distance figures. The stage repeats exactly from S16's database, and the cause of the difference to A5 was not found.
- The kit's extra DRC rules were not run on release 1.2. Run S17 was stopped after 43 minutes, before a result, because memory ran short beside the sign-off runs.
- Release 1.2 needed 63 spare groups for its distance targets, against the plan's estimate of about 45 (runs/spares.rst, section 3).
- Mutants 16, 94, 100 and 105 survive, and with mutant 18 undecided the own bench sits exactly at the release bar of 26 of 30.
- Release 1.1's own bench also catches 26 of 30 mutants over all modules, exactly the release bar.
- Release 1.1's clock spread at slow is 0.679 ns of 0.7, because its third clock leaf hangs on a delay cell's output.
- S8's drc left out the kit's extra rules, which S7 ran on the same layout with 0 markers counted.
- The drc check with the kit's extra rules takes two hours, most of it in Act.c on the rails' Activ.
- Simultaneous switching of the outputs, ESD, package parasitics and operation above 125 C were not analysed (Integration Notes, section 8).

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
| runs/ | Runs table, run and release records, sign-off figures and the layout picture |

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
| `make signoff` | Everything above, ECO 1 and the spare stage, then the sign-off of all three releases: for each, `signoff run` and the own scripts (power sources, board pads, utilization, clock insertion and spread, TopMetal2 spacing, scan shift, four-state reset), for ECO 1 the frozen exceptions and the floorplan and scan check, and for release 1.2 the wiring comparison, the floorplan and scan check and the spare placement check, each with its failing case |
| `make release` | Release 1.0's sign-off with the release bars (nothing open, only the design's own bench for mutants), then `make views` |
| `make clock-report-fault`, `board-pads-fault`, `tm2-spacing-fault`, `scan-shift-fault`, `power-sources-fault`, `utilization-fault` | Each own script on a bad input, which must fail |
| `make cases` | Regenerates tests/cases from the reference model |
| `make layout-picture` | Redraws runs/layout.png from the final DEF |
| `make eco1-src`, `eco1-cases`, `eco1-synth` | The patched copy of ECO 1 in build/msap_chip_eco1/src, the check that its cases are the patched generator's, and its synthesis with release 1.0's script |
| `make eco1-dry-run` | The register comparison, netlist patch and legalization of ECO 1 without routing, with the counts that set its goals |
| `make eco1` | ECO 1 on release 1.0's final database, to the sealed, filled GDS in build/msap_chip_eco1, with the lists of added, removed and moved cells |
| `make test-eco1-function` | Bench, coverage and mutants of the patched RTL, as CI runs them |
| `make eco1-frozen`, `eco1-frozen-write`, `eco1-picture` | Checks or writes the frozen exceptions of the ECO's configuration, and draws its pictures |
| `make signoff-release`, `signoff-eco1`, `signoff-spares` | Sign-off of release 1.0, 1.1 or 1.2 alone. `make signoff` runs release 1.0's beside the ECO and spare stages, then the other two side by side, so that no more than two run at once |
| `make release-eco1`, `views-eco1` | Release 1.1's release run followed by `views-eco1`, which writes its views in build/msap_chip_eco1/views |
| `make test-eco1-long`, `test-eco1-long-fault` | The long hold-off case (HOLDOFF 65,535) on the patched RTL, and the same bench on release 1.0's RTL, which must fail |
| `make spares-dry-run` | The spare stage's dry run, with the counts that set release 1.2's goals (cells added, nets rerouted) |
| `make spares` | The spare stage on release 1.1's final database, to the sealed, filled GDS of release 1.2 in build/msap_chip_spares. It fails if the wiring of any start net changes |
| `make spares-check`, `spares-check-fault` | The spare placement check on release 1.2 (runs/spares.rst, section 3), and the same check with the busiest group removed, which must fail |
| `make spares-compare`, `spares-compare-fault`, `spares-picture` | The start nets' wiring of release 1.2 against release 1.1, the same comparison of release 1.0 against 1.1, which must fail, and the picture with the spare groups marked |
| `make spares-floorplan`, `spares-floorplan-fault` | The floorplan and scan check on release 1.2, with spare flops off the chains and their pins on tie nets, and the same check with one spare pin left open, which must fail |
| `make release-spares`, `views-spares` | Release 1.2's release run followed by `views-spares`, which writes its views in build/msap_chip_spares/views, the spare list msap_chip_spares.txt among them |

The test command is `make test`.

Only `SIGNOFF PASS` from the full run counts as signed off. The density fill
is the project's own (flow/fill_gds.py), because the kit's filler script
leaves Activ and Metal1 under their density minimums when its Activ step is
left out, and that step runs for hours on this die. The sign-off command's
DRC deck judges the filled GDS.
