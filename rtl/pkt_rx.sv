// =============================================================================
// pkt_rx.sv: board input registers, board phase and packet framing
// =============================================================================

module pkt_rx (
    input  logic       clk,
    input  logic       clk_brd,
    input  logic       rst_n_clk,
    input  logic       rst_n_brd,
    input  logic [7:0] in_data,
    input  logic       in_valid,
    input  logic       in_sop,
    input  logic       rx_enable,
    output logic       brd_phase,
    output logic       rx_valid,
    output logic [7:0] rx_data,
    output logic [7:0] rx_type,
    output logic [6:0] rx_index,
    output logic       rx_last,
    output logic       rx_abort,
    output logic       rx_drop
);

    // =========================================================================
    // Board input registers (CLK_BRD)
    // =========================================================================
    logic [7:0] board_data;
    logic       board_valid;
    logic       board_sop;
    logic       board_toggle;

    always_ff @(posedge clk_brd or negedge rst_n_brd) begin
        if (!rst_n_brd) begin
            board_data   <= 8'd0;
            board_valid  <= 1'b0;
            board_sop    <= 1'b0;
            board_toggle <= 1'b0;
        end else begin
            board_data   <= in_data;
            board_valid  <= in_valid;
            board_sop    <= in_sop;
            board_toggle <= !board_toggle;
        end
    end

    // =========================================================================
    // Board phase (CLK)
    // =========================================================================
    // board_toggle flips at every CLK_BRD edge, and toggle_sampled copies it
    // at every CLK edge, so the two differ only in the first CLK cycle after a
    // CLK_BRD edge. brd_phase registers that difference and is therefore high
    // in the second CLK cycle, which ends on the next CLK_BRD edge. Board
    // registers hold still through that cycle, and a CLK register written at
    // its end is sampled by exactly one CLK_BRD edge. While CLK_BRD is in reset
    // the toggle stands still and every transfer stays idle.
    logic toggle_sampled;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            toggle_sampled <= 1'b0;
            brd_phase      <= 1'b0;
        end else begin
            toggle_sampled <= board_toggle;
            brd_phase      <= board_toggle ^ toggle_sampled;
        end
    end

    // =========================================================================
    // Packet framing
    // =========================================================================
    logic       board_byte;
    logic       type_known;
    logic [6:0] last_index;
    logic       packet_open;
    logic       abort_pending;

    assign board_byte = brd_phase && board_valid;
    assign type_known = (board_data >= 8'h01) && (board_data <= 8'h04);

    always_comb begin
        case (rx_type)
            8'h01:   last_index = 7'd108;
            8'h02:   last_index = 7'd2;
            8'h03:   last_index = 7'd32;
            default: last_index = 7'd1;
        endcase
    end

    // A new packet that cuts an open one short and is itself of unknown type
    // makes two malformed packets, so its own abort follows one cycle later.
    // The next byte is at least two cycles away.
    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            packet_open   <= 1'b0;
            abort_pending <= 1'b0;
            rx_valid      <= 1'b0;
            rx_data       <= 8'd0;
            rx_type       <= 8'd0;
            rx_index      <= 7'd0;
            rx_last       <= 1'b0;
            rx_abort      <= 1'b0;
            rx_drop       <= 1'b0;
        end else begin
            abort_pending <= 1'b0;
            rx_valid      <= 1'b0;
            rx_last       <= 1'b0;
            rx_abort      <= abort_pending;
            rx_drop       <= 1'b0;

            if (board_byte) begin
                rx_data <= board_data;
            end

            if (board_byte && !rx_enable) begin
                rx_drop <= 1'b1;
            end else if (board_byte && board_sop) begin
                rx_abort      <= packet_open || !type_known;
                abort_pending <= packet_open && !type_known;
                packet_open   <= type_known;
                if (type_known) begin
                    rx_valid <= 1'b1;
                    rx_type  <= board_data;
                    rx_index <= 7'd0;
                end
            end else if (board_byte && packet_open) begin
                rx_valid <= 1'b1;
                rx_index <= rx_index + 7'd1;
                if (rx_index + 7'd1 == last_index) begin
                    rx_last     <= 1'b1;
                    packet_open <= 1'b0;
                end
            end else if (board_byte) begin
                rx_drop <= 1'b1;
            end
        end
    end

endmodule
