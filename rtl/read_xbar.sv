// =============================================================================
// read_xbar.sv: six ring banks to the lanes by rotation
// =============================================================================

module read_xbar #(
    parameter int LANES = 6
) (
    input  logic                clk,
    input  logic                rst_n_clk,
    input  logic                scan_en,
    input  logic                sweep_busy,
    input  logic [2:0]          rotation,
    input  logic [LANES-1:0]    lane_read,
    input  logic [LANES*10-1:0] lane_address,
    output logic [LANES*32-1:0] lane_word,
    input  logic                write_enable,
    input  logic [9:0]          write_address,
    input  logic [3:0]          write_mask,
    input  logic [47:0]         write_bytes,
    output logic [5:0]          bank_enable,
    output logic                bank_write,
    output logic [5:0]          bank_read,
    output logic [59:0]         bank_address,
    output logic [191:0]        bank_write_data,
    output logic [31:0]         bank_write_mask,
    input  logic [191:0]        bank_read_data
);

    logic xbar_clk;

    clock_gate u_xbar_gate (
        .clk         (clk),
        .enable      (sweep_busy),
        .test_enable (scan_en),
        .gated_clk   (xbar_clk)
    );

    // =========================================================================
    // Rotation count at each stage
    // =========================================================================
    // The return stage keeps the count decoded, one select per lane and bank,
    // so that each select drives only one 32-bit word of the lane word mux.
    logic [2:0]         rotation_address;
    logic [2:0]         rotation_access;
    logic [LANES*6-1:0] rotation_return;

    always_ff @(posedge xbar_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            rotation_address <= 3'd0;
            rotation_access  <= 3'd0;
            rotation_return  <= '0;
        end else begin
            rotation_address <= rotation;
            rotation_access  <= rotation_address;
            for (int l = 0; l < LANES; l++) begin
                for (int b = 0; b < 6; b++) begin
                    rotation_return[6 * l + b] <= (rotation_access == 3'((b + 6 - l) % 6));
                end
            end
        end
    end

    // =========================================================================
    // Stage 1: bank address mux
    // =========================================================================
    // Bank b takes lane l when the rotation is (b - l) mod 6. Ring writes and
    // the clear never meet a lane read, so the write port simply overrides.
    assign bank_write      = write_enable;
    assign bank_write_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

    for (genvar b = 0; b < 6; b++) begin : g_bank_port
        logic [LANES-1:0] lane_hit;
        logic [9:0]       read_address;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
            assign lane_hit[l] = lane_read[l] && (rotation_address == 3'((b + 6 - l) % 6));
        end

        always_comb begin
            read_address = 10'd0;
            for (int l = 0; l < LANES; l++) begin
                read_address = read_address | ({10{lane_hit[l]}} & lane_address[10 * l +: 10]);
            end
        end

        assign bank_read[b]                  = |lane_hit;
        assign bank_enable[b]                = write_enable || bank_read[b];
        assign bank_address[10 * b +: 10]    = write_enable ? write_address : read_address;
        assign bank_write_data[32 * b +: 32] = {4{write_bytes[8 * b +: 8]}};
    end

    // =========================================================================
    // Stage 2: bank output registers
    // =========================================================================
    logic [191:0] bank_word;

    always_ff @(posedge xbar_clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            bank_word <= '0;
        end else begin
            bank_word <= bank_read_data;
        end
    end

    // =========================================================================
    // Stage 3: lane word mux
    // =========================================================================
    for (genvar l = 0; l < LANES; l++) begin : g_lane_port
        logic [31:0] word;

        always_comb begin
            word = 32'd0;
            for (int b = 0; b < 6; b++) begin
                word = word | ({32{rotation_return[6 * l + b]}} & bank_word[32 * b +: 32]);
            end
        end

        assign lane_word[32 * l +: 32] = word;
    end

endmodule
