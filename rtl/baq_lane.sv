// One receive channel: wavelet packet, subband statistics, bit-plane coder and ring node.
module baq_lane #(
    parameter int CODER_WIDTH = 8
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    input  logic [15:0] fe_data,
    input  logic        fe_valid,
    input  logic        fe_tile_start,

    output logic [31:0] cs_data,
    output logic        cs_valid,
    output logic        cs_last,

    output logic [15:0] vr_data,
    output logic        vr_valid,

    input  logic [8:0]  bg_words,
    input  logic        bg_skip,
    input  logic        bg_valid,

    input  logic        cs_credit,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    if (CODER_WIDTH != 8 && CODER_WIDTH != 4) begin : g_width_check
        $error("CODER_WIDTH must be 4 or 8");
    end

    // Scan chains are stitched by the flow.
    assign scan_out = 4'd0;

    // RESET SYNCHRONIZERS
    logic core_rst_n;
    logic ring_reset_n;

    baq_sync #(.RESET_SYNC(1)) u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (core_rst_n)
    );

    baq_sync #(.RESET_SYNC(1)) u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (ring_reset_n)
    );

    // CORE INPUT PORT REGISTERS
    logic [15:0] fe_data_q;
    logic        fe_valid_q;
    logic        fe_tile_start_q;
    logic [8:0]  bg_words_q;
    logic        bg_skip_q;
    logic        bg_valid_q;
    logic        cs_credit_q;

    always_ff @(posedge clk) begin
        fe_data_q  <= fe_data;
        bg_words_q <= bg_words;
        bg_skip_q  <= bg_skip;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fe_valid_q      <= 1'b0;
            fe_tile_start_q <= 1'b0;
            bg_valid_q      <= 1'b0;
            cs_credit_q     <= 1'b0;
        end else begin
            fe_valid_q      <= fe_valid;
            fe_tile_start_q <= fe_tile_start;
            bg_valid_q      <= bg_valid;
            cs_credit_q     <= cs_credit;
        end
    end

    // RING PORT REGISTERS AND NODE
    logic [7:0]  ring_in_data_q;
    logic        ring_in_valid_q;
    logic [7:0]  node_out_data;
    logic        node_out_valid;
    logic [15:0] config_data;
    logic        config_valid;
    logic [87:0] status_data;

    baq_ring_input u_ring_input (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .pin_data   (ring_in_data),
        .pin_valid  (ring_in_valid),
        .data_q     (ring_in_data_q),
        .valid_q    (ring_in_valid_q)
    );

    always_ff @(posedge ring_clk) begin
        ring_out_data <= node_out_data;
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= node_out_valid;
        end
    end

    // Lane registers: 0x04 control {7'd0, enable}, 0x05 demand floor, 0x10 to 0x1A status.
    baq_ring_node #(
        .NODE_ID        (8'hB1),
        .CONFIG_BYTES   (2),
        .CONFIG_LAST    (2'b11),
        .CONFIG_DEFAULT (16'h2001),
        .STATUS_BYTES   (11)
    ) u_ring_node (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .in_data      (ring_in_data_q),
        .in_valid     (ring_in_valid_q),
        .out_data     (node_out_data),
        .out_valid    (node_out_valid),
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .config_data  (config_data),
        .config_valid (config_valid),
        .status_data  (status_data),
        .test_mode    (test_mode)
    );

    // TILE SCHEDULE
    logic        range_valid;
    logic        range_first;
    logic        range_pair;
    logic [15:0] range_data;
    logic        range_done;
    logic        range_done_pair;
    logic        proc_pair;
    logic        azimuth_start;
    logic        azimuth_abandoned;
    logic        azimuth_done;
    logic        stats_clear;
    logic        stats_close;
    logic [7:0]  demand_floor;
    logic [15:0] demand;
    logic        demand_valid;
    logic        report_valid;
    logic        alloc_ready;
    logic        alloc_start;
    logic [8:0]  alloc_budget;
    logic [6:0]  pass_limit;
    logic        alloc_done;
    logic        coder_start;
    logic        window_end;
    logic [15:0] tile_number;
    logic [15:0] tile_demand;
    logic [8:0]  tile_budget;
    logic [11:0] cycles_left;
    logic [7:0]  cut_count;
    logic [7:0]  dropped_count;
    logic        coder_busy;
    logic        tile_coded;
    logic        tile_cut;
    logic        tile_dropped;

    baq_tile_control #(.CODER_WIDTH(CODER_WIDTH)) u_tile_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .fe_data           (fe_data_q),
        .fe_valid          (fe_valid_q),
        .fe_tile_start     (fe_tile_start_q),
        .configured        (config_valid),
        .config_enable     (config_data[0]),
        .config_floor      (config_data[15:8]),
        .range_valid       (range_valid),
        .range_first       (range_first),
        .range_pair        (range_pair),
        .range_data        (range_data),
        .range_done        (range_done),
        .range_done_pair   (range_done_pair),
        .proc_pair         (proc_pair),
        .azimuth_start     (azimuth_start),
        .azimuth_abandoned (azimuth_abandoned),
        .azimuth_done      (azimuth_done),
        .stats_clear       (stats_clear),
        .stats_close       (stats_close),
        .demand_floor      (demand_floor),
        .demand_valid      (demand_valid),
        .demand            (demand),
        .report_valid      (report_valid),
        .budget_valid      (bg_valid_q),
        .budget_skip       (bg_skip_q),
        .budget_words      (bg_words_q),
        .alloc_ready       (alloc_ready),
        .alloc_start       (alloc_start),
        .alloc_budget      (alloc_budget),
        .pass_limit        (pass_limit),
        .alloc_done        (alloc_done),
        .coder_start       (coder_start),
        .window_end        (window_end),
        .tile_number       (tile_number),
        .tile_demand       (tile_demand),
        .tile_budget       (tile_budget),
        .cycles_left       (cycles_left),
        .cut_count         (cut_count),
        .dropped_count     (dropped_count),
        .coder_busy        (coder_busy),
        .tile_coded        (tile_coded),
        .tile_cut          (tile_cut),
        .tile_dropped      (tile_dropped),
        .status            (status_data)
    );

    // RANGE LIFTING
    logic        wr_valid;
    logic        wr_pair;
    logic [3:0]  wr_line;
    logic [5:0]  wr_col;
    logic [23:0] wr_data;

    baq_range_lift u_range_lift (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (range_valid),
        .in_first  (range_first),
        .in_pair   (range_pair),
        .in_data   (range_data),
        .wr_valid  (wr_valid),
        .wr_pair   (wr_pair),
        .wr_line   (wr_line),
        .wr_col    (wr_col),
        .wr_data   (wr_data),
        .tile_done (range_done),
        .done_pair (range_done_pair)
    );

    // AZIMUTH LIFTING
    logic        az_rd_valid;
    logic [3:0]  az_rd_line;
    logic [4:0]  az_rd_cp;
    logic [47:0] az_rd_data;
    logic        az_wr_valid;
    logic [3:0]  az_wr_line;
    logic [4:0]  az_wr_cp;
    logic [47:0] az_wr_data;
    logic        az_rd_enable;
    logic        az_wr_enable;

    baq_azimuth_lift u_azimuth_lift (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (azimuth_start),
        .az_rd_valid (az_rd_valid),
        .az_rd_line  (az_rd_line),
        .az_rd_cp    (az_rd_cp),
        .az_rd_data  (az_rd_data),
        .az_wr_valid (az_wr_valid),
        .az_wr_line  (az_wr_line),
        .az_wr_cp    (az_wr_cp),
        .az_wr_data  (az_wr_data),
        .done        (azimuth_done)
    );

    assign az_rd_enable = az_rd_valid && !azimuth_abandoned;
    assign az_wr_enable = az_wr_valid && !azimuth_abandoned;

    // TILE BUFFER
    logic        cd_rd_valid;
    logic [3:0]  cd_rd_line;
    logic [3:0]  cd_rd_m;
    logic [95:0] cd_rd_data;

    baq_tile_buffer u_tile_buffer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .wr_valid    (wr_valid),
        .wr_pair     (wr_pair),
        .wr_line     (wr_line),
        .wr_col      (wr_col),
        .wr_data     (wr_data),
        .proc_pair   (proc_pair),
        .az_rd_valid (az_rd_enable),
        .az_rd_line  (az_rd_line),
        .az_rd_cp    (az_rd_cp),
        .az_rd_data  (az_rd_data),
        .az_wr_valid (az_wr_enable),
        .az_wr_line  (az_wr_line),
        .az_wr_cp    (az_wr_cp),
        .az_wr_data  (az_wr_data),
        .cd_rd_valid (cd_rd_valid),
        .cd_rd_line  (cd_rd_line),
        .cd_rd_m     (cd_rd_m),
        .cd_rd_data  (cd_rd_data)
    );

    // STATISTICS AND ALLOCATION
    logic [3:0]  threshold;
    logic [63:0] top;
    logic [63:0] planes;
    logic [6:0]  passes_planned;

    baq_subband_stats u_subband_stats (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .clear          (stats_clear),
        .wr_valid       (az_wr_enable),
        .wr_line        (az_wr_line),
        .wr_cp          (az_wr_cp),
        .wr_data        (az_wr_data),
        .close          (stats_close),
        .demand_floor   (demand_floor),
        .demand         (demand),
        .demand_valid   (demand_valid),
        .top            (top),
        .alloc_ready    (alloc_ready),
        .alloc_start    (alloc_start),
        .budget         (alloc_budget),
        .pass_limit     (pass_limit),
        .threshold      (threshold),
        .planes         (planes),
        .passes_planned (passes_planned),
        .alloc_done     (alloc_done)
    );

    // BIT-PLANE CODER
    logic [31:0] coder_data;
    logic        coder_valid;
    logic        coder_last;

    baq_bitplane_coder #(.CODER_WIDTH(CODER_WIDTH)) u_bitplane_coder (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (coder_start),
        .window_end     (window_end),
        .tile_number    (tile_number),
        .demand         (tile_demand),
        .budget         (tile_budget),
        .threshold      (threshold),
        .passes_planned (passes_planned),
        .cycles_left    (cycles_left),
        .top            (top),
        .planes         (planes),
        .cut_count      (cut_count),
        .dropped_count  (dropped_count),
        .busy           (coder_busy),
        .tile_coded     (tile_coded),
        .tile_cut       (tile_cut),
        .tile_dropped   (tile_dropped),
        .cd_rd_valid    (cd_rd_valid),
        .cd_rd_line     (cd_rd_line),
        .cd_rd_m        (cd_rd_m),
        .cd_rd_data     (cd_rd_data),
        .credit         (cs_credit_q),
        .cs_data        (coder_data),
        .cs_valid       (coder_valid),
        .cs_last        (coder_last)
    );

    // CORE OUTPUT PORT REGISTERS
    logic cs_data_clk;
    logic vr_data_clk;

    baq_clock_gate u_cs_data_gate (.CLK(clk), .GATE(coder_valid), .SCE(scan_en), .GCLK(cs_data_clk));
    baq_clock_gate u_vr_data_gate (.CLK(clk), .GATE(report_valid), .SCE(scan_en), .GCLK(vr_data_clk));

    always_ff @(posedge cs_data_clk) begin
        cs_data <= coder_data;
    end

    always_ff @(posedge vr_data_clk) begin
        vr_data <= demand;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cs_valid <= 1'b0;
            cs_last  <= 1'b0;
            vr_valid <= 1'b0;
        end else begin
            cs_valid <= coder_valid;
            cs_last  <= coder_last;
            vr_valid <= report_valid;
        end
    end

endmodule
