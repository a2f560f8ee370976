// =============================================================================
// xcheck_tb.sv: four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ===========================================================================
  // Chip
  // ===========================================================================

  reg        clk;
  reg        clk_brd;
  reg        rst_n;
  reg  [7:0] in_data;
  reg        in_valid;
  reg        in_sop;
  reg        out_ready;
  wire [7:0] out_data;
  wire       out_valid;
  wire       out_irq;
  wire       out_overrun;

  msap_chip dut (
    .clk         (clk),
    .clk_brd     (clk_brd),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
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
  // Clocks: 88 MHz and 44 MHz, rising edges aligned
  // ===========================================================================

  localparam real HALF_CLK = 5.682;

  initial begin
    clk     = 1'b0;
    clk_brd = 1'b0;
    forever begin
      #(HALF_CLK) clk = 1'b1;
      clk_brd = !clk_brd;
      #(HALF_CLK) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Control outputs, at every CLK_BRD edge once reset has acted
  // ===========================================================================

  integer edges   = 0;
  integer judged  = 0;
  integer unknown = 0;
  integer bytes   = 0;
  reg     armed   = 1'b0;

  always @(posedge clk_brd) begin
    edges = edges + 1;
    if (armed) begin
      judged = judged + 1;
      if (^{out_valid, out_irq, out_overrun} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK unknown at edge %0d: out_valid %b out_irq %b out_overrun %b",
                   edges, out_valid, out_irq, out_overrun);
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        bytes = bytes + 1;
        if (^out_data === 1'bx)
          $display("XCHECK unknown out_data %b in byte %0d", out_data, bytes);
      end
    end
  end

  // ===========================================================================
  // Stimulus: reset, the memory clear, one status packet
  // ===========================================================================

  task send(input [7:0] value, input sop);
    begin
      @(posedge clk_brd);
      #1.0;
      in_valid = 1'b1;
      in_sop   = sop;
      in_data  = value;
      @(posedge clk_brd);
      #1.0;
      in_valid = 1'b0;
      in_sop   = 1'b0;
    end
  endtask

  initial begin
    rst_n     = 1'b1;
    in_data   = 8'h00;
    in_valid  = 1'b0;
    in_sop    = 1'b0;
    out_ready = 1'b1;
    repeat (3) @(posedge clk_brd);
    #3.0;
    if (!$test$plusargs("no_reset"))
      rst_n = 1'b0;
    repeat (4) @(posedge clk_brd);
    armed = 1'b1;
    #3.0;
    rst_n = 1'b1;
    repeat (1100) @(posedge clk_brd);
    send(8'h04, 1'b1);
    send(8'h02, 1'b0);
    repeat (400) @(posedge clk_brd);
    $display("XCHECK %0d edges judged, %0d unknown, %0d output bytes", judged, unknown, bytes);
    if (unknown == 0 && bytes == 10)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
