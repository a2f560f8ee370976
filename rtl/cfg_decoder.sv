// =============================================================================
// cfg_decoder.sv: register file, record staging, commands and error counters
// =============================================================================

module cfg_decoder (
    input  logic         clk,
    input  logic         rst_n_clk,
    input  logic         scan_en,
    input  logic         rx_valid,
    input  logic [7:0]   rx_data,
    input  logic [7:0]   rx_type,
    input  logic [6:0]   rx_index,
    input  logic         rx_last,
    input  logic         rx_abort,
    input  logic         rx_drop,
    input  logic         lost,
    input  logic         rec_done,
    output logic [191:0] reg_weights,
    output logic [20:0]  reg_threshold,
    output logic [7:0]   reg_holdoff,
    output logic [10:0]  reg_nodes_m1,
    output logic [3:0]   reg_sta_shift,
    output logic [3:0]   reg_lta_shift,
    output logic         rec_valid,
    output logic [10:0]  rec_node,
    output logic [239:0] rec_delays,
    output logic         ctl_clear_overrun,
    output logic         ctl_status,
    output logic         ctl_clear_counters,
    output logic [15:0]  count_dropped,
    output logic [15:0]  count_malformed,
    output logic [7:0]   count_lost
);

    // =========================================================================
    // Packet decode
    // =========================================================================
    logic write_packet;
    logic record_packet;
    logic control_packet;
    logic write_done;
    logic record_done;
    logic control_done;

    assign write_packet   = rx_valid && (rx_type == 8'h02);
    assign record_packet  = rx_valid && (rx_type == 8'h03);
    assign control_packet = rx_valid && (rx_type == 8'h04);
    assign write_done     = write_packet && rx_last;
    assign record_done    = record_packet && rx_last;
    assign control_done   = control_packet && rx_last;

    // =========================================================================
    // Register write
    // =========================================================================
    logic [7:0]       write_address;
    logic             address_valid;
    logic             register_write;
    logic [23:0][7:0] weights;

    assign address_valid  = write_address[7:5] == 3'd0;
    assign register_write = write_done && address_valid;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            write_address <= 8'd0;
        end else if (write_packet && (rx_index == 7'd1)) begin
            write_address <= rx_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            weights       <= {24{8'h01}};
            reg_threshold <= 21'h1F_FFFF;
            reg_holdoff   <= 8'h00;
            reg_nodes_m1  <= 11'h7FF;
            reg_sta_shift <= 4'h3;
            reg_lta_shift <= 4'h7;
        end else if (register_write) begin
            for (int channel = 0; channel < 24; channel++) begin
                if (write_address[4:0] == 5'(channel)) begin
                    weights[channel] <= rx_data;
                end
            end
            case (write_address[4:0])
                5'h18:   reg_threshold[7:0]   <= rx_data;
                5'h19:   reg_threshold[15:8]  <= rx_data;
                5'h1A:   reg_threshold[20:16] <= rx_data[4:0];
                5'h1B:   reg_holdoff          <= rx_data;
                5'h1C:   reg_nodes_m1[7:0]    <= rx_data;
                5'h1D:   reg_nodes_m1[10:8]   <= rx_data[2:0];
                5'h1E:   reg_sta_shift        <= rx_data[3:0];
                5'h1F:   reg_lta_shift        <= rx_data[3:0];
                default: ;
            endcase
        end
    end

    assign reg_weights = weights;

    // =========================================================================
    // Delay record staging
    // =========================================================================
    logic        record_byte;
    logic        record_clk;
    logic [2:0]  node_high;
    logic [7:0]  node_low;
    logic        node_valid;

    assign record_byte = record_packet && (rx_index >= 7'd3);

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_byte),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            rec_delays <= 240'd0;
        end else begin
            rec_delays <= {rec_delays[231:0], rx_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            node_high  <= 3'd0;
            node_low   <= 8'd0;
            node_valid <= 1'b0;
        end else if (record_packet && (rx_index == 7'd1)) begin
            node_high  <= rx_data[2:0];
            node_valid <= rx_data[7:3] == 5'd0;
        end else if (record_packet && (rx_index == 7'd2)) begin
            node_low <= rx_data;
        end
    end

    // node_seq commits within three cycles of rec_valid, and the next record
    // shifts into rec_delays no sooner than eight cycles after this one's last
    // byte, so the staging register needs no second copy.
    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            rec_valid <= 1'b0;
            rec_node  <= 11'd0;
        end else if (record_done && node_valid) begin
            rec_valid <= 1'b1;
            rec_node  <= {node_high, node_low};
        end else if (rec_done) begin
            rec_valid <= 1'b0;
        end
    end

    // =========================================================================
    // Control commands
    // =========================================================================
    logic command_valid;

    assign command_valid = rx_data[7:3] == 5'd0;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            ctl_clear_overrun  <= 1'b0;
            ctl_status         <= 1'b0;
            ctl_clear_counters <= 1'b0;
        end else begin
            ctl_clear_overrun  <= control_done && command_valid && rx_data[0];
            ctl_status         <= control_done && command_valid && rx_data[1];
            ctl_clear_counters <= control_done && command_valid && rx_data[2];
        end
    end

    // =========================================================================
    // Error counters
    // =========================================================================
    // The clear comes one cycle after the command, so a status packet asked
    // for by the same command still reads the old counts. An error in the
    // clear cycle is counted after the clear.
    logic malformed;

    assign malformed = rx_abort
                     || (write_done && !address_valid)
                     || (record_done && !node_valid)
                     || (control_done && !command_valid);

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            count_dropped   <= 16'd0;
            count_malformed <= 16'd0;
            count_lost      <= 8'd0;
        end else if (ctl_clear_counters) begin
            count_dropped   <= {15'd0, rx_drop};
            count_malformed <= {15'd0, malformed};
            count_lost      <= {7'd0, lost};
        end else begin
            if (rx_drop && (count_dropped != 16'hFFFF)) begin
                count_dropped <= count_dropped + 16'd1;
            end
            if (malformed && (count_malformed != 16'hFFFF)) begin
                count_malformed <= count_malformed + 16'd1;
            end
            if (lost && (count_lost != 8'hFF)) begin
                count_lost <= count_lost + 8'd1;
            end
        end
    end

endmodule
