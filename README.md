# Gunningite-MSAP

Gunningite-MSAP is a diffraction-stack microseismic event locator for downhole
geophone arrays, a full chip in IHP SG13G2 at 88 MHz. It forms P and S
characteristic functions of a 12-level, three-component array, stacks all 24
channels at every 0.25 ms step for each node of a 2,048-node source grid at
the node's own travel times, and reports the largest stack of a step as an
event. The chip is implemented flat as `msap_chip`: six stacking lanes, ten
SRAMs, a ring of 63 pads and about 37,000 standard cells once routed.

![Routed msap_chip, run R7](runs/layout.png)

## Status

The chip is routed, sealed and filled, and signed off flat: run S7 of
`signoff run signoff/msap_chip.toml`, in both modes at every corner on the
layout R7, gave `SIGNOFF PASS` with 29 checks passed, and every own script
of `make signoff` passed after it.

- R7 is R6 with the kit's widest filler cells placed first. Rows of narrow
  fillers had merged the rails' Activ into combs of thousands of edges, and
  two parts of the kit's extra DRC rules had not ended after 4 h 40 min on
  R5 (run S4). On R7 they took 39 and 95 minutes, and the whole drc check
  2 h 0 min (runs/third_pass.rst).
- drc counts 0 markers. The 987 Pad.fR markers where the kit's bond pads
  meet their I/O cells are noted by the command and not counted.
- `make signoff` has not been run as one command from a clean checkout.
  A clean checkout built with `make finish` gives R7, which S7 judged, byte
  for byte through the final database and netlist, and a GDS that KLayout
  finds identical.
- The mutant check catches 29 of 30 and 17 of 20 with the extra bench
  tb/msap_probe_tb.sv. Survivors 16, 94, 100 and 105 have no test that the
  check can run, for the reasons in runs/function.rst.
- The whole drc check still takes two hours, most of it in one rule (Act.c),
  because the rails' Activ remains one polygon along a row. Cutting it
  about every 100 um by removing facing filler pairs took Act.c from 229 to
  94 s on a 1.1 mm window without a new marker. That change is not in the
  flow yet.

The chip is flat, so sign-off's timing is flat timing: one netlist, one
extraction and one set of constraints per mode cover the pad ring, the core
and the SRAMs together.

The figures below name the run behind each. The first pass (P6 to S2) is
recorded in runs/first_pass.rst, the second (R4 to S5) in
runs/second_pass.rst and the third (R7 to S7) in runs/third_pass.rst. The
command's figures of S7 are in runs/signoff.csv, which `signoff run
--record` writes.

| Target (implementation specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 5% OCV, 0.35 ns uncertainty, functional | 0 ns | +0.656 ns, TNS 0 (typical +3.981, fast +4.489) | S7 |
| Setup, scan shift at 20 MHz | 0 ns | +3.249 ns at slow, TNS 0 | S7 |
| Hold at slow and fast, 50 ps uncertainty, both modes | 0 ns | +0.084 ns slow, +0.034 ns fast | S7 |
| Board inputs on CLK_BRD at the pin (10.5 ns, out_ready 12.5 ns, hold 2.0 ns) | Section Targets | Met; smallest hold margin 0.165 ns in func and 0.094 ns in shift, at slow | R7, board pad report on S7's SPEF |
| Board outputs valid within 12 ns into 10 pF | 12.0 ns | 8.860 ns at slow (out_overrun), held 2.7 ns or more | R7, board pad report on S7's SPEF |
| Insertion delay, clock pad to every flop and SRAM clock pin | 3.5 ns | 2.911 ns at slow, 1.833 ns typical, 1.250 ns fast | R7, clock report on S7's SPEF |
| Spread of arrivals over all sinks of both clocks | 0.7 ns | 0.601 ns slow, 0.377 ns typical, 0.278 ns fast | R7, clock report on S7's SPEF |
| Starting utilization | 53% | 52.4% placed, 53.9% routed (cells and SRAMs over the core) | P6, R7 |
| Static IR drop per core rail, fed at the ten pad pairs | 3% | VDD 0.154% (1.85 mV), VSS 0.130% (1.56 mV), at 13.03 mW | S7 |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | Met, 0 places | R7, TopMetal2 check |
| DRC, kit deck with density and extra rules | 0 | 0 markers counted, with the density and extra rules; 987 Pad.fR markers of the kit's bond pads are noted by the command and not counted | S7 |
| LVS, routing, antennas | 0 | Clean | S7 |
| Sweep within one step | 22,000 CLK cycles | 8,292 | S7, bench workload |
| Placed cells | about 32,000 | 33,063 placed, 37,646 at sign-off with trees, hold buffers and diodes | P6, S7 |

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
| doc/ | Specification, interface, plan and design review |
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
| `make views` | Hand-off views of the finished chip in build/msap_chip/views: GDS, abstract LEF, gate netlist, SPEF at each corner, the SDC of each mode and a Liberty timing model of each mode at each corner |
| `make signoff` | Everything above, then `signoff run` and the own scripts: power sources, board pads, utilization, clock insertion and spread, TopMetal2 spacing, scan shift, four-state reset |
| `make clock-report-fault`, `board-pads-fault`, `tm2-spacing-fault`, `scan-shift-fault`, `power-sources-fault`, `utilization-fault` | Each own script on a bad input, which must fail |
| `make cases` | Regenerates tests/cases from the reference model |
| `make layout-picture` | Redraws runs/layout.png from the final DEF |

The test command is `make test`.

Only `SIGNOFF PASS` from the full run counts as signed off. The density fill
is the project's own (flow/fill_gds.py), because the kit's filler script
leaves Activ and Metal1 under their density minimums when its Activ step is
left out, and that step runs for hours on this die. The sign-off command's
DRC deck judges the filled GDS.
