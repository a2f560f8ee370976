// =============================================================================
// msap_tb.sv: self-checking chip testbench driven by generated cases
// =============================================================================

`timescale 1ns/1ps

module msap_tb;

  // ===========================================================================
  // Command words and expected-entry kinds (model/gen_cases.py)
  // ===========================================================================

  localparam int         RATE_SPAN   = 14;
  localparam logic [3:0] OP_END      = 4'h0;
  localparam logic [3:0] OP_BYTES    = 4'h1;
  localparam logic [3:0] OP_IDLE     = 4'h2;
  localparam logic [3:0] OP_RESET    = 4'h3;
  localparam logic [3:0] OP_TRIGGER  = 4'h4;
  localparam logic [3:0] OP_READY    = 4'h5;
  localparam logic [3:0] OP_WAIT     = 4'h6;
  localparam logic [3:0] OP_CHECK    = 4'h7;
  localparam logic [3:0] OP_WATCHDOG = 4'h8;
  localparam logic [3:0] OP_REPEAT   = 4'h9;

  localparam logic [7:0] KIND_REQUIRED = 8'h00;
  localparam logic [7:0] KIND_OPTIONAL = 8'h01;
  localparam logic [7:0] KIND_MEASURED = 8'h02;
  localparam logic [7:0] KIND_MEMBER   = 8'h20;
  localparam logic [7:0] KIND_SEGMENT  = 8'hE0;
  localparam logic [7:0] KIND_END      = 8'hF0;

  localparam int STIMULUS_WORDS = 1 << 17;
  localparam int EXPECTED_LINES = 1 << 13;
  localparam int CLEAR_EDGES    = 1040;
  localparam int MEASURE_DEPTH  = 64;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic       clk;
  logic       clk_brd;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_sop;
  logic       out_ready;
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

  string       test_name;
  real         clk_period;
  real         brd_period;
  bit          configured  = 1'b0;
  bit          failed      = 1'b0;
  logic [31:0] stimulus [STIMULUS_WORDS];
  logic [87:0] expected [EXPECTED_LINES];

  int          brd_edges   = 0;
  realtime     brd_rise    = 0.0;
  bit          brd_phase   = 1'b0;
  int          watchdog    = 0;
  real         rise_delay  = 0.0;
  bit          rise_due    = 1'b0;

  bit          pins_judged = 1'b0;
  bit          checker_on  = 1'b0;
  bit          close_due   = 1'b0;
  int          fall_edge   = -1;
  int          rise_edge   = 0;
  bit          quiet_open  = 1'b0;

  int          entry       = 0;
  int          byte_index  = 0;
  logic [7:0]  candidates  = 8'hFF;
  bit          presented   = 1'b0;
  int          last_take   = -1;
  int          last_irq    = -1;
  int          taken       = 0;
  int          packet_first = 0;
  bit          packet_stall = 1'b0;
  int          packet_span  = 0;

  bit          held_valid  = 1'b0;
  logic [7:0]  held_data   = 8'h00;
  bit          edge_reset  = 1'b0;

  logic [1:0]  ready_mode  = 2'd0;
  logic [7:0]  ready_odds  = 8'd0;
  logic [15:0] ready_lfsr  = 16'hACE1;
  logic [15:0] junk_lfsr   = 16'h1D87;

  int          starts [MEASURE_DEPTH];
  int          start_head  = 0;
  int          start_tail  = 0;
  int          sweep_max   = -1;

  // ===========================================================================
  // Failure and decoding
  // ===========================================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, CLK_BRD edge %0d, %0.3f ns)", message, test_name,
               brd_edges, $realtime);
      $finish;
    end
  endtask

  function automatic logic [7:0] kind_of(input int index);
    return expected[index][87:80];
  endfunction

  function automatic logic [7:0] byte_of(input int index, input int position);
    return expected[index][79 - 8 * position -: 8];
  endfunction

  function automatic bit is_group(input logic [7:0] kind);
    return kind[7:4] == 4'h1;
  endfunction

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return value[0] ? (value >> 1) ^ 16'hB400 : value >> 1;
  endfunction

  // ===========================================================================
  // Clocks: CLK_BRD at twice the CLK period, rising edges aligned
  // ===========================================================================

  initial begin
    clk     = 1'b0;
    clk_brd = 1'b0;
    wait (configured);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      if (!brd_phase) begin
        brd_edges = brd_edges + 1;
        brd_rise  = $realtime;
        clk_brd   = 1'b1;
      end else begin
        clk_brd = 1'b0;
      end
      brd_phase = !brd_phase;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Output pins change only at CLK_BRD rising edges
  // ===========================================================================

  always @(out_data or out_valid or out_irq or out_overrun) begin
    if (pins_judged && $realtime != brd_rise)
      fail($sformatf("output pins changed between CLK_BRD edges (out_valid %b out_data %02h)",
                     out_valid, out_data));
  end

  // ===========================================================================
  // Reset edges
  // ===========================================================================

  always @(negedge rst_n) begin
    if (configured) begin
      pins_judged = 1'b1;
      close_due   = 1'b1;
      fall_edge   = brd_edges;
      quiet_open  = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    rise_edge = brd_edges;
  end

  // ===========================================================================
  // Quiet pins through reset and the memory clear
  // ===========================================================================

  always @(negedge clk_brd) begin
    if (quiet_open && fall_edge >= 0) begin
      if (rst_n && brd_edges >= rise_edge + CLEAR_EDGES && rise_edge > fall_edge) begin
        quiet_open = 1'b0;
      end else begin
        if (brd_edges >= fall_edge + 1 && out_valid)
          fail("out_valid high during reset or the memory clear");
        if (brd_edges >= fall_edge + 4 && out_irq)
          fail("out_irq high during reset or the memory clear");
        if (brd_edges >= fall_edge + 4 && out_overrun)
          fail("out_overrun high during reset or the memory clear");
      end
    end
  end

  // ===========================================================================
  // Output checker, at every CLK_BRD edge on the values before the edge
  // ===========================================================================

  task automatic take_byte(input logic [7:0] value);
    logic [7:0] kind;
    int         count;
    kind = kind_of(entry);
    if (kind == KIND_END || kind == KIND_SEGMENT)
      fail($sformatf("unexpected output byte %02h after %0d packets", value, entry));
    if (is_group(kind)) begin
      count = int'(kind[3:0]);
      for (int member = 0; member < count; member++) begin
        if (candidates[member] && byte_of(entry + member, byte_index) != value)
          candidates[member] = 1'b0;
      end
      if (candidates == 8'h00)
        fail($sformatf("entry %0d byte %0d is %02h, which matches none of %0d alternatives",
                       entry, byte_index, value, count));
    end else begin
      count = 1;
      if (byte_of(entry, byte_index) != value)
        fail($sformatf("entry %0d byte %0d is %02h, expected %02h (packet %020h)", entry,
                       byte_index, value, byte_of(entry, byte_index), expected[entry][79:0]));
    end
    if (byte_index == 0) begin
      packet_first = brd_edges;
      packet_stall = 1'b0;
    end
    taken      = taken + 1;
    last_take  = brd_edges;
    byte_index = byte_index + 1;
    if (byte_index == 10 && !packet_stall) begin
      if (brd_edges - packet_first > packet_span)
        packet_span = brd_edges - packet_first;
      if (brd_edges - packet_first > RATE_SPAN)
        fail($sformatf("a packet took %0d CLK_BRD cycles with out_ready high, %0d allowed",
                       brd_edges - packet_first, RATE_SPAN));
    end
    if (byte_index == 10) begin
      entry      = entry + count;
      byte_index = 0;
      candidates = 8'hFF;
      presented  = 1'b0;
    end
  endtask

  task automatic close_segment();
    if (byte_index != 0) begin
      if (kind_of(entry) != KIND_OPTIONAL)
        fail($sformatf("reset cut entry %0d, which had to arrive whole", entry));
      entry      = entry + 1;
      byte_index = 0;
      candidates = 8'hFF;
      presented  = 1'b0;
    end
    while (kind_of(entry) == KIND_OPTIONAL)
      entry = entry + 1;
    if (kind_of(entry) != KIND_SEGMENT)
      fail($sformatf("reset came before entry %0d (packet %020h) arrived", entry,
                     expected[entry][79:0]));
    entry = entry + 1;
  endtask

  always @(posedge clk_brd) begin
    logic       valid;
    logic [7:0] data;
    logic       ready;
    logic       irq;
    valid = out_valid;
    data  = out_data;
    ready = out_ready;
    irq   = out_irq;
    if (checker_on) begin
      if (held_valid && !edge_reset && (!valid || data != held_data))
        fail($sformatf("out_data or out_valid changed while stalled (%b %02h, held %02h)",
                       valid, data, held_data));
      if (valid && !irq)
        fail("out_irq low at an edge with out_valid high");
      if (valid && byte_index == 0 && !presented && kind_of(entry) == KIND_MEASURED) begin
        presented = 1'b1;
        if (start_head == start_tail)
          fail("an event packet to measure came before its sample packet");
        if (2 * (brd_edges - starts[start_head % MEASURE_DEPTH]) > sweep_max)
          sweep_max = 2 * (brd_edges - starts[start_head % MEASURE_DEPTH]);
        start_head = start_head + 1;
      end
      if (byte_index != 0 && !ready)
        packet_stall = 1'b1;
      if (valid && ready)
        take_byte(data);
      if (irq)
        last_irq = brd_edges;
    end
    held_valid = valid && !ready;
    held_data  = data;
    edge_reset = !rst_n;
    if (close_due) begin
      close_due = 1'b0;
      if (checker_on) begin
        close_segment();
      end else begin
        if (kind_of(0) != KIND_SEGMENT)
          fail("expected packets do not start with a reset");
        entry      = 1;
        checker_on = 1'b1;
      end
      byte_index = 0;
      held_valid = 1'b0;
    end
    if (watchdog > 0 && brd_edges > watchdog)
      fail("watchdog: the run took longer than its stimulus allows");
  end

  // ===========================================================================
  // Stimulus player
  // ===========================================================================

  // Inputs change a little after each CLK_BRD edge, as from a board
  // register. Driving them at the edge itself races the chip's registers,
  // and the simulator then lets the chip take a byte at the edge that drives it.
  task automatic drive(input logic valid, input logic sop, input logic [7:0] data,
                       input bit mark);
    @(posedge clk_brd);
    #(brd_period / 32.0);
    in_valid = valid;
    in_sop   = sop;
    in_data  = data;
    case (ready_mode)
      2'd0:    out_ready = 1'b0;
      2'd1:    out_ready = 1'b1;
      default: begin
        ready_lfsr = lfsr_next(ready_lfsr);
        out_ready  = ready_lfsr[7:0] < ready_odds;
      end
    endcase
    if (mark) begin
      if (start_tail - start_head >= MEASURE_DEPTH)
        fail("too many sample packets waiting for their events");
      starts[start_tail % MEASURE_DEPTH] = brd_edges + 1;
      start_tail = start_tail + 1;
    end
  endtask

  task automatic idle(input int edges, input bit junk);
    for (int count = 0; count < edges; count++) begin
      if (junk) begin
        junk_lfsr = lfsr_next(junk_lfsr);
        drive(1'b0, junk_lfsr[0], junk_lfsr[15:8], 1'b0);
      end else begin
        drive(1'b0, 1'b0, 8'h00, 1'b0);
      end
    end
  endtask

  task automatic apply_reset(input logic [31:0] word);
    real fall;
    fall       = brd_period * real'(word[23:16]) / 256.0;
    rise_delay = brd_period * (real'(word[7:0]) + real'(word[15:8]) / 256.0) - fall;
    #(brd_rise + fall - $realtime);
    rst_n      = 1'b0;
    rise_due   = 1'b1;
  endtask

  initial begin
    forever begin
      wait (rise_due);
      #(rise_delay);
      rst_n    = 1'b1;
      rise_due = 1'b0;
    end
  end

  task automatic wait_for(input int count, input int limit);
    int waited;
    waited = 0;
    while (entry < count || byte_index != 0) begin
      idle(1, 1'b0);
      #0.001;
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("waited %0d edges for entry %0d, at entry %0d byte %0d", limit, count,
                       entry, byte_index));
    end
  endtask

  task automatic trigger(input logic [31:0] word, input int limit);
    int waited;
    int target;
    int position;
    int stall;
    target   = int'(word[11:0]);
    position = int'(word[27:24]);
    stall    = int'(word[23:12]);
    waited   = 0;
    while (!(entry == target && byte_index == position && out_valid)) begin
      idle(1, 1'b0);
      #0.001;
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("byte %0d of entry %0d never reached the pins", position, target));
    end
    if (stall > 0) begin
      out_ready  = 1'b0;
      ready_mode = 2'd0;
      idle(stall, 1'b0);
    end
  endtask

  task automatic check(input logic [31:0] word);
    #0.001;
    if (word[27]) begin
      if (entry != int'(word[23:0]) || byte_index != 0)
        fail($sformatf("idle check at entry %0d byte %0d, expected entry %0d", entry,
                       byte_index, word[23:0]));
      if (out_valid)
        fail("out_valid high with no packet left to send");
      if (out_irq)
        fail("out_irq high with no packet waiting");
      if (last_take >= 0 && last_irq > last_take + 2)
        fail($sformatf("out_irq fell %0d edges after the last byte", last_irq - last_take));
    end
    if (word[26] && out_overrun != word[25])
      fail($sformatf("out_overrun is %b, expected %b", out_overrun, word[25]));
  endtask

  task automatic finish_run();
    idle(4, 1'b0);
    #0.001;
    if (kind_of(entry) != KIND_END || byte_index != 0)
      fail($sformatf("stimulus ended at entry %0d byte %0d before the last packet", entry,
                     byte_index));
    if (start_head != start_tail)
      fail("a measured sample packet got no event packet");
    if (sweep_max >= 0)
      $display("FIGURE sweep_cycles %0d", sweep_max);
    $display("run %s: %0d output bytes checked over %0d CLK_BRD edges", test_name, taken,
             brd_edges);
    $display("run %s: longest packet with out_ready high took %0d CLK_BRD cycles", test_name,
             packet_span);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    logic [31:0] word;
    int          pc;
    int          loop_start;
    int          loop_end;
    int          loop_count;
    rst_n     = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    in_data   = 8'h00;
    in_valid  = 1'b0;
    in_sop    = 1'b0;
    out_ready = 1'b0;
    for (int index = 0; index < MEASURE_DEPTH; index++)
      starts[index] = 0;

    // Run selection
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 11.364;
    brd_period = 2.0 * clk_period;
    for (int index = 0; index < STIMULUS_WORDS; index++)
      stimulus[index] = 32'h0;
    for (int index = 0; index < EXPECTED_LINES; index++)
      expected[index] = {KIND_END, 80'h0};
    $readmemh($sformatf("tests/cases/%s/stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s/expected.hex", test_name), expected);
    if (stimulus[0][31:28] != OP_WATCHDOG)
      fail($sformatf("tests/cases/%s/stimulus.hex is missing or has no watchdog", test_name));
    watchdog   = int'(stimulus[0][23:0]) * 64;
    configured = 1'b1;

    // Commands
    pc         = 1;
    loop_end   = 0;
    loop_count = 0;
    loop_start = 0;
    forever begin
      if (pc == loop_end && loop_count > 1) begin
        loop_count = loop_count - 1;
        pc         = loop_start;
      end
      word = stimulus[pc];
      pc   = pc + 1;
      case (word[31:28])
        OP_BYTES: begin
          for (int index = 0; index < int'(word[25:24]); index++)
            drive(1'b1, word[27] && index == 0, word[23 - 8 * index -: 8],
                  word[26] && index == int'(word[25:24]) - 1);
        end
        OP_IDLE: begin
          idle(int'(word[23:0]), word[27]);
        end
        OP_RESET: begin
          apply_reset(word);
        end
        OP_TRIGGER: begin
          trigger(word, int'(stimulus[pc]));
          pc = pc + 1;
        end
        OP_READY: begin
          ready_mode = word[25:24];
          ready_odds = word[7:0];
        end
        OP_WAIT: begin
          wait_for(int'(word[23:0]), int'(stimulus[pc]));
          pc = pc + 1;
        end
        OP_CHECK: begin
          check(word);
        end
        OP_REPEAT: begin
          loop_count = int'(word[23:0]);
          loop_start = pc + 1;
          loop_end   = pc + 1 + int'(stimulus[pc]);
          pc         = pc + 1;
        end
        OP_END: begin
          finish_run();
        end
        default: begin
          fail($sformatf("unknown command word %08h at %0d", word, pc - 1));
        end
      endcase
    end
  end

endmodule
