// =============================================================================
// ring_writer.sv: CF bytes of each step into the rings
// =============================================================================

module ring_writer (
    input  logic         clk,
    input  logic         rst_n_clk,
    input  logic         step_valid,
    input  logic [9:0]   step_index,
    input  logic [191:0] step_cf,
    input  logic         sweep_busy,
    output logic         step_take,
    output logic         ring_clear_done,
    output logic         write_enable,
    output logic [9:0]   write_address,
    output logic [3:0]   write_mask,
    output logic [47:0]  write_bytes
);

    // =========================================================================
    // Sequence
    // =========================================================================
    logic       clearing;
    logic [9:0] clear_address;
    logic       writing;
    logic [1:0] ring_slot;
    logic       write_start;
    logic       write_next;

    assign ring_clear_done = !clearing;
    assign write_start     = step_valid && !clearing && !writing && !sweep_busy;
    assign write_next      = writing && (ring_slot != 2'd3);

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            clearing      <= 1'b1;
            clear_address <= 10'd0;
            writing       <= 1'b0;
            ring_slot     <= 2'd0;
            step_take     <= 1'b0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 10'd1;
            end
            if (clearing && clear_address == 10'd1023) begin
                clearing <= 1'b0;
            end

            if (write_start) begin
                writing   <= 1'b1;
                ring_slot <= 2'd0;
            end else if (write_next) begin
                ring_slot <= ring_slot + 2'd1;
            end else begin
                writing <= 1'b0;
            end
            step_take <= writing && (ring_slot == 2'd2);
        end
    end

    // =========================================================================
    // Bank write port
    // =========================================================================
    // Each bank takes the byte of ring slot r in cycle r of the write, so the
    // four cycles store channels 4b to 4b + 3 of every bank b.
    logic [1:0]  next_slot;
    logic [47:0] slot_bytes;

    assign next_slot = write_start ? 2'd0 : ring_slot + 2'd1;

    for (genvar b = 0; b < 6; b++) begin : g_bank
        assign slot_bytes[8 * b +: 8] = step_cf[32 * b + 8 * int'(next_slot) +: 8];
    end

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            write_enable  <= 1'b0;
            write_address <= 10'd0;
            write_mask    <= 4'd0;
            write_bytes   <= 48'd0;
        end else if (clearing) begin
            write_enable  <= 1'b1;
            write_address <= clear_address;
            write_mask    <= 4'b1111;
            write_bytes   <= 48'd0;
        end else if (write_start || write_next) begin
            write_enable  <= 1'b1;
            write_address <= {next_slot, step_index[9:2]};
            write_mask    <= 4'b0001 << step_index[1:0];
            write_bytes   <= slot_bytes;
        end else begin
            write_enable  <= 1'b0;
        end
    end

endmodule
