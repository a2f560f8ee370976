// =============================================================================
// event_pkt.sv: event queue, status packets and board output stage
// =============================================================================

module event_pkt (
    input  logic        clk,
    input  logic        clk_brd,
    input  logic        rst_n_clk,
    // The pin registers use rst_n_brd as a synchronous reset, the rest of
    // the CLK_BRD stage as an asynchronous one.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n_brd,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic        brd_phase,
    input  logic        out_ready,
    input  logic        event_valid,
    input  logic [31:0] event_step,
    input  logic [10:0] event_node,
    input  logic [20:0] event_peak,
    input  logic        ctl_clear_overrun,
    input  logic        ctl_status,
    input  logic [31:0] steps_accepted,
    input  logic [15:0] count_dropped,
    input  logic [15:0] count_malformed,
    input  logic [7:0]  count_lost,
    input  logic        lost,
    output logic [7:0]  out_data,
    output logic        out_valid,
    output logic        out_irq,
    output logic        out_overrun
);

    // =========================================================================
    // Queue admission
    // =========================================================================
    // An event and a status request in the same cycle both enter, the event
    // first.
    logic [2:0]  packet_count;
    logic [1:0]  write_pointer;
    logic        event_accept;
    logic        status_accept;
    logic        event_drop;
    logic        status_drop;
    logic [1:0]  status_slot;
    logic [71:0] event_payload;
    logic [71:0] status_payload;

    assign event_accept   = event_valid && (packet_count != 3'd4);
    assign status_accept  = ctl_status && (event_accept ? (packet_count <= 3'd2) : (packet_count != 3'd4));
    assign event_drop     = event_valid && !event_accept;
    assign status_drop    = ctl_status && !status_accept;
    assign status_slot    = write_pointer + {1'b0, event_accept};
    assign event_payload  = {event_step, 5'd0, event_node, 3'd0, event_peak};
    assign status_payload = {steps_accepted, count_dropped, count_malformed, count_lost};

    // =========================================================================
    // Overrun flag
    // =========================================================================
    // A clear and a new cause in the same cycle leave the flag set.
    logic overrun_flag;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            overrun_flag <= 1'b0;
        end else begin
            overrun_flag <= (overrun_flag && !ctl_clear_overrun) || lost || event_drop || status_drop;
        end
    end

    // =========================================================================
    // Packet store
    // =========================================================================
    // Each entry holds a status flag and the nine bytes after the type byte.
    logic [3:0][72:0] entries;

    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
        logic        entry_clk;
        logic        event_here;
        logic        status_here;
        logic [72:0] entry;

        assign event_here  = event_accept && (write_pointer == 2'(slot));
        assign status_here = status_accept && (status_slot == 2'(slot));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (event_here || status_here),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n_clk) begin
            if (!rst_n_clk) begin
                entry <= 73'd0;
            end else if (status_here) begin
                entry <= {1'b1, status_payload};
            end else begin
                entry <= {1'b0, event_payload};
            end
        end

        assign entries[slot] = entry;
    end

    // =========================================================================
    // Refill of the output stage
    // =========================================================================
    // The output stage is read and refilled only in brd_phase cycles. A byte
    // is sent only while the stage and the byte in flight hold at most one
    // byte together, because the byte sent now lands at the next CLK_BRD edge
    // and no take can be counted on before then. The loop spans three CLK_BRD
    // cycles, so the stage passes at most two bytes in three cycles.
    logic        second_valid;
    logic [1:0]  read_pointer;
    logic [3:0]  byte_index;
    logic [72:0] head_entry;
    logic [79:0] head_bytes;
    logic [7:0]  head_byte;
    logic [1:0]  stage_used;
    logic        refill_send;
    logic        packet_sent;
    logic [2:0]  packet_count_next;
    logic        refill_valid;
    logic [7:0]  refill_data;
    logic        queue_waiting;
    logic        overrun_board;

    assign head_entry   = entries[read_pointer];
    assign head_bytes   = {head_entry[72] ? 8'h82 : 8'h81, head_entry[71:0]};
    assign head_byte    = head_bytes[8 * (4'd9 - byte_index) +: 8];
    assign stage_used   = {1'b0, out_valid} + {1'b0, second_valid} + {1'b0, refill_valid};
    assign refill_send  = brd_phase && (packet_count != 3'd0) && (stage_used <= 2'd1);
    assign packet_sent  = refill_send && (byte_index == 4'd9);

    assign packet_count_next = packet_count
                             + {2'd0, event_accept}
                             + {2'd0, status_accept}
                             - {2'd0, packet_sent};

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            packet_count  <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            byte_index    <= 4'd0;
        end else begin
            packet_count  <= packet_count_next;
            write_pointer <= write_pointer + {1'b0, event_accept} + {1'b0, status_accept};
            if (packet_sent) begin
                read_pointer <= read_pointer + 2'd1;
                byte_index   <= 4'd0;
            end else if (refill_send) begin
                byte_index <= byte_index + 4'd1;
            end
        end
    end

    // Board-bound registers change only at the end of a brd_phase cycle.
    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            refill_valid  <= 1'b0;
            refill_data   <= 8'd0;
            queue_waiting <= 1'b0;
            overrun_board <= 1'b0;
        end else if (brd_phase) begin
            refill_valid  <= refill_send;
            queue_waiting <= packet_count_next != 3'd0;
            overrun_board <= overrun_flag;
            if (refill_send) begin
                refill_data <= head_byte;
            end
        end
    end

    // =========================================================================
    // Output stage (CLK_BRD)
    // =========================================================================
    // out_ready comes straight from its pad, so a byte leaves at the same
    // edge that sees it taken. The pin registers take their reset at a
    // CLK_BRD edge and never change between edges.
    logic       taken;
    logic       head_free;
    logic       out_valid_next;
    logic       second_valid_next;
    logic [7:0] second_data;

    assign taken             = out_valid && out_ready;
    assign head_free         = !out_valid || taken;
    assign out_valid_next    = head_free ? (second_valid || refill_valid) : 1'b1;
    assign second_valid_next = head_free ? (second_valid && refill_valid) : (second_valid || refill_valid);

    always_ff @(posedge clk_brd) begin
        if (!rst_n_brd) begin
            out_data    <= 8'd0;
            out_valid   <= 1'b0;
            out_irq     <= 1'b0;
            out_overrun <= 1'b0;
        end else begin
            out_valid   <= out_valid_next;
            out_irq     <= queue_waiting || out_valid_next || second_valid_next;
            out_overrun <= overrun_board;
            if (head_free && second_valid) begin
                out_data <= second_data;
            end else if (head_free && refill_valid) begin
                out_data <= refill_data;
            end
        end
    end

    always_ff @(posedge clk_brd or negedge rst_n_brd) begin
        if (!rst_n_brd) begin
            second_valid <= 1'b0;
            second_data  <= 8'd0;
        end else begin
            second_valid <= second_valid_next;
            if (refill_valid) begin
                second_data <= refill_data;
            end
        end
    end

endmodule
