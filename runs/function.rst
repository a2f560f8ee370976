=====================================
Function Run F1
=====================================

1 Result
========

F1 ran ``signoff run signoff/msap_chip.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit aac3fd2, with the
eleven bench runs of design.json. The tool's lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 514 s
   figures: bench_sweep_cycles=8292

The bench's own build of the same RTL measured 22.5 s of simulation for all
eleven runs, within the 40 s that the mutants allow. Coverage reached 100% of
lines and 99.6% of branches. The missed branch is the test-mode arm of
reset_sync, which the functional bench holds low.

2 Surviving Mutants
===================

The mutant check passed with 26 of 30 drawn over all modules and 17 of 20 in
control logic. Eighteen mutants were set aside by the tool's rule (idle RAM
pins, unused reads, scan mode). The survivors are listed below. Each still
needs a better test, and none has been removed by a change to the design.

.. list-table:: Survivors of F1
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench misses it (reasoned from the RTL, not proved)
   * - 9
     - A clock gate's test enable stuck at 0
     - Seen only in scan mode, which the functional bench never enters
   * - 12
     - A delay-table read enable stuck at 1
     - An extra read of an idle table changes no output
   * - 16
     - One buffered energy register without a reset
     - The register is always written before it is read
   * - 18
     - valid_s5 of a lane stuck at 1
     - A lane's slots follow each other without a gap, so the extra sums are never reported
   * - 26
     - out_valid stuck at 1 in the output stage's fill count
     - Lowers the output rate only, which the specification did not bound
   * - 94
     - The sampled board toggle without a reset
     - The phase is found again within two CLK cycles of reset
   * - 100
     - One bit of the front end's rotation count inverted while it holds
     - The count is reloaded before its value is used
   * - 105
     - The final-sweep condition of the tracker's node register stuck at 0
     - The register is written again before its value is used

Mutant 26 is now caught. The specification bounds the output rate with
out_ready held high (ten bytes within 14 CLK_BRD cycles of the first), and
every bench run checks it. The good RTL takes 13 cycles. Mutant 9 can be
caught by the scan shift simulation of the final netlist. The others change no value at the pins in functional mode, so a test
for them needs the internal state that the bench cannot see.

3 Mutants Under Load
====================

A clean-checkout CI run of the same RTL, with the flow running beside the
signoff command, failed the bar with 25 of 30 caught. One more survivor
appeared, mutant 18 (``valid_s5`` of a lane stuck at 1), which F1 had not
listed. The cause was first taken to be a proof that ran out of time under load,
since the draw depends only on the RTL's text. A second clean-checkout run
with the function checks alone gave the same 25 of 30, so load was not the
cause. CI still runs the function checks alone, ahead of the flow.

4 Run F2
========

F2 repeated F1 with the output-rate check in the bench. Mutant 26 is caught,
and the bar passes with mutant 18 still surviving.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 511 s
   figures: bench_sweep_cycles=8292

5 Run F3
========

F3 is the function part of CI, `make test-function`, on a clean checkout of
commit f0d891c, while the chip's detailed route ran beside it on eight
threads. Coverage is 100% of lines
(733 of 733) and 99.6% of branches (265 of 266, the missed branch at
rtl/reset_sync.sv line 27). The mutant check caught 27 of 30 over all modules
and 17 of 20 in control logic. Mutant 18 was proved equivalent this time, and
survivors 9, 12, 16, 94, 100 and 105 of the table above remain.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 467 s
   figures: bench_sweep_cycles=8292

6 Run F4
========

F4 is `signoff run --only design,bench,coverage,mutants` with the extra
bench tb/msap_probe_tb.sv, on the RTL of commit df91783. The mutant check
runs every bench on a flat Yosys netlist whose internal nets are renamed, so
a probe that reaches down from the chip's instance cannot be built there.
The extra bench binds its probes into cells and modules instead. The clock
gate and SRAM probes exist in both the RTL and that netlist, and the
register probes only in the RTL.

The probes and the mutants that they catch are listed below.

.. list-table:: Probes of the extra bench
   :header-rows: 1

   * - Probe
     - Rule checked
     - Result
   * - Clock gate cells
     - In scan shift every one of the 66 gates passes every CLK cycle
     - Catches mutant 9 in the scan run
   * - SRAM macros
     - A read enable comes only with the memory enable, without the write enable, and inside a sweep
     - Catches mutant 12 in all four runs
   * - Front end registers
     - Energies and rotation count at their reset values after the 4-cycle reset pulse, from a random start, and the rotation count on its schedule
     - Catches mutants 16 and 100 on an RTL copy; has no probe in the mutant netlist
   * - Receiver registers
     - toggle_sampled and the board phase at their reset values after the pulse
     - Catches mutant 94 on an RTL copy; has no probe in the mutant netlist
   * - Tracker registers
     - Event node and peak equal the first largest stack of the sweep, held between sweeps
     - Does not catch mutant 105

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 87 s
   PASS  bench        15 of 15 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 412 s
         all:     29 of 30 caught (2 others proved equivalent)
         control: 17 of 20 caught (1 others proved equivalent)

Coverage rose to 100% of lines (733 of 733) and 100% of branches (266 of
266). The mutant figures rose from 27 to 29 of 30 over all modules and stayed
at 17 of 20 in control logic. Alone, the design's own bench still catches
27 of 30 and 17 of 20, which is what binds at a release, because extra
benches do not count there.

Four survivors remain. Mutants 16 and 94 (a lost reset) never reach a pin or
a cell pin, since every sample packet rewrites energy 16 before it is read and
the sampled toggle is refilled within one CLK edge while the clocks run. Mutant
100 changes only a bit that is read while the front end rotates, and the only
route to a pin is through scan shift, in which the function is not defined.
Mutant 105 matters only when the end of a sweep and a new stack arrive in
the same cycle. Stacks arrive at least four cycles apart, and a watch bound
into the main bench's eleven runs counted 1,364 sweep ends with none
coinciding, so no test at the pins reaches it. These four stay listed as
survivors without a test that the mutant check can run.
