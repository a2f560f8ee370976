// =============================================================================
// stack_lane.sv: one stacking lane with its 24-term weighted sum
// =============================================================================

module stack_lane (
    input  logic         clk,
    input  logic         rst_n_clk,
    input  logic         scan_en,
    input  logic         sweep_busy,
    input  logic         record_load,
    input  logic [2:0]   load_bank,
    input  logic [239:0] record,
    input  logic [9:0]   base_index,
    input  logic [191:0] weights,
    output logic         read_valid,
    output logic [9:0]   read_address,
    input  logic [31:0]  read_word,
    output logic         stack_valid,
    output logic [20:0]  stack
);

    logic lane_clk;
    logic record_clk;

    // =========================================================================
    // Clock gates
    // =========================================================================
    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (sweep_busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    // =========================================================================
    // Node record
    // =========================================================================
    logic [239:0] delays;

    always_ff @(posedge record_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            delays <= '0;
        end else begin
            delays <= record;
        end
    end

    // =========================================================================
    // Slot counters
    // =========================================================================
    // The bank follows the crossbar rotation, and each run through the six
    // banks reads the next ring slot.
    logic       active;
    logic [2:0] bank;
    logic [2:0] bank_step;
    logic [1:0] ring_slot;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            active    <= 1'b0;
            bank      <= 3'd0;
            bank_step <= 3'd0;
            ring_slot <= 2'd0;
        end else if (record_load) begin
            active    <= 1'b1;
            bank      <= load_bank;
            bank_step <= 3'd0;
            ring_slot <= 2'd0;
        end else if (active) begin
            bank      <= (bank == 3'd5) ? 3'd0 : bank + 3'd1;
            bank_step <= (bank_step == 3'd5) ? 3'd0 : bank_step + 3'd1;
            if (bank_step == 3'd5) begin
                ring_slot <= ring_slot + 2'd1;
            end
            if (bank_step == 3'd5 && ring_slot == 2'd3) begin
                active <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Stage 0: ring address
    // =========================================================================
    logic [4:0] channel;
    logic [9:0] delay;
    logic [9:0] ring_index;
    logic       slot_first;
    logic       slot_last;

    assign channel    = {bank, ring_slot};
    assign delay      = delays[10 * channel +: 10];
    assign ring_index = base_index + delay;
    assign slot_first = (bank_step == 3'd0) && (ring_slot == 2'd0);
    assign slot_last  = (bank_step == 3'd5) && (ring_slot == 2'd3);

    logic [1:0] byte_select_s0;
    logic [4:0] channel_s0;
    logic       first_s0;
    logic       last_s0;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            read_valid     <= 1'b0;
            read_address   <= 10'd0;
            byte_select_s0 <= 2'd0;
            channel_s0     <= 5'd0;
            first_s0       <= 1'b0;
            last_s0        <= 1'b0;
        end else begin
            read_valid     <= active;
            read_address   <= {ring_slot, ring_index[9:2]};
            byte_select_s0 <= ring_index[1:0];
            channel_s0     <= channel;
            first_s0       <= slot_first;
            last_s0        <= slot_last;
        end
    end

    // =========================================================================
    // Stages 1 and 2: word in flight through the crossbar
    // =========================================================================
    logic       valid_s1;
    logic [1:0] byte_select_s1;
    logic [4:0] channel_s1;
    logic       first_s1;
    logic       last_s1;
    logic       valid_s2;
    logic [1:0] byte_select_s2;
    logic [4:0] channel_s2;
    logic       first_s2;
    logic       last_s2;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            valid_s1       <= 1'b0;
            byte_select_s1 <= 2'd0;
            channel_s1     <= 5'd0;
            first_s1       <= 1'b0;
            last_s1        <= 1'b0;
            valid_s2       <= 1'b0;
            byte_select_s2 <= 2'd0;
            channel_s2     <= 5'd0;
            first_s2       <= 1'b0;
            last_s2        <= 1'b0;
        end else begin
            valid_s1       <= read_valid;
            byte_select_s1 <= byte_select_s0;
            channel_s1     <= channel_s0;
            first_s1       <= first_s0;
            last_s1        <= last_s0;
            valid_s2       <= valid_s1;
            byte_select_s2 <= byte_select_s1;
            channel_s2     <= channel_s1;
            first_s2       <= first_s1;
            last_s2        <= last_s1;
        end
    end

    // =========================================================================
    // Stage 3: lane input register and weight
    // =========================================================================
    logic        valid_s3;
    logic [31:0] word_s3;
    logic [1:0]  byte_select_s3;
    logic [7:0]  weight_s3;
    logic        first_s3;
    logic        last_s3;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            valid_s3       <= 1'b0;
            word_s3        <= 32'd0;
            byte_select_s3 <= 2'd0;
            weight_s3      <= 8'd0;
            first_s3       <= 1'b0;
            last_s3        <= 1'b0;
        end else begin
            valid_s3       <= valid_s2;
            word_s3        <= read_word;
            byte_select_s3 <= byte_select_s2;
            weight_s3      <= weights[8 * channel_s2 +: 8];
            first_s3       <= first_s2;
            last_s3        <= last_s2;
        end
    end

    // =========================================================================
    // Stage 4: lane sample register
    // =========================================================================
    logic       valid_s4;
    logic [7:0] sample_s4;
    logic [7:0] weight_s4;
    logic       first_s4;
    logic       last_s4;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            valid_s4  <= 1'b0;
            sample_s4 <= 8'd0;
            weight_s4 <= 8'd0;
            first_s4  <= 1'b0;
            last_s4   <= 1'b0;
        end else begin
            valid_s4  <= valid_s3;
            sample_s4 <= word_s3[8 * byte_select_s3 +: 8];
            weight_s4 <= weight_s3;
            first_s4  <= first_s3;
            last_s4   <= last_s3;
        end
    end

    // =========================================================================
    // Stage 5: weighted sample
    // =========================================================================
    logic        valid_s5;
    logic [15:0] product_s5;
    logic        first_s5;
    logic        last_s5;

    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            valid_s5   <= 1'b0;
            product_s5 <= 16'd0;
            first_s5   <= 1'b0;
            last_s5    <= 1'b0;
        end else begin
            valid_s5   <= valid_s4;
            product_s5 <= sample_s4 * weight_s4;
            first_s5   <= first_s4;
            last_s5    <= last_s4;
        end
    end

    // =========================================================================
    // Stage 6: sum of the slot
    // =========================================================================
    // The sum is complete in the cycle after the slot's last product and is
    // overwritten by the next slot's first product one cycle later.
    always_ff @(posedge lane_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            stack       <= 21'd0;
            stack_valid <= 1'b0;
        end else begin
            stack_valid <= valid_s5 && last_s5;
            if (valid_s5 && first_s5) begin
                stack <= {5'd0, product_s5};
            end else if (valid_s5) begin
                stack <= stack + {5'd0, product_s5};
            end
        end
    end

endmodule
