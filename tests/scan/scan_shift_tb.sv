// =============================================================================
// scan_shift_tb.sv: shift through all eight scan chains of the netlist
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS    = 8;
    localparam int MAX_BITS  = 4096;
    localparam real PERIOD_NS = 50.0;

    logic       clk;
    logic       clk_brd;
    logic [7:0] in_data;
    wire  [7:0] out_data;
    wire        out_valid;
    wire        out_irq;
    wire        out_overrun;

    int   length  [CHAINS];
    int   checked;
    int   seed;
    int   cycles;
    int   edges;
    int   passed;
    int   failed;
    int   wrong   [CHAINS];
    int   first   [CHAINS];
    logic pattern [CHAINS][MAX_BITS];

    msap_chip dut (
        .clk         (clk),
        .clk_brd     (clk_brd),
        .rst_n       (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .in_data     (in_data),
        .in_valid    (1'b0),
        .in_sop      (1'b0),
        .out_ready   (1'b0),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_irq     (out_irq),
        .out_overrun (out_overrun)
    );

    // =========================================================================
    // Clocks, both at 20 MHz and in phase
    // =========================================================================
    initial begin
        clk     = 1'b0;
        clk_brd = 1'b0;
        forever begin
            #(PERIOD_NS / 2);
            clk     = ~clk;
            clk_brd = ~clk_brd;
        end
    end

    // =========================================================================
    // Settings
    // =========================================================================
    initial begin
        if (!$value$plusargs("checked=%d", checked)) checked = 96;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            int    value;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("FAIL chain %0d: no length given", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] + checked > MAX_BITS) begin
                $display("FAIL chain %0d: length %0d beyond the bench's %0d bits", chain, length[chain], MAX_BITS);
                $finish;
            end
            if (length[chain] + checked > cycles) cycles = length[chain] + checked;
        end

        // Each chain gets its own bits, so that joined chains differ too.
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
                pattern[chain][bit_index] = $urandom % 2;
            end
            wrong[chain] = 0;
            first[chain] = -1;
        end
    end

    // =========================================================================
    // Shift and compare
    // =========================================================================
    // Bit k is driven before rising edge k+1 and taken by the first register
    // there, so after edge n the last of L registers shows bit n-L.
    initial begin
        in_data = '0;
        edges   = 0;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) in_data[chain] = pattern[chain][0];
        while (edges < cycles) begin
            @(posedge clk);
            edges++;
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= length[chain] && edges < length[chain] + checked) begin
                    if (out_data[chain] !== pattern[chain][edges - length[chain]]) begin
                        wrong[chain]++;
                        if (first[chain] < 0) first[chain] = edges;
                    end
                end
                in_data[chain] = pattern[chain][edges];
            end
        end

        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0) begin
                passed++;
                $display("PASS chain %0d: %0d bits out after %0d edges", chain, checked, length[chain]);
            end else begin
                failed++;
                $display("FAIL chain %0d: %0d of %0d bits wrong after %0d edges, first at edge %0d",
                         chain, wrong[chain], checked, length[chain], first[chain]);
            end
        end
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
