=====================================
Gunningite-MSAP Design Review
=====================================

1 Findings
==========

The plan was reviewed against the implementation specification before any
design work, by working concrete cases through it and recomputing its
budgets from the kit's Liberty and LEF files. A second reading of the plan
and the specification added two cases (R-7 and R-8). Each finding, its fix
and the test or run that covers it are listed below. Every row of the
first table is closed by release run S8, the clean-checkout run of the
whole flow and sign-off.

.. list-table:: Review findings
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - With out_ready registered at its pad, the controller takes byte 0 at one CLK_BRD edge, and the core sees the acceptance a CLK_BRD cycle later, so byte 0 stays on the pins and is taken two or three times.
     - High
     - The handshake is closed in CLK_BRD. A two-entry output stage advances at every edge with out_valid and out_ready high, with out_ready taken from its pad without a register. The CLK queue refills the stage through the aligned transfer.
     - Bench run test=handshake (out_ready held high, random, and low for long stalls; every byte once and in order; data held while stalled)
     - Closed. The bench check of release run S8 passes this run
   * - DR-2
     - The 24 weights are rewritten while a sweep runs. The writes span two node slots, so one node is stacked with a mix of old and new weights, and a lower node count stops or wraps the sweep part-way.
     - Medium
     - Every setting is copied when the step's sample packet completes and stays with the step until its sweep ends (see R-8).
     - Bench run test=snapshot (writes in mid-sweep and while a step is held; each checked step is shown to differ between the two register sets)
     - Closed. The bench check of release run S8 passes this run
   * - DR-3
     - sg13g2_IOPadOut16mA limits its pad pin to 2.10 pF at slow and 6.50 pF at fast, so the board's 10 pF fails the electrical check on all eleven outputs at every corner.
     - Medium
     - The eleven output pad pins are listed under the sign-off configuration's timing.macro_pin with the board load as the reason, and are held to the tables' 15 pF range.
     - Sign-off timing electrical items at every corner, and the board pad report of clock to output into 10 pF, on the routed chip
     - Closed. Release run S8 passes every electrical item with the pads so held, and its board pad report gives 8.860 ns of the 12.0 ns output valid time into 10 pF at slow
   * - DR-4
     - The lanes and crossbar come to about 15,600 placed cells, which would fill a 354 um spine to 80% and push lanes 1.7 mm from the far ring bank.
     - Medium
     - The table channels are narrowed from 160 to 90 um, which widens the spine to 494 um (0.67 mm2).
     - Placement report of the flow (spine density and the longest lane-to-bank net), recorded in runs/
     - Closed. The placement report of release run S8 gives 15,044 cells in the spine at 40.5% density, all 10,236 lane cells inside, and a longest lane-to-bank net of 842 um between pins 1,125 um apart
   * - DR-5
     - A clock trunk at x 1,300 falls on u_ring_bank[4], which blocks Metal1 to Metal4, and the gaps between banks were closed by soft blockages.
     - Medium
     - Both trunks run up the 50 um gap between u_ring_bank[3] and u_ring_bank[4], kept for them and the record bus with clock buffers admitted. The insertion estimate is redone at 3.8 mm (2.6 ns of 3.5).
     - The project's insertion and skew report on the routed layout, at every corner
     - Closed. On the routed chip of release run S8 the latest sink is at 2.911 ns at slow and the spread is 0.601 ns
   * - DR-6
     - rst_n falls after byte 4 of an event packet. The output registers clear asynchronously, so the pins change at any phase of CLK_BRD and the controller can take a byte with out_valid high and some data bits cleared.
     - Medium
     - The board output registers take their reset at a CLK_BRD edge, and out_valid stays low through reset and the memory clear. A packet cut by reset is lost, and the controller is reset with the chip.
     - Bench run test=reset_output (reset in each byte of a packet; pins change only at CLK_BRD edges in every run)
     - Closed. The bench check of release run S8 passes this run
   * - R-7
     - The tables hold travel times. Channel A's arrival is 100 steps after the origin and channel B's 300. Reading cf(c, t - d) meets A's peak at t = origin + 200 and B's at origin + 600, so the true node never stacks them, while a model written from the same formula agrees with the RTL.
     - High
     - The stack reads ring index (s + 1 + d) mod 1024, that is cf(c, s - 1023 + d), so every channel is read at its arrival from the common origin s - 1023.
     - Bench run test=workload (travel times of all 2,048 nodes computed from the grid geometry, arrivals of a source at node 1,387, and the event of step 1,033 names that node)
     - Closed. The bench check of release run S8 passes this run
   * - R-8
     - Sample packet N ends at cycle 0 and its sweep starts about 100 cycles later. A weight rewrite that starts at cycle 70 gives step N about 15 new and 9 old weights, and a rewrite sent after step N's samples still reaches step N.
     - Medium
     - Each sample packet, as it completes, takes the whole register file for its own step, including the STA and LTA shifts, so bus order alone decides the outcome.
     - Bench run test=snapshot (writes sent after a sample packet whose step is still held)
     - Closed. The bench check of release run S8 passes this run

2 Checked and Found Sound
=========================

The bank rotation puts no two lanes on one bank for any lane count from 4 to
6, and every channel of every node is read once. The widths hold, the largest
stack being 1,560,600 in 21 bits. The SRAM access times, pad counts, board
clock to output (8.0 of 12.0 ns), the input hold delay (1.6 to 1.75 ns), the
reset release, node counts of 1 and 2,048, table commits, the overrun path and
the scan scheme were recomputed and hold.

3 Review of ECO 1
=================

The plan of ECO 1, the 16-bit hold-off, was reviewed against the
implementation specification and release 1.0's specification, RTL, flow and
sign-off configuration. Four serious faults and one minor one were shown,
and the plan was fixed for each, as listed below.

.. list-table:: Review findings of ECO 1
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E-1
     - The released decode selects weights and registers on write_address[4:0], and only the address check keeps 0x20 out. Once 0x20 is accepted, a write of 0x12 to HOLDOFF1 also sets WEIGHT0 to 0x12. Equivalence cannot see it, since the ECO's netlist comes from the same patched RTL.
     - Serious
     - The decode compares all eight address bits.
     - Bench run test=malformed of the patched bench (a write to 0x20 accepted and not counted, then a step whose event changes if WEIGHT0 or WEIGHT1 were written; writes to 0x21, 0x3F, 0x80 and 0xFF counted), which fails on release 1.0's RTL
     - Closed. The patched bench passes on the patched RTL in F8, S10 and S11, and its malformed run fails on release 1.0's RTL
   * - E-2
     - Clock leaves are built with at most eight sinks, and eight is the limit. Eight more flops on the nearest leaf give it up to 16. The reset and scan enable nets are in the same state.
     - Serious
     - Each group of up to eight new registers gets a new leaf buffer like its siblings', on a branch net with a free slot, and the tree is not rebuilt. The same holds for the reset and scan enable nets. The ECO stage writes the fanout of every net that it touched.
     - Sign-off's electrical items and the clock report on the ECO layout, and the stage's fanout list
     - Closed on E5. S10's electrical items pass at every corner, no patched net is over a fanout of 8, and the new leaves arrive within 7 ps of their siblings. S11 repeated these on the rebuilt layout. The clock spread at slow rose to 0.679 ns of 0.7, open in runs/eco1.rst
   * - E-3
     - The hold-off comparison's cone holds the 32-bit subtraction of the step numbers, so copying whole cones removes released gates, and fillers move where cells are added. The frozen placement check counts a removed cell.
     - Serious
     - The ECO stage writes the lists of added and removed cells, fillers included, and the configuration lists them as exceptions with a reason. Start nets are reused wherever the new logic has an equal net, proved by SAT.
     - Frozen check and goal on cells removed in the ECO's sign-off
     - Closed on E5. S10's frozen check passes with 183 exceptions (156 removed start cells, 24 registers, 3 clock leaves), and its goal on cells removed gives 156 of 1,300, as in S11
   * - E-4
     - Release synthesis maps plain flops and the scan stage swaps them later, so flops copied from the synthesized netlist have no scan pins, and stitching finds none.
     - Serious
     - The ECO stage makes the new registers as scan flops, as the scan stage makes every register, and stitches each group into the chain that passes nearest.
     - Scan shift simulation through all eight chains of the ECO netlist, and the floorplan and scan check on the ECO layout
     - Closed on E5. Scan shift passes through all eight chains of E5's netlist, chain 7 now 1,047 long, and the floorplan and scan check passes, in S11 too
   * - E-5
     - MALFORMED's next-state logic changes too, and the subtraction's cone makes the change a few hundred cells, not about 70, so goals set from the first estimate fail.
     - Minor
     - MALFORMED is named in the change, and the goals come from a dry run of the cone comparison.
     - Goals check of the ECO's sign-off
     - Closed on E5. The goals, set from dry run D1 before the first routed run, pass in S10 and S11

4 Review of the Spare Plan
==========================

The plan of release 1.2, spare cells in the base layers of release 1.1 for
later metal-only changes (the plan, section 10), was reviewed against the
implementation specification and release 1.1's layout, flow, scan check and
sign-off configuration. Three serious faults and two minor ones were shown,
and the plan was fixed for each, as listed below. The runs are recorded in
runs/spares.rst.

.. list-table:: Review findings of the spare plan
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S-1
     - The project's floorplan and scan check counts every sequential cell but clock gates and latches as a scan flop, and fails its chains item when one is off a chain. About 90 spare flops are off every chain. Stitching them is no answer, because a flop held in reset shifts out a constant.
     - Serious
     - Spare flops stay off the chains. The scan check leaves out spare_* flops and requires their D, SCD, SCE, CLK and RESET_B pins on tie nets.
     - The floorplan and scan check on release 1.2 (make spares-floorplan), and its failing case with one spare pin left open (make spares-floorplan-fault)
     - Closed on S14, and again on S16's layout in S18: make spares-floorplan passes with 126 spare flops off the chains and every listed pin on a tie net, and its failing case fails on the spare flop item alone
   * - S-2
     - node_seq holds 120 table data registers per table in the 90 um channels against the table pins, which run over 780 um. One group reaches 150 um either way, so each table needs three groups, and a group at the unit's register centroid lands near the middle of the spine, about 1 mm from every table register.
     - Serious
     - Groups are placed by register cluster, at least three along each table's channel. The plan estimated about 45 groups. The targets took 63 (A4), because every start cell within 300 um also needs groups beside outlying cells.
     - The spare placement script's distance targets on release 1.2 (make spares-check), and its failing case with the busiest group removed (make spares-check-fault)
     - Closed on A5 and S14, and again on S16's layout in S18: every control register within 123.7 um of one group and 263.7 um of two. Without the busiest group 12 registers lie beyond 150 um, and the check fails
   * - S-3
     - The plan promised any fix, while the spares serve small ones. ECO 1 needed 24 registers in three units, 280 copied gates and 21 buffers, and a group offers two flops and about 16 gates.
     - Serious
     - The plan states the capacity, about four registers and 30 gates at one place (two groups). A second group within 300 um of every control-unit register is a target. A change of ECO 1's size still needs the base layers.
     - The placement script's two-group target (make spares-check). The Integration Notes state the capacity.
     - Closed on A5 and S14, and on S16's layout in S18 (two-group target met). The Integration Notes, section 11.5, state the capacity
   * - S-4
     - 43 inputs at eight loads a tie net need six tielo and one tiehi, so a group holds 25 cells and 375.6 um2, not 20 and 350 (the fix first counted 24). A goal of 20 cells a group fails the cells-added check.
     - Minor
     - 25 cells a group, and the goal set from the placed count (63 groups, 1,575 cells).
     - The goals check of release 1.2's sign-off (make signoff-spares)
     - Closed on S14 and S18: the goals check, set from the placed count of 1,575 before A4
   * - S-5
     - The router moves existing wires, clock trunks included. ECO 1 rerouted 944 nets where it touched 532. The frozen clock_tree item compares cells, places and sinks but not wires, and release 1.1 keeps 21 ps of spread margin at slow and 33 ps of hold at fast.
     - Minor
     - The tie nets are routed alone with every start net's wiring held. The stage compares every start net's wiring before and after and fails on a difference. The nets_rerouted goal comes from the dry run (make spares-dry-run).
     - The stage's wiring comparison (make spares), the nets_rerouted goal, and the before-and-after table of every target in runs/spares.rst, section 7
     - Closed on A5 and S14, and on S16 and S18: every start net written as before, nets rerouted within the dry run's 378, and the before-and-after table in runs/spares.rst, section 7
