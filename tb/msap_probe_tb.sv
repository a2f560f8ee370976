// =============================================================================
// msap_probe_tb.sv: white-box checks of gates, RAM enables and resets
// =============================================================================

`timescale 1ns/1ps

// The probes are bound into cells and RTL modules instead of reaching down
// from dut, because the mutant netlist is flat and keeps only the names of its
// cell instances. The gate and RAM probes therefore stand in both the RTL and
// that netlist, and the register probes only in the RTL.

// =============================================================================
// State shared by the bench and its probes
// =============================================================================

package msap_probe_pkg;

  string test_name       = "";
  bit    failed          = 1'b0;
  bit    functional      = 1'b0;
  bit    pad_reset       = 1'b0;
  bit    ram_judged      = 1'b0;
  bit    reads_allowed   = 1'b0;
  bit    shift_on        = 1'b0;
  int    shift_cycles    = 0;
  int    gates_bound     = 0;
  int    gates_passed    = 0;
  int    rams_bound      = 0;
  int    reads_seen      = 0;
  int    registers_bound = 0;
  int    toggle_resets   = 0;
  event  reset_held;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
      $finish;
    end
  endtask

endpackage

// =============================================================================
// Clock gate probe: every gate passes the clock in scan shift
// =============================================================================

module msap_gate_probe (
  input wire clock,
  input wire gated_clock
);

  bit pulsed = 1'b0;
  int cycles = 0;

  initial msap_probe_pkg::gates_bound++;

  always @(posedge gated_clock) pulsed = 1'b1;

  always @(negedge clock) begin
    if (msap_probe_pkg::shift_on) begin
      if (!pulsed)
        msap_probe_pkg::fail($sformatf("%m: the gate held the clock with scan_en high"));
      cycles = cycles + 1;
      if (cycles == msap_probe_pkg::shift_cycles)
        msap_probe_pkg::gates_passed++;
    end
    pulsed = 1'b0;
  end

endmodule

// =============================================================================
// RAM probe: a read enable only for a read that a sweep needs
// =============================================================================

module msap_ram_probe (
  input wire clock,
  input wire enable,
  input wire write,
  input wire read
);

  initial msap_probe_pkg::rams_bound++;

  always @(posedge clock) begin
    if (msap_probe_pkg::ram_judged && read) begin
      if (!enable)
        msap_probe_pkg::fail($sformatf("%m: A_REN high with A_MEN low"));
      if (write)
        msap_probe_pkg::fail($sformatf("%m: A_REN and A_WEN high together"));
      if (!msap_probe_pkg::reads_allowed)
        msap_probe_pkg::fail($sformatf("%m: A_REN high while no sweep runs"));
      msap_probe_pkg::reads_seen++;
    end
  end

endmodule

// =============================================================================
// Front end probe: energies and rotation count
// =============================================================================

module msap_frontend_probe (
  input logic              clk,
  input logic              rst_n,
  input logic              accept,
  input logic              rotating,
  input logic [5:0]        rotation_count,
  input logic [4:0]        fetch_channel,
  input logic [23:0][31:0] energies
);

  localparam int TURNS = 50;

  int since_accept = -1;

  initial msap_probe_pkg::registers_bound++;

  task automatic check_reset(input string moment);
    for (int channel = 0; channel < 24; channel++) begin
      if (energies[channel] != 32'd0)
        msap_probe_pkg::fail($sformatf("energy of channel %0d is %08h %s", channel,
                                       energies[channel], moment));
    end
    if (rotating || rotation_count != 6'd0 || fetch_channel != 5'd0)
      msap_probe_pkg::fail($sformatf("rotation %b/%0d, fetch channel %0d %s", rotating,
                                     rotation_count, fetch_channel, moment));
  endtask

  always @(negedge rst_n) begin
    #0.01;
    if (msap_probe_pkg::pad_reset)
      check_reset("just after reset fell");
  end

  always @(msap_probe_pkg::reset_held) check_reset("after the minimum reset pulse");

  // Fifty turns from each accepted step, then rest: at 0 from reset and at 50
  // after a step.
  always @(posedge clk or negedge rst_n) begin
    int expected;
    if (!rst_n) begin
      since_accept = -1;
    end else begin
      expected = since_accept < 0 ? 0 : since_accept < TURNS ? since_accept : TURNS;
      if (msap_probe_pkg::functional &&
          (rotation_count != 6'(expected) || rotating != (since_accept >= 0 && since_accept < TURNS)))
        msap_probe_pkg::fail($sformatf("rotation count %0d (rotating %b) %s, expected %0d",
                                       rotation_count, rotating, since_accept < 0 ? "with no step since reset" :
                                       $sformatf("%0d cycles after a step", since_accept), expected));
      if (accept)
        since_accept = 0;
      else if (since_accept >= 0 && since_accept < TURNS)
        since_accept = since_accept + 1;
    end
  end

endmodule

// =============================================================================
// Receiver probe: board phase registers
// =============================================================================

module msap_receiver_probe (
  input logic clk,
  input logic clk_brd,
  input logic rst_n_clk,
  input logic rst_n_brd,
  input logic toggle_sampled,
  input logic brd_phase,
  input logic board_toggle,
  input logic board_valid
);

  int brd_running = 0;

  initial msap_probe_pkg::registers_bound++;

  always @(negedge rst_n_clk) begin
    logic was_high;
    was_high = toggle_sampled;
    #0.01;
    if (msap_probe_pkg::pad_reset && (toggle_sampled || brd_phase))
      msap_probe_pkg::fail($sformatf("toggle_sampled %b, brd_phase %b just after reset fell",
                                     toggle_sampled, brd_phase));
    if (msap_probe_pkg::pad_reset && was_high)
      msap_probe_pkg::toggle_resets++;
  end

  always @(negedge rst_n_brd) begin
    #0.01;
    if (msap_probe_pkg::pad_reset && (board_toggle || board_valid))
      msap_probe_pkg::fail($sformatf("board_toggle %b, board_valid %b just after reset fell",
                                     board_toggle, board_valid));
  end

  always @(msap_probe_pkg::reset_held) begin
    if (toggle_sampled || brd_phase || board_toggle || board_valid)
      msap_probe_pkg::fail("board phase registers not at reset after the minimum reset pulse");
  end

  // brd_phase is high exactly in the CLK cycle that ends on a CLK_BRD edge,
  // the one in which clk_brd is low.
  always @(posedge clk_brd or negedge rst_n_brd) begin
    if (!rst_n_brd)
      brd_running = 0;
    else if (brd_running < 3)
      brd_running = brd_running + 1;
  end

  always @(negedge clk) begin
    if (msap_probe_pkg::functional && rst_n_clk && brd_running >= 3 && brd_phase == clk_brd)
      msap_probe_pkg::fail($sformatf("brd_phase %b in a CLK cycle with clk_brd %b", brd_phase,
                                     clk_brd));
  end

endmodule

// =============================================================================
// Tracker probe: peak node of each sweep
// =============================================================================

module msap_tracker_probe (
  input logic        clk,
  input logic        tracker_clk,
  input logic        rst_n,
  input logic [10:0] nodes_m1,
  input logic        stack_in_valid,
  input logic [20:0] stack_in,
  input logic [10:0] event_node,
  input logic [20:0] event_peak
);

  int          stacks    = 0;
  logic [10:0] peak_node = 11'd0;
  logic [20:0] peak      = 21'd0;

  initial msap_probe_pkg::registers_bound++;

  always @(msap_probe_pkg::reset_held) begin
    if (event_node != 11'd0 || event_peak != 21'd0)
      msap_probe_pkg::fail($sformatf("event node %0d, peak %0d after the minimum reset pulse",
                                     event_node, event_peak));
  end

  // Peak of the sweep, the first node on a tie
  always @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      stacks    = 0;
      peak_node = 11'd0;
      peak      = 21'd0;
    end else if (stack_in_valid) begin
      if (stacks == 0 || stack_in > peak) begin
        peak      = stack_in;
        peak_node = 11'(stacks);
      end
      stacks = stacks == int'(nodes_m1) ? 0 : stacks + 1;
    end
  end

  // The node and peak change only with a larger stack and hold between sweeps
  always @(negedge clk) begin
    if (msap_probe_pkg::functional && rst_n && (event_node != peak_node || event_peak != peak))
      msap_probe_pkg::fail($sformatf("event node %0d, peak %0d where the stacks give node %0d, peak %0d",
                                     event_node, event_peak, peak_node, peak));
  end

endmodule

// =============================================================================
// Probe placement
// =============================================================================

bind sg13g2_slgcp_1 msap_gate_probe u_probe (
  .clock       (CLK),
  .gated_clock (GCLK)
);

bind RM_IHPSG13_1P_2048x64_c2_bm_bist msap_ram_probe u_probe (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist msap_ram_probe u_probe (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind cf_frontend msap_frontend_probe u_probe (
  .clk            (clk),
  .rst_n          (rst_n_clk),
  .accept         (accept),
  .rotating       (rotating),
  .rotation_count (rotation_count),
  .fetch_channel  (fetch_channel),
  .energies       (energy_buffer)
);

bind pkt_rx msap_receiver_probe u_probe (
  .clk            (clk),
  .clk_brd        (clk_brd),
  .rst_n_clk      (rst_n_clk),
  .rst_n_brd      (rst_n_brd),
  .toggle_sampled (toggle_sampled),
  .brd_phase      (brd_phase),
  .board_toggle   (board_toggle),
  .board_valid    (board_valid)
);

bind max_tracker msap_tracker_probe u_probe (
  .clk            (clk),
  .tracker_clk    (tracker_clk),
  .rst_n          (rst_n_clk),
  .nodes_m1       (work_nodes_m1),
  .stack_in_valid (stack_in_valid),
  .stack_in       (stack_in),
  .event_node     (event_node),
  .event_peak     (event_peak)
);

// =============================================================================
// Bench
// =============================================================================

module msap_probe_tb;

  localparam int GATES           = 66;
  localparam int RAMS            = 10;
  localparam int REGISTER_PROBES = 3;
  localparam int CLEAR_EDGES     = 1040;
  localparam int NODES_M1        = 11;
  localparam int SHIFT_CYCLES    = 24;
  localparam int EVENT_LIMIT     = 2000;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic       clk       = 1'b0;
  logic       clk_brd   = 1'b0;
  logic       rst_n     = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] in_data   = 8'h00;
  logic       in_valid  = 1'b0;
  logic       in_sop    = 1'b0;
  logic       out_ready = 1'b1;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_irq;
  wire        out_overrun;

  msap_chip dut (
    .clk         (clk),
    .clk_brd     (clk_brd),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_irq     (out_irq),
    .out_overrun (out_overrun)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  // Random start states come from +verilator+rand+reset+2 in a run's
  // plusargs. Verilator takes the last of repeated options, so it overrides
  // the start that signoff puts ahead of the plusargs, and it also reaches
  // registers of the flat mutant netlist, where no name is left to deposit to.
  real         clk_period = 11.364;
  real         brd_period = 22.728;
  bit          clocks_on  = 1'b0;
  int          brd_edges  = 0;
  int          watchdog   = 0;
  logic [7:0]  packet [10];
  int          received   = 0;
  int          packets    = 0;

  task automatic fail(input string message);
    msap_probe_pkg::fail(message);
  endtask

  // ===========================================================================
  // Clocks: CLK_BRD at twice the CLK period, rising edges aligned
  // ===========================================================================

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      if (!clk_brd) begin
        clk_brd   = 1'b1;
        brd_edges = brd_edges + 1;
      end else begin
        clk_brd = 1'b0;
      end
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk_brd) begin
    if (watchdog > 0 && brd_edges > watchdog)
      fail($sformatf("watchdog: no verdict after %0d CLK_BRD edges", watchdog));
  end

  // ===========================================================================
  // Output bytes, taken at CLK_BRD edges
  // ===========================================================================

  // The byte count starts again at each reset, as the board controller's does.
  always @(posedge clk_brd) begin
    if (!rst_n || !msap_probe_pkg::functional) begin
      received = 0;
    end else if (out_valid && out_ready) begin
      packet[received] = out_data;
      received         = received + 1;
      if (received == 1)
        msap_probe_pkg::reads_allowed = 1'b0;
      if (received == 10) begin
        received = 0;
        packets  = packets + 1;
      end
    end
  end

  // ===========================================================================
  // Input bus
  // ===========================================================================

  // Inputs change a little after each CLK_BRD edge, as from a board register.
  task automatic drive(input logic valid, input logic sop, input logic [7:0] data);
    @(posedge clk_brd);
    #(brd_period / 32.0);
    in_valid = valid;
    in_sop   = sop;
    in_data  = data;
  endtask

  task automatic idle(input int edges);
    repeat (edges) drive(1'b0, 1'b0, 8'h00);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    drive(1'b1, 1'b1, 8'h02);
    drive(1'b1, 1'b0, address);
    drive(1'b1, 1'b0, value);
    idle(2);
  endtask

  // One delay for every channel of the node
  task automatic write_record(input logic [10:0] node, input logic [9:0] delay);
    logic [239:0] record;
    record = {24{delay}};
    drive(1'b1, 1'b1, 8'h03);
    drive(1'b1, 1'b0, {5'd0, node[10:8]});
    drive(1'b1, 1'b0, node[7:0]);
    for (int index = 29; index >= 0; index--)
      drive(1'b1, 1'b0, record[8 * index +: 8]);
    idle(12);
  endtask

  task automatic send_samples(input int scale);
    logic [23:0] sample;
    drive(1'b1, 1'b1, 8'h01);
    for (int index = 0; index < 36; index++) begin
      sample = 24'(scale * (index % 7 + 1) * 256);
      drive(1'b1, 1'b0, sample[23:16]);
      drive(1'b1, 1'b0, sample[15:8]);
      drive(1'b1, 1'b0, sample[7:0]);
    end
    idle(1);
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  // rst_n rises after exactly the minimum pulse of four CLK_BRD cycles, when
  // every register is judged.
  task automatic hold_reset();
    msap_probe_pkg::pad_reset = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        #(2.0 * clk_period);
        msap_probe_pkg::ram_judged = 1'b1;
      end
    join_none
    #(4.0 * brd_period);
    ->msap_probe_pkg::reset_held;
    #0.01;
    rst_n = 1'b1;
    msap_probe_pkg::pad_reset = 1'b0;
  endtask

  // rst_n falls skew CLK cycles and a quarter after a CLK_BRD edge.
  task automatic pulse_reset(input int skew);
    @(posedge clk_brd);
    repeat (skew) @(posedge clk);
    #(clk_period / 4.0);
    hold_reset();
  endtask

  task automatic wait_clear();
    idle(CLEAR_EDGES);
  endtask

  // ===========================================================================
  // Steps
  // ===========================================================================

  // The record of node k reads the ring at the step's own index with delay
  // 1023, and every other node reads entries that the clear zeroed, so node
  // k has the peak.
  task automatic run_step(input int step, input int node, input int scale);
    int waited;
    int earlier;
    earlier = packets;
    msap_probe_pkg::reads_allowed = 1'b1;
    send_samples(scale);
    waited = 0;
    while (packets == earlier) begin
      idle(1);
      waited = waited + 1;
      if (waited > EVENT_LIMIT)
        fail($sformatf("no event packet for step %0d", step));
    end
    if (packet[0] != 8'h81)
      fail($sformatf("packet type %02h after step %0d, expected an event", packet[0], step));
    if ({packet[1], packet[2], packet[3], packet[4]} != 32'(step))
      fail($sformatf("event of step %0d, expected step %0d",
                     {packet[1], packet[2], packet[3], packet[4]}, step));
    if ({packet[5], packet[6]} != 16'(node))
      fail($sformatf("event of step %0d at node %0d, expected node %0d", step,
                     {packet[5], packet[6]}, node));
    if ({packet[7], packet[8], packet[9]} == 24'd0)
      fail($sformatf("event of step %0d with a zero peak", step));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic check_bound();
    if (msap_probe_pkg::gates_bound != GATES || msap_probe_pkg::rams_bound != RAMS)
      fail($sformatf("%0d gate and %0d RAM probes in place, expected %0d and %0d",
                     msap_probe_pkg::gates_bound, msap_probe_pkg::rams_bound, GATES, RAMS));
    if (msap_probe_pkg::registers_bound == 0)
      $display("note: no register probes, as the design is a flat netlist");
    else if (msap_probe_pkg::registers_bound != REGISTER_PROBES)
      fail($sformatf("%0d register probes in place, expected %0d",
                     msap_probe_pkg::registers_bound, REGISTER_PROBES));
  endtask

  // Resets at each CLK phase of CLK_BRD, then the clear
  task automatic test_reset();
    watchdog = 2 * CLEAR_EDGES;
    pulse_reset(0);
    msap_probe_pkg::functional = 1'b1;
    for (int skew = 0; skew < 4; skew++) begin
      idle(8);
      pulse_reset(skew);
    end
    wait_clear();
    idle(100);
    if (msap_probe_pkg::registers_bound != 0 && msap_probe_pkg::toggle_resets == 0)
      fail("no reset fell while toggle_sampled was high");
  endtask

  // Steps, idle gaps and a reset with energies loaded
  task automatic test_steps();
    watchdog = 4 * CLEAR_EDGES + 4 * EVENT_LIMIT;
    pulse_reset(0);
    msap_probe_pkg::functional = 1'b1;
    wait_clear();
    write_register(8'h18, 8'h01);
    write_register(8'h19, 8'h00);
    write_register(8'h1A, 8'h00);
    write_register(8'h1C, 8'(NODES_M1));
    write_register(8'h1D, 8'h00);
    write_record(11'd5, 10'd1023);
    idle(100);
    run_step(0, 5, 16);
    idle(150);
    write_record(11'd5, 10'd0);
    write_record(11'd9, 10'd1023);
    run_step(1, 9, 40);
    idle(150);
    run_step(2, 9, 3);
    if (msap_probe_pkg::reads_seen == 0)
      fail("no RAM read in three sweeps");
    idle(20);
    pulse_reset(1);
    wait_clear();
    idle(50);
  endtask

  task automatic test_scan();
    watchdog = 200;
    pulse_reset(0);
    idle(8);
    msap_probe_pkg::ram_judged   = 1'b0;
    msap_probe_pkg::shift_cycles = SHIFT_CYCLES;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2) @(negedge clk);
    msap_probe_pkg::shift_on = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);
    #0.01;
    msap_probe_pkg::shift_on = 1'b0;
    if (msap_probe_pkg::gates_passed != GATES)
      fail($sformatf("%0d of %0d gates judged in scan shift", msap_probe_pkg::gates_passed,
                     GATES));
    scan_en   = 1'b0;
    test_mode = 1'b0;
  endtask

  initial begin
    string name;
    name = "";
    if (!$value$plusargs("test=%s", name))
      fail("no +test=NAME given");
    msap_probe_pkg::test_name = name;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 11.364;
    brd_period = 2.0 * clk_period;
    clocks_on  = 1'b1;

    // rst_n stays high for the first CLK_BRD cycles, until both synchronizers
    // have released, because an internal reset that starts low never falls
    // and the registers on gated clocks then keep their start values.
    #1.0;
    check_bound();
    repeat (2) @(posedge clk_brd);
    case (name)
      "reset": test_reset();
      "steps": test_steps();
      "scan":  test_scan();
      default: fail($sformatf("unknown test %s", name));
    endcase
    $display("run %s: %0d event packets, %0d CLK_BRD edges", name, packets, brd_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
