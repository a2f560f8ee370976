// =============================================================================
// delay_table_ram.sv: one 2048 x 64 delay table, six delays a word
// =============================================================================

module delay_table_ram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [10:0] address,
    input  logic [59:0] write_data,
    output logic [59:0] read_data
);

    logic [3:0] unused_high_bits;

    // Bits 63:60 are written as zero and never read.
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       ({4'd0, write_data}),
        .A_BM        ({64{1'b1}}),
        .A_DLY       (1'b1),
        .A_DOUT      ({unused_high_bits, read_data}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
