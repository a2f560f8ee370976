// =============================================================================
// msap_chip.sv: pad ring around the stacking core
// =============================================================================

module msap_chip (
    input  logic       clk,
    input  logic       clk_brd,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [7:0] in_data,
    input  logic       in_valid,
    input  logic       in_sop,
    input  logic       out_ready,
    output wire  [7:0] out_data,
    output wire        out_valid,
    output wire        out_irq,
    output wire        out_overrun
);

    logic       core_clk;
    logic       core_clk_brd;
    logic       core_rst_n;
    logic       core_test_mode;
    logic       core_scan_en;
    logic [7:0] core_in_data;
    logic       core_in_valid;
    logic       core_in_sop;
    logic       core_out_ready;
    logic [7:0] core_out_data;
    logic       core_out_valid;
    logic       core_out_irq;
    logic       core_out_overrun;

    // =========================================================================
    // South side, west to east
    // =========================================================================
    (* keep *) sg13g2_IOPadVss   u_pad_s00_vss   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_s01_vdd   ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s02_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_s03_iovdd ();

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    (* keep *) sg13g2_IOPadVdd   u_pad_s06_vdd   ();

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_clk_brd (
        .pad (clk_brd),
        .p2c (core_clk_brd)
    );

    (* keep *) sg13g2_IOPadVss   u_pad_s09_vss   ();

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    (* keep *) sg13g2_IOPadVdd   u_pad_s11_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_s12_vss   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_s13_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s14_iovss ();

    // =========================================================================
    // East side, south to north
    // =========================================================================
    (* keep *) sg13g2_IOPadVdd   u_pad_e00_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_e01_vss   ();

    sg13g2_IOPadOut16mA u_pad_out_overrun (
        .c2p (core_out_overrun),
        .pad (out_overrun)
    );

    sg13g2_IOPadOut16mA u_pad_out_irq (
        .c2p (core_out_irq),
        .pad (out_irq)
    );

    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .c2p (core_out_data[0]),
        .pad (out_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .c2p (core_out_data[1]),
        .pad (out_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .c2p (core_out_data[2]),
        .pad (out_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .c2p (core_out_data[3]),
        .pad (out_data[3])
    );

    (* keep *) sg13g2_IOPadIOVdd u_pad_e08_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_e09_iovss ();

    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .c2p (core_out_data[4]),
        .pad (out_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .c2p (core_out_data[5]),
        .pad (out_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .c2p (core_out_data[6]),
        .pad (out_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .c2p (core_out_data[7]),
        .pad (out_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .c2p (core_out_valid),
        .pad (out_valid)
    );

    sg13g2_IOPadIn u_pad_out_ready (
        .pad (out_ready),
        .p2c (core_out_ready)
    );

    // =========================================================================
    // North side, east to west
    // =========================================================================
    (* keep *) sg13g2_IOPadIOVdd u_pad_n00_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n01_iovss ();
    (* keep *) sg13g2_IOPadVdd   u_pad_n02_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_n03_vss   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_n04_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n05_iovss ();
    (* keep *) sg13g2_IOPadVdd   u_pad_n06_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_n07_vss   ();
    (* keep *) sg13g2_IOPadVss   u_pad_n08_vss   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_n09_vdd   ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n10_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_n11_iovdd ();
    (* keep *) sg13g2_IOPadVss   u_pad_n12_vss   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_n13_vdd   ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n14_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_n15_iovdd ();

    // =========================================================================
    // West side, north to south
    // =========================================================================
    (* keep *) sg13g2_IOPadVdd   u_pad_w00_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_w01_vss   ();

    sg13g2_IOPadIn u_pad_in_sop (
        .pad (in_sop),
        .p2c (core_in_sop)
    );

    sg13g2_IOPadIn u_pad_in_valid (
        .pad (in_valid),
        .p2c (core_in_valid)
    );

    sg13g2_IOPadIn u_pad_in_data_7 (
        .pad (in_data[7]),
        .p2c (core_in_data[7])
    );

    sg13g2_IOPadIn u_pad_in_data_6 (
        .pad (in_data[6]),
        .p2c (core_in_data[6])
    );

    sg13g2_IOPadIn u_pad_in_data_5 (
        .pad (in_data[5]),
        .p2c (core_in_data[5])
    );

    sg13g2_IOPadIn u_pad_in_data_4 (
        .pad (in_data[4]),
        .p2c (core_in_data[4])
    );

    (* keep *) sg13g2_IOPadIOVdd u_pad_w08_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_w09_iovss ();

    sg13g2_IOPadIn u_pad_in_data_3 (
        .pad (in_data[3]),
        .p2c (core_in_data[3])
    );

    sg13g2_IOPadIn u_pad_in_data_2 (
        .pad (in_data[2]),
        .p2c (core_in_data[2])
    );

    sg13g2_IOPadIn u_pad_in_data_1 (
        .pad (in_data[1]),
        .p2c (core_in_data[1])
    );

    sg13g2_IOPadIn u_pad_in_data_0 (
        .pad (in_data[0]),
        .p2c (core_in_data[0])
    );

    (* keep *) sg13g2_IOPadVss   u_pad_w14_vss   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_w15_vdd   ();

    // =========================================================================
    // Core
    // =========================================================================
    msap_core u_core (
        .clk         (core_clk),
        .clk_brd     (core_clk_brd),
        .rst_n       (core_rst_n),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .in_data     (core_in_data),
        .in_valid    (core_in_valid),
        .in_sop      (core_in_sop),
        .out_ready   (core_out_ready),
        .out_data    (core_out_data),
        .out_valid   (core_out_valid),
        .out_irq     (core_out_irq),
        .out_overrun (core_out_overrun)
    );

endmodule
