// =============================================================================
// max_tracker.sv: running maximum of a sweep and event decision
// =============================================================================

module max_tracker #(
    parameter int LANES = 6
) (
    input  logic               clk,
    input  logic               rst_n_clk,
    input  logic               scan_en,
    input  logic               sweep_busy,
    input  logic               step_take,
    input  logic [31:0]        step_number,
    input  logic [20:0]        step_threshold,
    input  logic [7:0]         step_holdoff,
    input  logic [10:0]        work_nodes_m1,
    input  logic [LANES-1:0]   lane_stack_valid,
    input  logic [LANES*21-1:0] lane_stack,
    output logic               sweep_done,
    output logic               event_valid,
    output logic [31:0]        event_step,
    output logic [10:0]        event_node,
    output logic [20:0]        event_peak
);

    logic snapshot_clk;
    logic tracker_clk;

    // =========================================================================
    // Clock gates
    // =========================================================================
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (step_take),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    clock_gate u_tracker_gate (
        .clk         (clk),
        .enable      (sweep_busy),
        .test_enable (scan_en),
        .gated_clk   (tracker_clk)
    );

    // =========================================================================
    // Working registers of the sweep
    // =========================================================================
    logic [20:0] work_threshold;
    logic [7:0]  work_holdoff;

    always_ff @(posedge snapshot_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            event_step     <= 32'd0;
            work_threshold <= 21'd0;
            work_holdoff   <= 8'd0;
        end else begin
            event_step     <= step_number;
            work_threshold <= step_threshold;
            work_holdoff   <= step_holdoff;
        end
    end

    // =========================================================================
    // Stack input register
    // =========================================================================
    // Lanes finish their slots at least four cycles apart, so at most one
    // lane offers a stack in any cycle.
    logic [20:0] offered_stack;
    logic        stack_in_valid;
    logic [20:0] stack_in;

    always_comb begin
        offered_stack = 21'd0;
        for (int l = 0; l < LANES; l++) begin
            offered_stack = offered_stack | ({21{lane_stack_valid[l]}} & lane_stack[21 * l +: 21]);
        end
    end

    always_ff @(posedge tracker_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            stack_in_valid <= 1'b0;
            stack_in       <= 21'd0;
        end else begin
            stack_in_valid <= |lane_stack_valid;
            stack_in       <= offered_stack;
        end
    end

    // =========================================================================
    // Running maximum
    // =========================================================================
    // Stacks arrive in node order, so a later node replaces the peak only when
    // it is strictly larger.
    logic [10:0] node_count;
    logic        sweep_final;

    always_ff @(posedge tracker_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            node_count  <= 11'd0;
            sweep_final <= 1'b0;
            event_peak  <= 21'd0;
            event_node  <= 11'd0;
        end else if (sweep_final) begin
            node_count  <= 11'd0;
            sweep_final <= 1'b0;
        end else if (stack_in_valid) begin
            node_count  <= node_count + 11'd1;
            sweep_final <= (node_count == work_nodes_m1);
            if (node_count == 11'd0 || stack_in > event_peak) begin
                event_peak <= stack_in;
                event_node <= node_count;
            end
        end
    end

    // =========================================================================
    // Event decision
    // =========================================================================
    // The hold-off test depends only on the step and the last event, so it is
    // registered early in the sweep and is settled long before the decision.
    logic        had_event;
    logic [31:0] last_event_step;
    logic [31:0] steps_since_event;
    logic        holdoff_blocked;
    logic        declare;

    assign steps_since_event = event_step - last_event_step;
    assign declare           = (event_peak >= work_threshold) && !holdoff_blocked;

    always_ff @(posedge tracker_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            had_event       <= 1'b0;
            last_event_step <= 32'd0;
            holdoff_blocked <= 1'b0;
            event_valid     <= 1'b0;
            sweep_done      <= 1'b0;
        end else begin
            holdoff_blocked <= had_event && (steps_since_event != 32'd0) && (steps_since_event <= {24'd0, work_holdoff});
            event_valid     <= sweep_final && declare;
            sweep_done      <= sweep_final;
            if (sweep_final && declare) begin
                had_event       <= 1'b1;
                last_event_step <= event_step;
            end
        end
    end

endmodule
