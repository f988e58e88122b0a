// Lynchet-BAQ subsystem top with four lanes, output buffers, budget distributor, merger and ring node.
module baq_top (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic [15:0] fe0_data,
    input  logic        fe0_valid,
    input  logic        fe0_tile_start,
    input  logic [15:0] fe1_data,
    input  logic        fe1_valid,
    input  logic        fe1_tile_start,
    input  logic [15:0] fe2_data,
    input  logic        fe2_valid,
    input  logic        fe2_tile_start,
    input  logic [15:0] fe3_data,
    input  logic        fe3_valid,
    input  logic        fe3_tile_start,
    output logic [31:0] dl_data,
    output logic        dl_valid,
    input  logic        dl_ready,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic             core_reset_n;
    logic             ring_reset_n;

    logic [3:0][15:0] lane_fe_data;
    logic [3:0]       lane_fe_valid;
    logic [3:0]       lane_fe_tile_start;
    logic [3:0][31:0] lane_cs_data;
    logic [3:0]       lane_cs_valid;
    logic [3:0]       lane_cs_last;
    logic [3:0]       lane_cs_credit;
    logic [3:0][15:0] lane_vr_data;
    logic [3:0]       lane_vr_valid;
    logic [3:0][8:0]  lane_bg_words;
    logic [3:0]       lane_bg_skip;
    logic [3:0]       lane_bg_valid;
    logic [4:0][7:0]  ring_link_data;      // entry k feeds lane k, entry 4 comes back from lane 3
    logic [4:0]       ring_link_valid;
    logic [4:0][3:0]  scan_link;

    logic [3:0][10:0] report_demand;
    logic [3:0]       segment_ready;
    logic [3:0][6:0]  segment_length;
    logic [3:0]       segment_first;
    logic [3:0]       segment_last;
    logic [3:0][3:0]  segment_seq;
    logic [3:0]       segment_take;
    logic [6:0]       take_length;
    logic             take_last;
    logic [3:0]       write_full;
    logic [3:0]       read_request;
    logic [3:0][31:0] read_data;
    logic [3:0]       read_valid;
    logic [3:0]       tile_end_full;
    logic [31:0]      merged_data;
    logic             merged_valid;
    logic             merged_ready;

    logic [23:0]      node_config;
    logic [31:0]      node_status;
    logic [7:0]       skip_count;
    logic [15:0]      segment_count;
    logic             downlink_stalled;
    logic [7:0]       ring_in_data_q;
    logic             ring_in_valid_q;
    logic [7:0]       ring_out_data_q;
    logic             ring_out_valid_q;

    // RESET SYNCHRONIZERS
    baq_sync #(
        .RESET_SYNC (1)
    ) u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (core_reset_n)
    );

    baq_sync #(
        .RESET_SYNC (1)
    ) u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (ring_reset_n)
    );

    // FRONT END
    baq_input_stage u_input_stage (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .fe_data         ({fe3_data, fe2_data, fe1_data, fe0_data}),
        .fe_valid        ({fe3_valid, fe2_valid, fe1_valid, fe0_valid}),
        .fe_tile_start   ({fe3_tile_start, fe2_tile_start, fe1_tile_start, fe0_tile_start}),
        .lane_data       (lane_fe_data),
        .lane_valid      (lane_fe_valid),
        .lane_tile_start (lane_fe_tile_start)
    );

    // LANES
    // Lanes get the reset pins directly because each one synchronizes them itself.
    assign scan_link[0] = scan_in;

    baq_lane u_lane0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .fe_data        (lane_fe_data[0]),
        .fe_valid       (lane_fe_valid[0]),
        .fe_tile_start  (lane_fe_tile_start[0]),
        .cs_data        (lane_cs_data[0]),
        .cs_valid       (lane_cs_valid[0]),
        .cs_last        (lane_cs_last[0]),
        .vr_data        (lane_vr_data[0]),
        .vr_valid       (lane_vr_valid[0]),
        .bg_words       (lane_bg_words[0]),
        .bg_skip        (lane_bg_skip[0]),
        .bg_valid       (lane_bg_valid[0]),
        .cs_credit      (lane_cs_credit[0]),
        .ring_in_data   (ring_link_data[0]),
        .ring_in_valid  (ring_link_valid[0]),
        .ring_out_data  (ring_link_data[1]),
        .ring_out_valid (ring_link_valid[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[0]),
        .scan_out       (scan_link[1])
    );

    baq_lane u_lane1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .fe_data        (lane_fe_data[1]),
        .fe_valid       (lane_fe_valid[1]),
        .fe_tile_start  (lane_fe_tile_start[1]),
        .cs_data        (lane_cs_data[1]),
        .cs_valid       (lane_cs_valid[1]),
        .cs_last        (lane_cs_last[1]),
        .vr_data        (lane_vr_data[1]),
        .vr_valid       (lane_vr_valid[1]),
        .bg_words       (lane_bg_words[1]),
        .bg_skip        (lane_bg_skip[1]),
        .bg_valid       (lane_bg_valid[1]),
        .cs_credit      (lane_cs_credit[1]),
        .ring_in_data   (ring_link_data[1]),
        .ring_in_valid  (ring_link_valid[1]),
        .ring_out_data  (ring_link_data[2]),
        .ring_out_valid (ring_link_valid[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[1]),
        .scan_out       (scan_link[2])
    );

    baq_lane u_lane2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .fe_data        (lane_fe_data[2]),
        .fe_valid       (lane_fe_valid[2]),
        .fe_tile_start  (lane_fe_tile_start[2]),
        .cs_data        (lane_cs_data[2]),
        .cs_valid       (lane_cs_valid[2]),
        .cs_last        (lane_cs_last[2]),
        .vr_data        (lane_vr_data[2]),
        .vr_valid       (lane_vr_valid[2]),
        .bg_words       (lane_bg_words[2]),
        .bg_skip        (lane_bg_skip[2]),
        .bg_valid       (lane_bg_valid[2]),
        .cs_credit      (lane_cs_credit[2]),
        .ring_in_data   (ring_link_data[2]),
        .ring_in_valid  (ring_link_valid[2]),
        .ring_out_data  (ring_link_data[3]),
        .ring_out_valid (ring_link_valid[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[2]),
        .scan_out       (scan_link[3])
    );

    baq_lane u_lane3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .fe_data        (lane_fe_data[3]),
        .fe_valid       (lane_fe_valid[3]),
        .fe_tile_start  (lane_fe_tile_start[3]),
        .cs_data        (lane_cs_data[3]),
        .cs_valid       (lane_cs_valid[3]),
        .cs_last        (lane_cs_last[3]),
        .vr_data        (lane_vr_data[3]),
        .vr_valid       (lane_vr_valid[3]),
        .bg_words       (lane_bg_words[3]),
        .bg_skip        (lane_bg_skip[3]),
        .bg_valid       (lane_bg_valid[3]),
        .cs_credit      (lane_cs_credit[3]),
        .ring_in_data   (ring_link_data[3]),
        .ring_in_valid  (ring_link_valid[3]),
        .ring_out_data  (ring_link_data[4]),
        .ring_out_valid (ring_link_valid[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_link[3]),
        .scan_out       (scan_link[4])
    );

    assign scan_out = scan_link[4];

    // OUTPUT BUFFERS

    baq_out_buffer u_buffer0 (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cs_data        (lane_cs_data[0]),
        .cs_valid       (lane_cs_valid[0]),
        .cs_last        (lane_cs_last[0]),
        .cs_credit      (lane_cs_credit[0]),
        .segment_ready  (segment_ready[0]),
        .segment_length (segment_length[0]),
        .segment_first  (segment_first[0]),
        .segment_last   (segment_last[0]),
        .segment_seq    (segment_seq[0]),
        .segment_take   (segment_take[0]),
        .take_length    (take_length),
        .take_last      (take_last),
        .read_request   (read_request[0]),
        .write_full     (write_full[0]),
        .read_data      (read_data[0]),
        .read_valid     (read_valid[0]),
        .tile_end_full  (tile_end_full[0])
    );

    baq_out_buffer u_buffer1 (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cs_data        (lane_cs_data[1]),
        .cs_valid       (lane_cs_valid[1]),
        .cs_last        (lane_cs_last[1]),
        .cs_credit      (lane_cs_credit[1]),
        .segment_ready  (segment_ready[1]),
        .segment_length (segment_length[1]),
        .segment_first  (segment_first[1]),
        .segment_last   (segment_last[1]),
        .segment_seq    (segment_seq[1]),
        .segment_take   (segment_take[1]),
        .take_length    (take_length),
        .take_last      (take_last),
        .read_request   (read_request[1]),
        .write_full     (write_full[1]),
        .read_data      (read_data[1]),
        .read_valid     (read_valid[1]),
        .tile_end_full  (tile_end_full[1])
    );

    baq_out_buffer u_buffer2 (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cs_data        (lane_cs_data[2]),
        .cs_valid       (lane_cs_valid[2]),
        .cs_last        (lane_cs_last[2]),
        .cs_credit      (lane_cs_credit[2]),
        .segment_ready  (segment_ready[2]),
        .segment_length (segment_length[2]),
        .segment_first  (segment_first[2]),
        .segment_last   (segment_last[2]),
        .segment_seq    (segment_seq[2]),
        .segment_take   (segment_take[2]),
        .take_length    (take_length),
        .take_last      (take_last),
        .read_request   (read_request[2]),
        .write_full     (write_full[2]),
        .read_data      (read_data[2]),
        .read_valid     (read_valid[2]),
        .tile_end_full  (tile_end_full[2])
    );

    baq_out_buffer u_buffer3 (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cs_data        (lane_cs_data[3]),
        .cs_valid       (lane_cs_valid[3]),
        .cs_last        (lane_cs_last[3]),
        .cs_credit      (lane_cs_credit[3]),
        .segment_ready  (segment_ready[3]),
        .segment_length (segment_length[3]),
        .segment_first  (segment_first[3]),
        .segment_last   (segment_last[3]),
        .segment_seq    (segment_seq[3]),
        .segment_take   (segment_take[3]),
        .take_length    (take_length),
        .take_last      (take_last),
        .read_request   (read_request[3]),
        .write_full     (write_full[3]),
        .read_data      (read_data[3]),
        .read_valid     (read_valid[3]),
        .tile_end_full  (tile_end_full[3])
    );

    // BUDGET DISTRIBUTOR
    // A demand never exceeds 16 * 107 + 1 = 1713, so only its low 11 bits are carried.
    for (genvar i = 0; i < 4; i++) begin : g_report
        assign report_demand[i] = lane_vr_data[i][10:0];
    end

    baq_budget_dist u_budget_dist (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .rate_words    (node_config[11:0]),
        .lane_enable   (node_config[19:16]),
        .vr_data       (report_demand),
        .vr_valid      (lane_vr_valid),
        .tile_end_full (tile_end_full),
        .bg_words      (lane_bg_words),
        .bg_skip       (lane_bg_skip),
        .bg_valid      (lane_bg_valid),
        .skip_count    (skip_count)
    );

    // MERGER AND DOWNLINK
    baq_merger u_merger (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .segment_ready  (segment_ready),
        .segment_length (segment_length),
        .segment_first  (segment_first),
        .segment_last   (segment_last),
        .segment_seq    (segment_seq),
        .segment_take   (segment_take),
        .take_length    (take_length),
        .take_last      (take_last),
        .write_full     (write_full),
        .read_request   (read_request),
        .read_data      (read_data),
        .read_valid     (read_valid),
        .word_data      (merged_data),
        .word_valid     (merged_valid),
        .word_ready     (merged_ready),
        .segment_count  (segment_count)
    );

    baq_downlink_stage u_downlink (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .word_data  (merged_data),
        .word_valid (merged_valid),
        .word_ready (merged_ready),
        .dl_data    (dl_data),
        .dl_valid   (dl_valid),
        .dl_ready   (dl_ready),
        .stalled    (downlink_stalled)
    );

    // RING PORT REGISTERS
    baq_ring_input u_ring_input (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .pin_data   (ring_in_data),
        .pin_valid  (ring_in_valid),
        .data_q     (ring_in_data_q),
        .valid_q    (ring_in_valid_q)
    );

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_out_valid_q <= 1'b0;
        end else begin
            ring_out_valid_q <= ring_link_valid[4];
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_data_q <= ring_link_data[4];
    end

    assign ring_out_data  = ring_out_data_q;
    assign ring_out_valid = ring_out_valid_q;

    // RING NODE
    // Status bytes from 0x10: segments sent (two bytes), skips granted, then
    // {tile-end queue full per lane, 3'd0, downlink stalled}.
    assign node_status = {tile_end_full, 3'd0, downlink_stalled, skip_count, segment_count};

    baq_ring_node #(
        .NODE_ID        (8'hB0),
        .CONFIG_BYTES   (3),
        .CONFIG_LAST    (3'b110),
        .CONFIG_DEFAULT (24'h0F03E8),
        .STATUS_BYTES   (4)
    ) u_ring_node (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .in_data      (ring_in_data_q),
        .in_valid     (ring_in_valid_q),
        .out_data     (ring_link_data[0]),
        .out_valid    (ring_link_valid[0]),
        .clk          (clk),
        .core_rst_n   (core_reset_n),
        .config_data  (node_config),
        .config_valid (),
        .status_data  (node_status),
        .test_mode    (test_mode)
    );

endmodule
