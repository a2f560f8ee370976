// =============================================================================
// msap_core.sv: stacking core with its units and ten SRAMs
// =============================================================================

module msap_core #(
    parameter int LANES = 6
) (
    input  logic       clk,
    input  logic       clk_brd,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [7:0] in_data,
    input  logic       in_valid,
    input  logic       in_sop,
    input  logic       out_ready,
    output logic [7:0] out_data,
    output logic       out_valid,
    output logic       out_irq,
    output logic       out_overrun
);

    // =========================================================================
    // Resets
    // =========================================================================
    logic rst_n_clk;
    logic rst_n_brd;

    reset_sync u_reset_clk (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_clk)
    );

    reset_sync u_reset_brd (
        .clk        (clk_brd),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_brd)
    );

    // =========================================================================
    // Packet receiver
    // =========================================================================
    logic       rx_enable;
    logic       brd_phase;
    logic       rx_valid;
    logic [7:0] rx_data;
    logic [7:0] rx_type;
    logic [6:0] rx_index;
    logic       rx_last;
    logic       rx_abort;
    logic       rx_drop;

    pkt_rx u_pkt_rx (
        .clk       (clk),
        .clk_brd   (clk_brd),
        .rst_n_clk (rst_n_clk),
        .rst_n_brd (rst_n_brd),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_sop    (in_sop),
        .rx_enable (rx_enable),
        .brd_phase (brd_phase),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .rx_type   (rx_type),
        .rx_index  (rx_index),
        .rx_last   (rx_last),
        .rx_abort  (rx_abort),
        .rx_drop   (rx_drop)
    );

    // =========================================================================
    // Configuration decoder
    // =========================================================================
    logic [191:0] reg_weights;
    logic [20:0]  reg_threshold;
    logic [7:0]   reg_holdoff;
    logic [10:0]  reg_nodes_m1;
    logic [3:0]   reg_sta_shift;
    logic [3:0]   reg_lta_shift;
    logic         rec_valid;
    logic [10:0]  rec_node;
    logic [239:0] rec_delays;
    logic         rec_done;
    logic         ctl_clear_overrun;
    logic         ctl_status;
    logic         unused_ctl_clear_counters;
    logic [15:0]  count_dropped;
    logic [15:0]  count_malformed;
    logic [7:0]   count_lost;
    logic         lost;

    cfg_decoder u_cfg_decoder (
        .clk                (clk),
        .rst_n_clk          (rst_n_clk),
        .scan_en            (scan_en),
        .rx_valid           (rx_valid),
        .rx_data            (rx_data),
        .rx_type            (rx_type),
        .rx_index           (rx_index),
        .rx_last            (rx_last),
        .rx_abort           (rx_abort),
        .rx_drop            (rx_drop),
        .lost               (lost),
        .rec_done           (rec_done),
        .reg_weights        (reg_weights),
        .reg_threshold      (reg_threshold),
        .reg_holdoff        (reg_holdoff),
        .reg_nodes_m1       (reg_nodes_m1),
        .reg_sta_shift      (reg_sta_shift),
        .reg_lta_shift      (reg_lta_shift),
        .rec_valid          (rec_valid),
        .rec_node           (rec_node),
        .rec_delays         (rec_delays),
        .ctl_clear_overrun  (ctl_clear_overrun),
        .ctl_status         (ctl_status),
        .ctl_clear_counters (unused_ctl_clear_counters),
        .count_dropped      (count_dropped),
        .count_malformed    (count_malformed),
        .count_lost         (count_lost)
    );

    // =========================================================================
    // CF front end
    // =========================================================================
    logic         step_take;
    logic         step_valid;
    logic [31:0]  step_number;
    logic [191:0] step_cf;
    logic [191:0] step_weights;
    logic [20:0]  step_threshold;
    logic [7:0]   step_holdoff;
    logic [10:0]  step_nodes_m1;
    logic [31:0]  steps_accepted;

    cf_frontend u_cf_frontend (
        .clk            (clk),
        .rst_n_clk      (rst_n_clk),
        .scan_en        (scan_en),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_type        (rx_type),
        .rx_index       (rx_index),
        .rx_last        (rx_last),
        .rx_abort       (rx_abort),
        .reg_weights    (reg_weights),
        .reg_threshold  (reg_threshold),
        .reg_holdoff    (reg_holdoff),
        .reg_nodes_m1   (reg_nodes_m1),
        .reg_sta_shift  (reg_sta_shift),
        .reg_lta_shift  (reg_lta_shift),
        .step_take      (step_take),
        .step_valid     (step_valid),
        .step_number    (step_number),
        .step_cf        (step_cf),
        .step_weights   (step_weights),
        .step_threshold (step_threshold),
        .step_holdoff   (step_holdoff),
        .step_nodes_m1  (step_nodes_m1),
        .steps_accepted (steps_accepted),
        .lost           (lost)
    );

    // =========================================================================
    // Ring writer
    // =========================================================================
    logic        sweep_busy;
    logic        ring_clear_done;
    logic        write_enable;
    logic [9:0]  write_address;
    logic [3:0]  write_mask;
    logic [47:0] write_bytes;

    ring_writer u_ring_writer (
        .clk             (clk),
        .rst_n_clk       (rst_n_clk),
        .step_valid      (step_valid),
        .step_index      (step_number[9:0]),
        .step_cf         (step_cf),
        .sweep_busy      (sweep_busy),
        .step_take       (step_take),
        .ring_clear_done (ring_clear_done),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_mask      (write_mask),
        .write_bytes     (write_bytes)
    );

    // =========================================================================
    // Node sequencer and delay tables
    // =========================================================================
    logic               sweep_done;
    logic [2:0]         rotation;
    logic [LANES-1:0]   record_load;
    logic [2:0]         load_bank;
    logic [239:0]       record;
    logic [9:0]         base_index;
    logic [191:0]       work_weights;
    logic [10:0]        work_nodes_m1;
    logic               table_enable;
    logic               table_write;
    logic               table_read;
    logic [10:0]        table_address;
    logic [239:0]       table_write_data;
    logic [239:0]       table_read_data;

    node_seq #(
        .LANES (LANES)
    ) u_node_seq (
        .clk              (clk),
        .rst_n_clk        (rst_n_clk),
        .scan_en          (scan_en),
        .step_take        (step_take),
        .step_index       (step_number[9:0]),
        .step_weights     (step_weights),
        .step_nodes_m1    (step_nodes_m1),
        .rec_valid        (rec_valid),
        .rec_node         (rec_node),
        .rec_delays       (rec_delays),
        .rec_done         (rec_done),
        .ring_clear_done  (ring_clear_done),
        .rx_enable        (rx_enable),
        .sweep_done       (sweep_done),
        .sweep_busy       (sweep_busy),
        .rotation         (rotation),
        .record_load      (record_load),
        .load_bank        (load_bank),
        .record           (record),
        .base_index       (base_index),
        .work_weights     (work_weights),
        .work_nodes_m1    (work_nodes_m1),
        .table_enable     (table_enable),
        .table_write      (table_write),
        .table_read       (table_read),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data)
    );

    for (genvar k = 0; k < 4; k++) begin : u_delay_table
        delay_table_ram u_ram (
            .clk        (clk),
            .enable     (table_enable),
            .write      (table_write),
            .read       (table_read),
            .address    (table_address),
            .write_data (table_write_data[60 * k +: 60]),
            .read_data  (table_read_data[60 * k +: 60])
        );
    end

    // =========================================================================
    // Stacking lanes
    // =========================================================================
    logic [LANES-1:0]    lane_read;
    logic [LANES*10-1:0] lane_address;
    logic [LANES*32-1:0] lane_word;
    logic [LANES-1:0]    lane_stack_valid;
    logic [LANES*21-1:0] lane_stack;

    for (genvar l = 0; l < LANES; l++) begin : u_stack_lane
        stack_lane u_lane (
            .clk          (clk),
            .rst_n_clk    (rst_n_clk),
            .scan_en      (scan_en),
            .sweep_busy   (sweep_busy),
            .record_load  (record_load[l]),
            .load_bank    (load_bank),
            .record       (record),
            .base_index   (base_index),
            .weights      (work_weights),
            .read_valid   (lane_read[l]),
            .read_address (lane_address[10 * l +: 10]),
            .read_word    (lane_word[32 * l +: 32]),
            .stack_valid  (lane_stack_valid[l]),
            .stack        (lane_stack[21 * l +: 21])
        );
    end

    // =========================================================================
    // Delayed-read crossbar and ring banks
    // =========================================================================
    logic [5:0]   bank_enable;
    logic         bank_write;
    logic [5:0]   bank_read;
    logic [59:0]  bank_address;
    logic [191:0] bank_write_data;
    logic [31:0]  bank_write_mask;
    logic [191:0] bank_read_data;

    read_xbar #(
        .LANES (LANES)
    ) u_read_xbar (
        .clk             (clk),
        .rst_n_clk       (rst_n_clk),
        .scan_en         (scan_en),
        .sweep_busy      (sweep_busy),
        .rotation        (rotation),
        .lane_read       (lane_read),
        .lane_address    (lane_address),
        .lane_word       (lane_word),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_mask      (write_mask),
        .write_bytes     (write_bytes),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_read       (bank_read),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_write_mask (bank_write_mask),
        .bank_read_data  (bank_read_data)
    );

    for (genvar b = 0; b < 6; b++) begin : u_ring_bank
        ring_bank_ram u_ram (
            .clk        (clk),
            .enable     (bank_enable[b]),
            .write      (bank_write),
            .read       (bank_read[b]),
            .address    (bank_address[10 * b +: 10]),
            .write_data (bank_write_data[32 * b +: 32]),
            .write_mask (bank_write_mask),
            .read_data  (bank_read_data[32 * b +: 32])
        );
    end

    // =========================================================================
    // Maximum tracker
    // =========================================================================
    logic        event_valid;
    logic [31:0] event_step;
    logic [10:0] event_node;
    logic [20:0] event_peak;

    max_tracker #(
        .LANES (LANES)
    ) u_max_tracker (
        .clk              (clk),
        .rst_n_clk        (rst_n_clk),
        .scan_en          (scan_en),
        .sweep_busy       (sweep_busy),
        .step_take        (step_take),
        .step_number      (step_number),
        .step_threshold   (step_threshold),
        .step_holdoff     (step_holdoff),
        .work_nodes_m1    (work_nodes_m1),
        .lane_stack_valid (lane_stack_valid),
        .lane_stack       (lane_stack),
        .sweep_done       (sweep_done),
        .event_valid      (event_valid),
        .event_step       (event_step),
        .event_node       (event_node),
        .event_peak       (event_peak)
    );

    // =========================================================================
    // Event packetizer
    // =========================================================================
    event_pkt u_event_pkt (
        .clk               (clk),
        .clk_brd           (clk_brd),
        .rst_n_clk         (rst_n_clk),
        .rst_n_brd         (rst_n_brd),
        .scan_en           (scan_en),
        .brd_phase         (brd_phase),
        .out_ready         (out_ready),
        .event_valid       (event_valid),
        .event_step        (event_step),
        .event_node        (event_node),
        .event_peak        (event_peak),
        .ctl_clear_overrun (ctl_clear_overrun),
        .ctl_status        (ctl_status),
        .steps_accepted    (steps_accepted),
        .count_dropped     (count_dropped),
        .count_malformed   (count_malformed),
        .count_lost        (count_lost),
        .lost              (lost),
        .out_data          (out_data),
        .out_valid         (out_valid),
        .out_irq           (out_irq),
        .out_overrun       (out_overrun)
    );

endmodule
