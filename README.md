# Gunningite-MSAP

Gunningite-MSAP is a diffraction-stack microseismic event locator for downhole
geophone arrays, a full chip in IHP SG13G2 at 88 MHz. It forms P and S
characteristic functions of a 12-level, three-component array, stacks all 24
channels at every 0.25 ms step for each node of a 2,048-node source grid at
the node's own travel times, and reports the largest stack of a step as an
event. The chip is implemented flat as `msap_chip`: six stacking lanes, ten
SRAMs, a ring of 63 pads and about 37,000 standard cells once routed.

![Routed msap_chip, run S8](runs/layout.png)

## Status

Release 1.0. The chip is routed, sealed and filled, and signed off flat.
Run S8 was one `make signoff SIGNOFF_FLAGS=--release` (8 threads) on a
clean checkout of commit 81b0445, with build/ empty. It rebuilt the chip from
synthesis to the sealed, filled GDS, ran `signoff run
signoff/msap_chip.toml --release` (`SIGNOFF PASS`), then every own script
of `make signoff` (all PASS). `make views` on the same build, at the
release commit, found every stage's inputs unchanged and wrote the hand-off
views. These are the two steps of `make release`. `make signoff` took
2 h 45 min in all. The record is runs/release.rst, and every figure below
is S8's.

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

| Target (implementation specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 5% OCV, 0.35 ns uncertainty, functional | 0 ns | +0.656 ns, TNS 0 (typical +3.981, fast +4.489) | S8 |
| Setup, scan shift at 20 MHz | 0 ns | +3.249 ns at slow, TNS 0 | S8 |
| Hold at slow and fast, 50 ps uncertainty, both modes | 0 ns | +0.084 ns slow, +0.034 ns fast | S8 |
| Board inputs on CLK_BRD at the pin (10.5 ns, out_ready 12.5 ns, hold 2.0 ns) | Section Targets | Met; smallest hold margin 0.165 ns in func and 0.094 ns in shift, at slow | S8, board pad report of the views |
| Board outputs valid within 12 ns into 10 pF | 12.0 ns | 8.860 ns at slow (out_overrun), held 2.7 ns or more | S8, board pad report of the views |
| Insertion delay, clock pad to every flop and SRAM clock pin | 3.5 ns | 2.911 ns at slow, 1.833 ns typical, 1.250 ns fast | S8, clock report |
| Spread of arrivals over all sinks of both clocks | 0.7 ns | 0.601 ns slow, 0.377 ns typical, 0.278 ns fast | S8, clock report |
| Starting utilization | 53% | 52.4% placed, 53.9% routed (cells and SRAMs over the core) | P6, S8 |
| Die area, fixed at RTL freeze | 11,290,000 um2 | 11,289,600 um2 (3,360 x 3,360 um) | S8 |
| Static IR drop per core rail, fed at the ten pad pairs | 3% | VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW | S8 |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | Met, 0 places | S8, TopMetal2 check |
| DRC, kit deck with density rules (extra rules in S7) | 0 | 0 markers counted; 987 Pad.fR markers of the kit's bond pads are noted by the command and not counted | S8, S7 |
| LVS, routing, antennas | 0 | Clean | S8 |
| Sweep within one step | 22,000 CLK cycles | 8,292 | S8, bench workload |
| Placed cells | about 32,000 | 33,063 placed, 37,646 at sign-off with trees, hold buffers and diodes | P6, S8 |

## Release 1.0

Release 1.0 is the chip as signed off by run S8. It holds the items below,
all written by `make release` from a clean checkout.

| Item | Where |
|---|---|
| Sealed, filled GDS, 298,569,848 bytes, SHA-256 40efe4ad...d5b5db04 | build/msap_chip/views/msap_chip.gds, with msap_chip_gds.txt |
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
| `make test` | The CI checks: bench, coverage and mutants, the flow through placement, the floorplan check and its failing case, signoff's early run, the four-state reset check |
| `make place` | Synthesis, floorplan, scan replacement, power grid with the pad straps, placement and scan stitching |
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees with post-tree repair, routing with antenna repair, slew and hold ECO on the routed layout, filler cells, seal ring, density fill and GDS |
| `make views` | Hand-off views of the finished chip in build/msap_chip/views: GDS with its size and checksum, abstract LEF, gate netlist, SPEF at each corner, the SDC of each mode, a Liberty timing model of each mode at each corner, the pad list and the board pad report |
| `make signoff` | Everything above, then `signoff run` and the own scripts: power sources, board pads, utilization, clock insertion and spread, TopMetal2 spacing, scan shift, four-state reset |
| `make release` | `make signoff` with the release bars (nothing open, only the design's own bench for mutants), then `make views` |
| `make clock-report-fault`, `board-pads-fault`, `tm2-spacing-fault`, `scan-shift-fault`, `power-sources-fault`, `utilization-fault` | Each own script on a bad input, which must fail |
| `make cases` | Regenerates tests/cases from the reference model |
| `make layout-picture` | Redraws runs/layout.png from the final DEF |

The test command is `make test`.

Only `SIGNOFF PASS` from the full run counts as signed off. The density fill
is the project's own (flow/fill_gds.py), because the kit's filler script
leaves Activ and Metal1 under their density minimums when its Activ step is
left out, and that step runs for hours on this die. The sign-off command's
DRC deck judges the filled GDS.
