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

.. list-table:: Survivors of F1 and their status at F6
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench misses it (reasoned from the RTL, not proved)
     - Status at F6
   * - 9
     - A clock gate's test enable stuck at 0
     - Seen only in scan mode, which the functional bench never enters
     - Caught by the extra bench's scan run, missed by the own bench
   * - 12
     - A delay-table read enable stuck at 1
     - An extra read of an idle table changes no output
     - Caught by the extra bench, missed by the own bench
   * - 16
     - One buffered energy register without a reset
     - Every accepted sample packet rewrites the register before it is read
     - Survives, no run at the pins can catch it (section 9)
   * - 18
     - valid_s5 of a lane stuck at 1
     - A lane's slots follow each other without a gap, so the extra sums are never reported
     - Survives when its proof does not finish (F5, F6), proved equivalent in F3 and F4
   * - 26
     - out_valid stuck at 1 in the output stage's fill count
     - Lowers the output rate only, which the specification did not bound
     - Caught since F2
   * - 94
     - The sampled board toggle without a reset
     - It copies the held board toggle at every CLK edge of a reset
     - Survives, no run at the pins can catch it (section 9)
   * - 100
     - One bit of the front end's rotation count inverted while it holds
     - The count restarts at 0 before its value is used
     - Survives, no run at the pins can catch it (section 9)
   * - 105
     - The final-sweep condition of the tracker's node register stuck at 0
     - No stack reaches the tracker in the cycle that ends a sweep
     - Survives, no run at the pins can catch it (section 9), not even the tracker run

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

7 Run F5
========

F5 is ``signoff run signoff/msap_chip.toml --only
design,bench,coverage,mutants -j 3`` on commit 81b0445, with the eleven runs
of the own bench and the four of the extra bench. It repeats F4 on the
current RTL to name each survivor exactly.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 628 s
         all:     28 of 30 caught (1 others proved equivalent)
         control: 17 of 20 caught (1 others proved equivalent)
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

The four survivors in question are listed below as the mutant check states
them.

.. list-table:: Survivors of F5 in the RTL
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 16
     - rtl/cf_frontend.sv, line 312
     - ``u_core.u_cf_frontend.g_energy[16].energy`` loses its reset to 0
   * - 94
     - rtl/pkt_rx.sv, line 58
     - ``u_core.u_pkt_rx.toggle_sampled`` loses its reset to 0
   * - 100
     - rtl/cf_frontend.sv, line 407
     - Bit 0 of ``rotation_count`` inverted at the hold input of the
       ``else if (rotating)`` multiplexer, so the bit toggles in every cycle
       in which the count neither restarts nor advances
   * - 105
     - rtl/max_tracker.sv, line 104
     - ``sweep_final`` stuck at 0 as the condition of ``else if
       (sweep_final)``, in the logic of ``event_node`` only

Coverage is 100% of lines (733 of 733) and of branches (266 of 266) with
both benches, and 99.6% of branches with the own bench alone. The own bench
alone catches 26 of 30 over all modules and 17 of 20 in control logic.
Mutants 9 and 12 are caught only by the extra bench's scan run. Mutant 18
was not proved equivalent this time, so it is a survivor as in F1 and F2,
and the own bench stands exactly at the release bar of 26 of 30.

8 Run F6
========

F6 adds the run tracker to the own bench, which now has the twelve runs that
the tool allows at most. Its stimulus and expected packets are generated by
model/gen_cases.py from the reference model, like those of every other run.
THRESHOLD is 0, so every step declares an event, and the bench compares every
byte of the 25 event packets with the model's. Each step's number, peak node
and peak stack is thus checked. A node that takes part holds a record that
reads the current step on a chosen set of channels and, on the others, a ring
entry that no step of the run has written. Its stack is then the weighted CF
sum over its set, and the generator chooses the sets that put each step's
peak on the intended node.

The steps are listed below.

.. list-table:: Steps of the tracker run
   :header-rows: 1

   * - Steps
     - Node count N
     - Peak node
   * - 0 to 2
     - 2,048
     - 0, then 2,047, then 1,000
   * - 3 and 4
     - 1
     - 0, the second time with a stack of 0
   * - 5 and 6
     - 2
     - 1, then 0 tied with 1
   * - 7 to 9
     - 5
     - 4, then 2 tied with 4, then 0 with every stack in range 0
   * - 10
     - 7
     - 6
   * - 11 and 12
     - 1,000
     - 999, then 500 tied with 999
   * - 13
     - 1,337
     - 0 tied with 1,336
   * - 14 to 16
     - 2,048
     - 2,047, then 1,024 tied with 2,047, then 0 tied with 2,047
   * - 17 to 24
     - 2,048 and 1, 1 and 2,048, 5 and 2, 2,048 and 1,000
     - Pairs sent back to back with N written between them, peaks 1,500
       and 0, 0 and 2,047, 3 and 1, 2,047 and 999

Whenever N is below 2,048, a node at or past N holds a larger stack than the
peak, so a tracker that ignores N reports the wrong node. Steps 4 and 9
follow a step with a larger peak and have only stacks of 0 in range, so the
first node must be taken whatever the previous sweep left. On RTL copies in
build/ the run fails when a tie goes to the higher node (``>=`` for ``>``)
and when the previous sweep's peak is kept (the first-node term removed).
The stack, workload and arith runs fail on both copies too.

F6 ran the same command on commit 472bc51.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 577 s
         all:     28 of 30 caught (1 others proved equivalent)
         control: 17 of 20 caught (1 others proved equivalent)
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

Every mutant has the verdict that it had in F5, so the tracker run catches
no survivor. The figures of the two runs are compared below.

.. list-table:: Figures of F5 and F6
   :header-rows: 1

   * - Figure
     - F5
     - F6
   * - Runs of the own bench
     - 11
     - 12
   * - Own bench simulation, bench check (s)
     - 21.9
     - 26.3
   * - Own bench on the mutant netlist, first pass (s)
     - 25.5
     - 30.2
   * - Lines and branches, both benches
     - 100%, 100%
     - 100%, 100%
   * - Mutants over all modules, both benches
     - 28 of 30
     - 28 of 30
   * - Mutants over all modules, own bench alone
     - 26 of 30
     - 26 of 30
   * - Mutants in control logic, both benches
     - 17 of 20
     - 17 of 20
   * - Mutants in control logic, own bench alone
     - 17 of 20
     - 17 of 20

The tracker run takes 2.0 s. The eleven older runs took 24.3 s in F6
against 21.9 s in F5, because the sign-off run beside them loaded the
machine more. Run one after another from the F6 build, the twelve runs took
25.7 s. Every figure is below the 40 s limit.

9 Survivors That No Run at the Pins Can Catch
=============================================

The reasons below are reasoned from the RTL and the specification, and are
not proved. None of their proofs finished within the tool's limits. They hold
with test_mode and scan_en low, as the specification requires in operation.

Mutant 105 changes the node register only at a tracker edge at which
``sweep_final`` and ``stack_in_valid`` are both high. ``sweep_final`` is high
for one tracker cycle, the one after the sweep's last stack entered the
input register, and falls before ``sweep_busy`` stops the tracker clock. A
sweep delivers exactly N stacks, and the lanes take their nodes four cycles
apart, so stacks reach the tracker at least four cycles apart. The next
sweep starts only after ``sweep_done``, and its first stack follows a table
read and a whole lane slot. In the runs watched it came 42 cycles after the
sweep's end at the closest, for a step held behind the sweep. A watch in an
RTL copy of the tracker counted 1,389 sweep ends over the twelve runs, none
with a stack in the same cycle.

Mutant 16 keeps the energy register of channel 16 (level 8, Z) through a
reset. The register is clocked only when the front end writes that channel,
which every whole sample packet does with its bytes 73 to 75, before its
last byte. It is read only after a sample packet is accepted. The bytes of a
packet cut by a reset are stray after the clear, so the first packet
accepted after any reset has rewritten the register before it is read.

Mutant 94 leaves ``toggle_sampled`` without its reset, but the register still
copies ``board_toggle`` at every CLK edge. ``board_toggle`` is 0 from the
moment rst_n falls, because the CLK_BRD reset asserts at once, and
``brd_phase`` is held in reset meanwhile. rst_n must stay low for four
CLK_BRD cycles with both clocks running (specification, section 8), so from
the first CLK edge of every legal reset the register holds 0, its reset
value. Only a reset with CLK stopped could tell the two apart.

Mutant 100 toggles bit 0 of ``rotation_count`` only in cycles in which the
front end neither accepts a step nor rotates. In those cycles every term that
reads the count is gated off: ``fetch`` and ``difference_valid`` by
``rotating``, ``difference_shift`` by the ring clock, and ``shift_lta`` by
the valid tag that travels beside it. Each rotation starts with an accept,
which loads 0, and no accept comes during a rotation, because ``computing``
holds ``step_busy`` until the CF values are ready.

The extra bench's register probes catch 16, 94 and 100 on an RTL copy (F4),
but they have no probe in the mutant netlist. Mutant 18 was left undecided
by its proof in F5 and F6, after F3 and F4 had proved it equivalent, and its
reason in section 2 still holds.

The tracker run was simulated on the netlists in run F7 (section 10).

10 Run F7
=========

F7 is ``signoff run signoff/msap_chip.toml --only
design,bench,gatesim,coverage,mutants -j 4`` on commit bc24fe1, which holds
the tracker run, in the build folder of R7. R7's synthesized and final
netlists equal those of the release run S8 byte for byte. F7 ran beside
S8's drc check.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 1440 s
   PASS  mutants      2 of 2 items passed, 1593 s
         all:     29 of 30 caught (2 others proved equivalent)
         control: 17 of 20 caught (1 others proved equivalent)
         note: all: 90.0% by the design's own bench alone
         note: control: 85.0% by the design's own bench alone

The tracker run passes on both netlists, which gatesim simulates. Mutant 18
was proved equivalent again, so the own bench alone catches 27 of 30 and 17
of 20, as in the release run S8, whose bench did not yet hold the tracker
run. The survivors are 16, 94, 100 and 105 of section 9, and 9 and 12,
which only the extra bench catches.

11 Run F8: ECO 1
================

F8 is ``make test-eco1-function``, that is ``signoff run
signoff/msap_chip_eco1.toml --only lock,design,bench,coverage,mutants -j 4``
on the patched copy of ECO 1 (commit a1bc535), the run that CI makes. The
patched bench adds the hold-off cases to the tracker run and the address
cases to the malformed run, so it keeps twelve runs.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 281 s
         all:     28 of 30 caught (1 others proved equivalent)
         control: 17 of 20 caught (1 others proved equivalent)
         note: all: 86.7% by the design's own bench alone
         note: control: 85.0% by the design's own bench alone

Lines and branches are 734 of 734 and 267 of 267. The draw over the
patched RTL renumbers the mutants. The survivors are those of release 1.0:
16 and 100 as before, 93 (release 94), 104 (release 105) and 18, which was
left undecided here. Three mutants fell in the changed logic, and the bench
caught each: 21 (the 0x20 write never taken) and 106 (address_valid
inverted) in the malformed run, and 95 (the 0x1B match stuck at 1) in the
stack run.

The bench, run on release 1.0's RTL with the patched cases, fails the
malformed run (MALFORMED counts the 0x20 write), the tracker run (an event
at step 27 where the 16-bit hold-off holds it to step 283) and the long
hold-off case below, and passes the other ten.

One case is outside the sign-off bench. HOLDOFF 65,535 needs 65,536 steps
to show an event just outside the hold-off, 7.1 million CLK_BRD cycles and
about 100 s of simulation, over the bench's 40 s for all runs together, and
the bench has no thirteenth run. The case tests/cases/holdoff_long is in the
patched cases, and ``make test-eco1-long`` runs it with a Verilator build
of the patched bench of its own (tests/long/run_long.py), the kit's SRAM
models and small models of the pads and the clock gate. It passed on the
patched RTL in 126 s, and ``make test-eco1-long-fault``, the same bench on
release 1.0's RTL, failed as it must at the first event inside the 16-bit
hold-off. CI runs both beside the placement, and both passed in the CI
steps on a clean checkout of commit e88e5ec. Faults
planted in a copy of the reference model showed that only this case catches
HOLDOFF bits 10 to 15 stuck at 0, a 16-bit compare of the step distance and
a sign-extended HOLDOFF, so those faults are covered by this run and not by
the sign-off bench.
