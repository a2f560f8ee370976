// =============================================================================
// reset_sync.sv: reset synchronizer, bypassed in test mode
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage_first;
    logic stage_second;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first  <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first  <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // Scan tests drive the resets from the pad.
    assign rst_n_sync = test_mode ? rst_n : stage_second;

endmodule
