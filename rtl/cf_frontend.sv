// =============================================================================
// cf_frontend.sv: sample energies, STA/LTA averages and CF of each step
// =============================================================================

module cf_frontend (
    input  logic         clk,
    input  logic         rst_n_clk,
    input  logic         scan_en,
    input  logic         rx_valid,
    input  logic [7:0]   rx_data,
    input  logic [7:0]   rx_type,
    input  logic [6:0]   rx_index,
    input  logic         rx_last,
    // A cut packet needs no action: its energies are overwritten by the next
    // whole sample packet before any step reads them.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         rx_abort,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [191:0] reg_weights,
    input  logic [20:0]  reg_threshold,
    input  logic [7:0]   reg_holdoff,
    input  logic [10:0]  reg_nodes_m1,
    input  logic [3:0]   reg_sta_shift,
    input  logic [3:0]   reg_lta_shift,
    input  logic         step_take,
    output logic         step_valid,
    output logic [31:0]  step_number,
    output logic [191:0] step_cf,
    output logic [191:0] step_weights,
    output logic [20:0]  step_threshold,
    output logic [7:0]   step_holdoff,
    output logic [10:0]  step_nodes_m1,
    output logic [31:0]  steps_accepted,
    output logic         lost
);

    localparam logic [1:0] COMPONENT_Z = 2'd0;
    localparam logic [1:0] COMPONENT_N = 2'd1;
    localparam logic [1:0] COMPONENT_E = 2'd2;

    // =========================================================================
    // Sample bytes
    // =========================================================================
    logic        sample_packet;
    logic        packet_start;
    logic        sample_byte;
    logic        sample_complete;
    logic [1:0]  byte_position;
    logic [1:0]  component;
    logic [3:0]  level;
    logic        upper_clk;
    logic [15:0] sample_upper;

    assign sample_packet   = rx_type == 8'h01;
    assign packet_start    = rx_valid && (rx_index == 7'd0);
    assign sample_byte     = rx_valid && sample_packet && (rx_index != 7'd0);
    assign sample_complete = sample_byte && (byte_position == 2'd2);

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            byte_position <= 2'd0;
            component     <= COMPONENT_Z;
            level         <= 4'd0;
        end else if (packet_start) begin
            byte_position <= 2'd0;
            component     <= COMPONENT_Z;
            level         <= 4'd0;
        end else if (sample_complete) begin
            byte_position <= 2'd0;
            if (component == COMPONENT_E) begin
                component <= COMPONENT_Z;
                level     <= level + 4'd1;
            end else begin
                component <= component + 2'd1;
            end
        end else if (sample_byte) begin
            byte_position <= byte_position + 2'd1;
        end
    end

    clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (sample_byte && !sample_complete),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            sample_upper <= 16'd0;
        end else begin
            sample_upper <= {sample_upper[7:0], rx_data};
        end
    end

    // =========================================================================
    // Squarer stage 1: magnitude
    // =========================================================================
    logic [23:0] sample_word;
    logic        magnitude_clk;
    logic        magnitude_valid;
    logic [23:0] magnitude;
    logic [3:0]  magnitude_level;
    logic [1:0]  magnitude_component;

    assign sample_word = {sample_upper, rx_data};

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (sample_complete),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            magnitude           <= 24'd0;
            magnitude_level     <= 4'd0;
            magnitude_component <= COMPONENT_Z;
        end else begin
            magnitude           <= sample_word[23] ? 24'd0 - sample_word : sample_word;
            magnitude_level     <= level;
            magnitude_component <= component;
        end
    end

    // =========================================================================
    // Squarer stage 2: partial products
    // =========================================================================
    // The magnitude is split into 12-bit halves h and l, and one multiplier
    // forms h * h, h * l and l * l in three cycles. Samples complete at least
    // six cycles apart, so the magnitude holds still meanwhile.
    logic        pass_high;
    logic        pass_cross;
    logic        pass_low;
    logic [11:0] factor_left;
    logic [11:0] factor_right;
    logic [23:0] product;
    logic        high_clk;
    logic        cross_clk;
    logic        low_clk;
    logic [22:0] high_square;
    logic [23:0] cross_product;
    logic [23:0] low_square;

    assign pass_high    = magnitude_valid;
    assign factor_left  = pass_low ? magnitude[11:0] : magnitude[23:12];
    assign factor_right = pass_high ? magnitude[23:12] : magnitude[11:0];
    assign product      = factor_left * factor_right;

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (pass_high),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (pass_cross),
        .test_enable (scan_en),
        .gated_clk   (cross_clk)
    );

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (pass_low),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    // h * h is at most 2^22, because h reaches 2^11 only for a magnitude of
    // exactly 2^23.
    always_ff @(posedge high_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            high_square <= 23'd0;
        end else begin
            high_square <= product[22:0];
        end
    end

    always_ff @(posedge cross_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            cross_product <= 24'd0;
        end else begin
            cross_product <= product;
        end
    end

    always_ff @(posedge low_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            low_square <= 24'd0;
        end else begin
            low_square <= product;
        end
    end

    // =========================================================================
    // Squarer stage 3: square
    // =========================================================================
    // l * l stays below 2^24, so h * h and l * l sit side by side.
    logic        product_valid;
    logic        square_clk;
    logic        square_valid;
    logic [46:0] square;
    logic [3:0]  square_level;
    logic [1:0]  square_component;

    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            square           <= 47'd0;
            square_level     <= 4'd0;
            square_component <= COMPONENT_Z;
        end else begin
            square           <= {high_square, low_square} + {10'd0, cross_product, 13'd0};
            square_level     <= magnitude_level;
            square_component <= magnitude_component;
        end
    end

    // =========================================================================
    // Squarer stage 4: energy
    // =========================================================================
    logic        north_clk;
    logic [46:0] north_square;
    logic [31:0] horizontal_energy;
    logic        energy_clk;
    logic        energy_valid;
    logic [31:0] energy_value;
    logic [4:0]  energy_channel;

    clock_gate u_north_gate (
        .clk         (clk),
        .enable      (square_valid && (square_component == COMPONENT_N)),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    always_ff @(posedge north_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            north_square <= 47'd0;
        end else begin
            north_square <= square;
        end
    end

    assign horizontal_energy = 32'(({1'b0, north_square} + {1'b0, square}) >> 16);

    clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (square_valid && (square_component != COMPONENT_N)),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            energy_value   <= 32'd0;
            energy_channel <= 5'd0;
        end else begin
            energy_value   <= (square_component == COMPONENT_Z) ? square[46:15] : horizontal_energy;
            energy_channel <= {square_level, square_component == COMPONENT_E};
        end
    end

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            magnitude_valid <= 1'b0;
            pass_cross      <= 1'b0;
            pass_low        <= 1'b0;
            product_valid   <= 1'b0;
            square_valid    <= 1'b0;
            energy_valid    <= 1'b0;
        end else begin
            magnitude_valid <= sample_complete;
            pass_cross      <= pass_high;
            pass_low        <= pass_cross;
            product_valid   <= pass_low;
            square_valid    <= product_valid;
            energy_valid    <= square_valid && (square_component != COMPONENT_N);
        end
    end

    // =========================================================================
    // Energy buffer
    // =========================================================================
    // The buffer holds one packet, and the next packet starts overwriting it
    // while the averages still read it. Channel c is fetched in cycle 2c after
    // the last byte, the last energy is in place by cycle 7, and the next
    // packet writes channel c no sooner than the end of cycle 14 + 9c, so
    // every fetch falls between the two.
    logic [23:0][31:0] energy_buffer;

    for (genvar channel = 0; channel < 24; channel++) begin : g_energy
        logic        channel_clk;
        logic [31:0] energy;

        clock_gate u_channel_gate (
            .clk         (clk),
            .enable      (energy_valid && (energy_channel == 5'(channel))),
            .test_enable (scan_en),
            .gated_clk   (channel_clk)
        );

        always_ff @(posedge channel_clk or negedge rst_n_clk) begin
            if (!rst_n_clk) begin
                energy <= 32'd0;
            end else begin
                energy <= energy_value;
            end
        end

        assign energy_buffer[channel] = energy;
    end

    // =========================================================================
    // Step acceptance
    // =========================================================================
    logic       sample_done;
    logic       computing;
    logic       step_busy;
    logic       accept;
    logic       snapshot_clk;
    logic [3:0] sta_shift;
    logic [3:0] lta_shift;

    assign sample_done = rx_valid && rx_last && sample_packet;
    assign step_busy   = computing || (step_valid && !step_take);
    assign accept      = sample_done && !step_busy;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            lost <= 1'b0;
        end else begin
            lost <= sample_done && step_busy;
        end
    end

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // The step number wraps after 2^32 steps.
    always_ff @(posedge snapshot_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            step_weights   <= 192'd0;
            step_threshold <= 21'd0;
            step_holdoff   <= 8'd0;
            step_nodes_m1  <= 11'd0;
            sta_shift      <= 4'd0;
            lta_shift      <= 4'd0;
            step_number    <= 32'd0;
            steps_accepted <= 32'd0;
        end else begin
            step_weights   <= reg_weights;
            step_threshold <= reg_threshold;
            step_holdoff   <= reg_holdoff;
            step_nodes_m1  <= reg_nodes_m1;
            sta_shift      <= reg_sta_shift;
            lta_shift      <= reg_lta_shift;
            step_number    <= steps_accepted;
            steps_accepted <= steps_accepted + 32'd1;
        end
    end

    // =========================================================================
    // Average update
    // =========================================================================
    // The 48 averages form one ring, STA and LTA of channel 0 first, that
    // turns once a step. The head ring[0] leaves for two pending registers
    // while its difference and step are formed, and comes back updated into
    // the tail ring[47]. The ring thus has 50 places, and 50 turns bring every
    // average home with the two spare places back in the pending registers.
    logic                rotating;
    logic [5:0]          rotation_count;
    logic                difference_valid;
    logic                fetch;
    logic [4:0]          fetch_channel;
    logic                fetch_clk;
    logic [31:0]         energy_fetched;
    logic                ring_clk;
    logic [47:0][39:0]   ring;
    logic [39:0]         first_pending;
    logic [39:0]         second_pending;
    logic signed [40:0]  difference;
    logic [3:0]          difference_shift;
    logic [39:0]         update_step;
    logic [39:0]         updated;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            rotating       <= 1'b0;
            rotation_count <= 6'd0;
        end else if (accept) begin
            rotating       <= 1'b1;
            rotation_count <= 6'd0;
        end else if (rotating) begin
            rotating       <= rotation_count != 6'd49;
            rotation_count <= rotation_count + 6'd1;
        end
    end

    assign difference_valid = rotating && (rotation_count < 6'd48);

    // Channel c is fetched in the cycle before its STA reaches the head.
    assign fetch = accept || (rotating && rotation_count[0] && (rotation_count < 6'd46));

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            fetch_channel <= 5'd0;
        end else if (fetch) begin
            fetch_channel <= (fetch_channel == 5'd23) ? 5'd0 : fetch_channel + 5'd1;
        end
    end

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            energy_fetched <= 32'd0;
        end else begin
            energy_fetched <= energy_buffer[fetch_channel];
        end
    end

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (rotating),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    assign updated = second_pending + update_step;

    always_ff @(posedge ring_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            ring             <= '0;
            first_pending    <= 40'd0;
            second_pending   <= 40'd0;
            difference       <= 41'sd0;
            difference_shift <= 4'd0;
            update_step      <= 40'd0;
        end else begin
            ring             <= {updated, ring[47:1]};
            first_pending    <= ring[0];
            second_pending   <= first_pending;
            difference       <= {1'b0, energy_fetched, 8'd0} - {1'b0, ring[0]};
            difference_shift <= rotation_count[0] ? lta_shift : sta_shift;
            update_step      <= 40'(difference >>> difference_shift);
        end
    end

    // Update pipeline tags
    logic shift_valid;
    logic shift_lta;
    logic add_valid;
    logic add_lta;
    logic tap_valid;
    logic tap_lta;
    logic tap_last;
    logic ratio_valid;
    logic ratio_last;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            shift_valid <= 1'b0;
            shift_lta   <= 1'b0;
            add_valid   <= 1'b0;
            add_lta     <= 1'b0;
            tap_valid   <= 1'b0;
            tap_lta     <= 1'b0;
            tap_last    <= 1'b0;
            ratio_valid <= 1'b0;
            ratio_last  <= 1'b0;
        end else begin
            shift_valid <= difference_valid;
            shift_lta   <= rotation_count[0];
            add_valid   <= shift_valid;
            add_lta     <= shift_lta;
            tap_valid   <= add_valid;
            tap_lta     <= add_lta;
            tap_last    <= add_valid && !shift_valid;
            ratio_valid <= tap_valid && tap_lta;
            ratio_last  <= tap_last;
        end
    end

    // =========================================================================
    // Logarithm
    // =========================================================================
    function automatic logic [3:0] mantissa_table(input logic [3:0] mantissa);
        case (mantissa)
            4'd0:    return 4'd0;
            4'd1:    return 4'd1;
            4'd2:    return 4'd3;
            4'd3:    return 4'd4;
            4'd4:    return 4'd5;
            4'd5:    return 4'd6;
            4'd6:    return 4'd7;
            4'd7:    return 4'd8;
            4'd8:    return 4'd9;
            4'd9:    return 4'd10;
            4'd10:   return 4'd11;
            4'd11:   return 4'd12;
            4'd12:   return 4'd13;
            4'd13:   return 4'd14;
            default: return 4'd15;
        endcase
    endfunction

    // L(0) and L(1) both come out as 0, from position 0 and mantissa 0.
    function automatic logic [9:0] log_value(input logic [39:0] value);
        logic [5:0] position;
        logic [3:0] mantissa;
        position = 6'd0;
        for (int bit_index = 1; bit_index < 40; bit_index++) begin
            if (value[bit_index]) begin
                position = 6'(bit_index);
            end
        end
        mantissa = 4'({value, 4'd0} >> position);
        return {position, mantissa_table(mantissa)};
    endfunction

    logic       log_clk;
    logic [9:0] sta_log;
    logic [9:0] lta_log;
    logic       sta_greater;

    clock_gate u_log_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (log_clk)
    );

    // An updated average sits in the tail for one cycle. When the LTA of a
    // channel is there, its STA is one place further on.
    always_ff @(posedge log_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            sta_log     <= 10'd0;
            lta_log     <= 10'd0;
            sta_greater <= 1'b0;
        end else if (tap_lta) begin
            lta_log     <= log_value(ring[47]);
            sta_greater <= ring[46] > ring[47];
        end else begin
            sta_log <= log_value(ring[47]);
        end
    end

    // =========================================================================
    // CF values
    // =========================================================================
    logic [9:0] log_ratio;
    logic [7:0] cf_value;
    logic       cf_clk;

    assign log_ratio = sta_log - lta_log;
    assign cf_value  = !sta_greater ? 8'd0 : (log_ratio > 10'd255) ? 8'd255 : log_ratio[7:0];

    clock_gate u_cf_gate (
        .clk         (clk),
        .enable      (ratio_valid),
        .test_enable (scan_en),
        .gated_clk   (cf_clk)
    );

    always_ff @(posedge cf_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            step_cf <= 192'd0;
        end else begin
            step_cf <= {cf_value, step_cf[191:8]};
        end
    end

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            computing  <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            if (accept) begin
                computing <= 1'b1;
            end else if (ratio_valid && ratio_last) begin
                computing <= 1'b0;
            end

            if (ratio_valid && ratio_last) begin
                step_valid <= 1'b1;
            end else if (step_take) begin
                step_valid <= 1'b0;
            end
        end
    end

endmodule
