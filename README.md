# Gunningite-MSAP

Gunningite-MSAP is a diffraction-stack microseismic event locator for downhole
geophone arrays, a full chip in IHP SG13G2 at 88 MHz. It forms P and S
characteristic functions of a 12-level, three-component array, stacks all 24
channels at every 0.25 ms step for each node of a 2,048-node source grid at
the node's own travel times, and reports the largest stack of a step as an
event. The chip is implemented flat as `msap_chip`: about 32,000 cells, six
stacking lanes, ten SRAMs and a ring of 63 pads.

![Placement of msap_chip, run P4](runs/placement.png)

## Status

The design is placed and not yet signed off. A first clock tree (run C1)
misses its insertion and spread limits, and global routing (run G1) does not
converge, because nets that cross the rows of ring banks have too little room.
No routed database, GDS or full sign-off run exists yet. The figures below
come from runs P4 and C1 of runs/runs.rst and from the function checks of
`signoff run --only lock,design,bench,coverage,mutants` (run F1).

| Target (implementation specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 5% OCV, 0.35 ns uncertainty, functional | 0 ns | +0.412 ns at placement, ideal clocks; +0.371 ns after the tree | P4, C1 |
| Setup at slow, scan shift | 0 ns | -0.685 ns, on the flow's rst_n bound | P4 |
| Hold at slow and fast, 50 ps uncertainty | 0 ns | +0.050 slow, +0.053 fast, placement parasitics after the tree | C1 |
| Board I/O budgets on CLK_BRD | Section Targets | Not run | |
| Insertion delay, clock pad to every flop and SRAM | 3.5 ns | 4.884 ns at slow, missed | C1 |
| Clock skew over both clocks | 0.7 ns | 2.840 ns at slow, missed | C1 |
| Starting utilization | 53% | 52.4% | P4 |
| Static IR drop per core rail | 3% | Not run | |
| Sweep within one step | 22,000 CLK cycles | 8,292 (last sample byte to first event byte) | F1, workload |
| Placed cells | about 32,000 | 33,032 before the tree | P4 |

Only `SIGNOFF PASS` from the full run counts as signed off. The chip is flat,
so sign-off's timing is flat timing.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the chip, one module per file |
| model/ | Reference model and the generator of the bench's cases |
| tb/, tests/ | Chip testbench, its cases, and the four-state reset check |
| constraints/ | SDC of the functional and the scan shift mode |
| flow/ | OpenROAD and Yosys stages, with Python on OpenDB |
| scripts/ | Floorplan check, CI runner, layout picture |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface, plan and design review |
| runs/ | Runs table, run records and the layout picture |

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the IHP SG13G2
kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | Result |
|---|---|
| `make test` | The CI checks: bench, coverage and mutants, the flow through placement, the floorplan check and its failing case, signoff's early run, the four-state reset check |
| `make place` | Synthesis, floorplan, scan replacement, power grid and placement in build/msap_chip |
| `make cts`, `make route`, `make finish` | Clock trees with post-tree repair, routing, fill, seal ring and GDS (route does not converge yet) |
| `make cases` | Regenerates tests/cases from the reference model |
| `make picture` | Redraws runs/placement.png from the placed database |

The test command is `make test`.
