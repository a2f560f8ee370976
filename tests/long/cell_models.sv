// =============================================================================
// cell_models.sv: pad and clock-gate models for long bench runs
// =============================================================================

module sg13g2_IOPadIn (
    output wire p2c,
    input  wire pad
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// Latch open while CLK is low, as in the kit's cell
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched <= GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule
