// =============================================================================
// node_seq.sv: sweep control, delay-table reads and record commits
// =============================================================================

module node_seq #(
    parameter int LANES = 6
) (
    input  logic               clk,
    input  logic               rst_n_clk,
    input  logic               scan_en,
    input  logic               step_take,
    input  logic [9:0]         step_index,
    input  logic [191:0]       step_weights,
    input  logic [10:0]        step_nodes_m1,
    input  logic               rec_valid,
    input  logic [10:0]        rec_node,
    input  logic [239:0]       rec_delays,
    output logic               rec_done,
    input  logic               ring_clear_done,
    output logic               rx_enable,
    input  logic               sweep_done,
    output logic               sweep_busy,
    output logic [2:0]         rotation,
    output logic [LANES-1:0]   record_load,
    output logic [2:0]         load_bank,
    output logic [239:0]       record,
    output logic [9:0]         base_index,
    output logic [191:0]       work_weights,
    output logic [10:0]        work_nodes_m1,
    output logic               table_enable,
    output logic               table_write,
    output logic               table_read,
    output logic [10:0]        table_address,
    output logic [239:0]       table_write_data,
    input  logic [239:0]       table_read_data
);

    // =========================================================================
    // Working registers of the sweep
    // =========================================================================
    logic work_clk;

    clock_gate u_work_gate (
        .clk         (clk),
        .enable      (step_take),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            work_weights  <= '0;
            work_nodes_m1 <= 11'd0;
            base_index    <= 10'd0;
        end else begin
            work_weights  <= step_weights;
            work_nodes_m1 <= step_nodes_m1;
            base_index    <= step_index + 10'd1;
        end
    end

    // =========================================================================
    // Sweep schedule
    // =========================================================================
    // Lane l takes its next node in frame cycle 4l of every 24-cycle frame.
    logic [4:0]  frame_cycle;
    logic [10:0] next_node;
    logic        reads_done;
    logic        read_start;

    assign read_start = sweep_busy && !reads_done && (frame_cycle[1:0] == 2'd0) && (frame_cycle[4:2] < 3'(LANES));

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            sweep_busy  <= 1'b0;
            frame_cycle <= 5'd0;
            next_node   <= 11'd0;
            reads_done  <= 1'b0;
            rotation    <= 3'd0;
        end else if (step_take) begin
            sweep_busy  <= 1'b1;
            frame_cycle <= 5'd0;
            next_node   <= 11'd0;
            reads_done  <= 1'b0;
        end else if (sweep_busy) begin
            if (sweep_done) begin
                sweep_busy <= 1'b0;
            end
            frame_cycle <= (frame_cycle == 5'd23) ? 5'd0 : frame_cycle + 5'd1;
            rotation    <= (rotation == 3'd5) ? 3'd0 : rotation + 3'd1;
            if (read_start) begin
                next_node <= next_node + 11'd1;
            end
            if (read_start && next_node == work_nodes_m1) begin
                reads_done <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Record delivery to the lanes
    // =========================================================================
    // A record read in cycle a is at the table output registers in cycle
    // a + 3 and loads its lane at the end of that cycle. The lane reads its
    // first bank in cycle a + 4, two rotations after load_bank is formed.
    logic       read_stage1;
    logic       read_stage2;
    logic [2:0] lane_stage1;
    logic [2:0] lane_stage2;
    logic [3:0] bank_sum;
    logic [2:0] first_bank;

    assign bank_sum   = {1'b0, lane_stage2} + {1'b0, rotation} + 4'd2;
    assign first_bank = (bank_sum >= 4'd12) ? 3'(bank_sum - 4'd12) : (bank_sum >= 4'd6) ? 3'(bank_sum - 4'd6) : bank_sum[2:0];

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            lane_stage1 <= 3'd0;
            lane_stage2 <= 3'd0;
            record_load <= '0;
            load_bank   <= 3'd0;
        end else begin
            read_stage1 <= read_start;
            read_stage2 <= read_stage1;
            lane_stage1 <= frame_cycle[4:2];
            lane_stage2 <= lane_stage1;
            for (int l = 0; l < LANES; l++) begin
                record_load[l] <= read_stage2 && (lane_stage2 == 3'(l));
            end
            load_bank <= first_bank;
        end
    end

    // =========================================================================
    // Table port
    // =========================================================================
    // Reads take at most one cycle in four, so a record waits at most one
    // cycle for a free port and is written whole in a single cycle.
    logic        clearing;
    logic [10:0] clear_address;
    logic        commit_start;

    assign commit_start = rec_valid && !rec_done && !clearing && !read_start;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            clearing      <= 1'b1;
            clear_address <= 11'd0;
            rx_enable     <= 1'b0;
            rec_done      <= 1'b0;
            table_enable  <= 1'b0;
            table_write   <= 1'b0;
            table_read    <= 1'b0;
            table_address <= 11'd0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 11'd1;
            end
            if (clearing && clear_address == 11'd2047) begin
                clearing <= 1'b0;
            end
            rx_enable <= ring_clear_done && !clearing;
            rec_done  <= commit_start;

            if (clearing) begin
                table_enable  <= 1'b1;
                table_write   <= 1'b1;
                table_read    <= 1'b0;
                table_address <= clear_address;
            end else if (read_start) begin
                table_enable  <= 1'b1;
                table_write   <= 1'b0;
                table_read    <= 1'b1;
                table_address <= next_node;
            end else if (commit_start) begin
                table_enable  <= 1'b1;
                table_write   <= 1'b1;
                table_read    <= 1'b0;
                table_address <= rec_node;
            end else begin
                table_enable  <= 1'b0;
                table_write   <= 1'b0;
                table_read    <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Table data registers
    // =========================================================================
    // Each table has its own input and output registers beside its pins. The
    // input registers hold zero from reset, which the clear writes.
    for (genvar k = 0; k < 4; k++) begin : g_table
        logic        write_clk;
        logic        read_clk;
        logic [59:0] write_data;
        logic [59:0] read_data;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (commit_start),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_stage2),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n_clk) begin
            if (!rst_n_clk) begin
                write_data <= 60'd0;
            end else begin
                write_data <= rec_delays[60 * k +: 60];
            end
        end

        always_ff @(posedge read_clk or negedge rst_n_clk) begin
            if (!rst_n_clk) begin
                read_data <= 60'd0;
            end else begin
                read_data <= table_read_data[60 * k +: 60];
            end
        end

        assign table_write_data[60 * k +: 60] = write_data;
        assign record[60 * k +: 60]           = read_data;
    end

endmodule
