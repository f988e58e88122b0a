// Budget distributor that shares the downlink words of a tile period between the lanes by demand.
module baq_budget_dist (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [11:0]      rate_words,        // R from the ring
    input  logic [3:0]       lane_enable,
    input  logic [3:0][10:0] vr_data,
    input  logic [3:0]       vr_valid,
    input  logic [3:0]       tile_end_full,
    output logic [3:0][8:0]  bg_words,
    output logic [3:0]       bg_skip,
    output logic [3:0]       bg_valid,
    output logic [7:0]       skip_count
);

    localparam logic [10:0] STORED_DEMAND_RESET = 11'd512;
    localparam logic [7:0]  GRANT_LIMIT         = 8'd251;
    localparam int          STEPS               = 6;        // radix-4 digits of the 12-bit quotient

    function automatic logic [22:0] carry_sum(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [22:0] carry_out(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
        return {(a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]), 1'b0};
    endfunction

    logic [3:0][10:0]  report_demand_q;
    logic [3:0]        report_valid_q;
    logic [3:0]        pending_q;
    logic [3:0]        waiting;
    logic [3:0]        serve_select;
    logic              serve_valid;
    logic [1:0]        serve_lane;
    logic [3:0][10:0]  stored_demand_q;
    logic [3:0][10:0]  share_demand;
    logic [2:0]        enabled_count;
    logic [12:0]       amount_difference;
    logic [11:0]       amount;

    logic              stage2_clk;
    logic              stage2_valid_q;
    logic [1:0]        stage2_lane_q;
    logic              stage2_enabled_q;
    logic [11:0]       stage2_amount_q;     // max(R - 13n, 0)
    logic [3:0][10:0]  stage2_demand_q;     // zero for disabled lanes
    logic [10:0]       multiplicand;
    logic [22:0]       product_row [11];
    logic [22:0]       level1_row [8];
    logic [22:0]       level2_row [6];
    logic [22:0]       level3_row [4];
    logic [22:0]       level4_row [3];
    logic [22:0]       product_sum;
    logic [22:0]       product_carry;
    logic [12:0]       demand_total;

    logic              stage3_clk;
    logic              stage3_valid_q;
    logic [1:0]        stage3_lane_q;
    logic              stage3_enabled_q;
    logic [22:0]       stage3_product_sum_q;
    logic [22:0]       stage3_product_carry_q;
    logic [12:0]       stage3_divisor_q;
    logic [22:0]       numerator;

    logic              division_valid [STEPS+1];
    logic [1:0]        division_lane [STEPS+1];
    logic              division_enabled [STEPS+1];
    logic [12:0]       division_remainder [STEPS+1];
    logic [11:0]       division_bits [STEPS+1];    // numerator bits still to shift in, then quotient digits
    logic [12:0]       division_divisor [STEPS+1];
    logic [14:0]       division_divisor3 [STEPS+1];
    logic              division_saturate;

    logic              grant_valid;
    logic [1:0]        grant_lane;
    logic              grant_skip;
    logic [7:0]        grant_words;
    logic [3:0][7:0]   budget_words_q;
    logic [3:0]        budget_skip_q;
    logic [3:0]        budget_valid_q;
    logic [7:0]        skip_count_q;

    // REPORT INPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid_q <= '0;
            pending_q      <= '0;
        end else begin
            report_valid_q <= vr_valid;
            pending_q      <= waiting & ~serve_select;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_report
        logic report_clk;

        baq_clock_gate u_report_gate (
            .CLK  (clk),
            .GATE (vr_valid[i]),
            .SCE  (scan_en),
            .GCLK (report_clk)
        );

        always_ff @(posedge report_clk) begin
            report_demand_q[i] <= vr_data[i];
        end
    end

    // SERVICE ORDER
    // A report waits in its input register until served. The lowest waiting lane goes first,
    // so reports of one cycle enter on consecutive cycles in lane order.
    assign waiting      = report_valid_q | pending_q;
    assign serve_select = waiting & (~waiting + 4'd1);
    assign serve_valid  = |waiting;

    always_comb begin
        serve_lane = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (serve_select[i]) begin
                serve_lane = 2'(i);
            end
        end
    end

    // STORED DEMANDS
    // These keep the free-running clock so that their reset value also loads in a simulation
    // that starts with the reset already asserted.
    for (genvar i = 0; i < 4; i++) begin : g_stored
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stored_demand_q[i] <= STORED_DEMAND_RESET;
            end else if (serve_select[i]) begin
                stored_demand_q[i] <= report_demand_q[i];
            end
        end

        assign share_demand[i] = !lane_enable[i] ? 11'd0 :
                                 serve_select[i] ? report_demand_q[i] : stored_demand_q[i];
    end

    // WORDS TO SHARE
    always_comb begin
        enabled_count = 3'd0;
        for (int i = 0; i < 4; i++) begin
            enabled_count = enabled_count + 3'(lane_enable[i]);
        end
    end

    assign amount_difference = {1'b0, rate_words} - 13'(enabled_count) * 13'd13;
    assign amount            = amount_difference[12] ? 12'd0 : amount_difference[11:0];

    // STAGE 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid_q <= 1'b0;
        end else begin
            stage2_valid_q <= serve_valid;
        end
    end

    baq_clock_gate u_stage2_gate (
        .CLK  (clk),
        .GATE (serve_valid),
        .SCE  (scan_en),
        .GCLK (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_lane_q    <= serve_lane;
        stage2_enabled_q <= lane_enable[serve_lane];
        stage2_amount_q  <= amount;
        stage2_demand_q  <= share_demand;
    end

    // PRODUCT AND DEMAND TOTAL
    // The product amount * demand is reduced to carry-save form here and added in the next stage.
    assign multiplicand = stage2_demand_q[stage2_lane_q];

    always_comb begin
        for (int b = 0; b < 11; b++) begin
            product_row[b] = multiplicand[b] ? (23'(stage2_amount_q) << b) : 23'd0;
        end

        for (int k = 0; k < 3; k++) begin
            level1_row[2*k]   = carry_sum(product_row[3*k], product_row[3*k+1], product_row[3*k+2]);
            level1_row[2*k+1] = carry_out(product_row[3*k], product_row[3*k+1], product_row[3*k+2]);
        end
        level1_row[6] = product_row[9];
        level1_row[7] = product_row[10];

        for (int k = 0; k < 2; k++) begin
            level2_row[2*k]   = carry_sum(level1_row[3*k], level1_row[3*k+1], level1_row[3*k+2]);
            level2_row[2*k+1] = carry_out(level1_row[3*k], level1_row[3*k+1], level1_row[3*k+2]);
        end
        level2_row[4] = level1_row[6];
        level2_row[5] = level1_row[7];

        for (int k = 0; k < 2; k++) begin
            level3_row[2*k]   = carry_sum(level2_row[3*k], level2_row[3*k+1], level2_row[3*k+2]);
            level3_row[2*k+1] = carry_out(level2_row[3*k], level2_row[3*k+1], level2_row[3*k+2]);
        end

        level4_row[0] = carry_sum(level3_row[0], level3_row[1], level3_row[2]);
        level4_row[1] = carry_out(level3_row[0], level3_row[1], level3_row[2]);
        level4_row[2] = level3_row[3];

        product_sum   = carry_sum(level4_row[0], level4_row[1], level4_row[2]);
        product_carry = carry_out(level4_row[0], level4_row[1], level4_row[2]);
    end

    assign demand_total = (13'(stage2_demand_q[0]) + 13'(stage2_demand_q[1])) +
                          (13'(stage2_demand_q[2]) + 13'(stage2_demand_q[3]));

    // STAGE 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid_q <= 1'b0;
        end else begin
            stage3_valid_q <= stage2_valid_q;
        end
    end

    baq_clock_gate u_stage3_gate (
        .CLK  (clk),
        .GATE (stage2_valid_q),
        .SCE  (scan_en),
        .GCLK (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        stage3_lane_q          <= stage2_lane_q;
        stage3_enabled_q       <= stage2_enabled_q;
        stage3_product_sum_q   <= product_sum;
        stage3_product_carry_q <= product_carry;
        stage3_divisor_q       <= demand_total;
    end

    // NUMERATOR AND DIVISOR MULTIPLES
    // The numerator is below 4096 times the divisor whenever the lane is enabled, so its bits
    // above the quotient width start the remainder.
    assign numerator = stage3_product_sum_q + stage3_product_carry_q;

    assign division_valid[0]     = stage3_valid_q;
    assign division_lane[0]      = stage3_lane_q;
    assign division_enabled[0]   = stage3_enabled_q;
    assign division_remainder[0] = {2'd0, numerator[22:12]};
    assign division_bits[0]      = numerator[11:0];
    assign division_divisor[0]   = stage3_divisor_q;
    assign division_divisor3[0]  = 15'(stage3_divisor_q) + {1'b0, stage3_divisor_q, 1'b0};

    // DIVISION STAGES
    for (genvar s = 0; s < STEPS; s++) begin : g_division
        logic        stage_clk;
        logic        valid_q;
        logic [1:0]  lane_q;
        logic        enabled_q;
        logic [12:0] remainder_q;
        logic [11:0] bits_q;
        logic [12:0] divisor_q;
        logic [14:0] divisor3_q;
        logic [14:0] partial;
        logic [15:0] minus1;
        logic [15:0] minus2;
        logic [15:0] minus3;
        logic [1:0]  digit;
        logic [12:0] remainder_next;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= division_valid[s];
            end
        end

        baq_clock_gate u_stage_gate (
            .CLK  (clk),
            .GATE (division_valid[s]),
            .SCE  (scan_en),
            .GCLK (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            lane_q      <= division_lane[s];
            enabled_q   <= division_enabled[s];
            remainder_q <= division_remainder[s];
            bits_q      <= division_bits[s];
            divisor_q   <= division_divisor[s];
            divisor3_q  <= division_divisor3[s];
        end

        // One quotient digit: the largest of 3, 2, 1 whose multiple still fits.
        assign partial = {remainder_q, bits_q[11:10]};
        assign minus1  = {1'b0, partial} - {3'd0, divisor_q};
        assign minus2  = {1'b0, partial} - {2'd0, divisor_q, 1'b0};
        assign minus3  = {1'b0, partial} - {1'b0, divisor3_q};

        always_comb begin
            if (!minus3[15]) begin
                digit          = 2'd3;
                remainder_next = minus3[12:0];
            end else if (!minus2[15]) begin
                digit          = 2'd2;
                remainder_next = minus2[12:0];
            end else if (!minus1[15]) begin
                digit          = 2'd1;
                remainder_next = minus1[12:0];
            end else begin
                digit          = 2'd0;
                remainder_next = partial[12:0];
            end
        end

        assign division_valid[s+1]     = valid_q;
        assign division_lane[s+1]      = lane_q;
        assign division_enabled[s+1]   = enabled_q;
        assign division_remainder[s+1] = remainder_next;
        assign division_bits[s+1]      = {bits_q[9:0], digit};
        assign division_divisor[s+1]   = divisor_q;
        assign division_divisor3[s+1]  = divisor3_q;
    end

    // GRANT
    // The quotient reaches 252 exactly when its upper ten bits reach 63. Those bits are known
    // before the last digit, so the limit stays off the last stage's critical path.
    assign division_saturate = (|division_bits[STEPS][11:8]) || (&division_bits[STEPS][7:2]);

    assign grant_valid = division_valid[STEPS];
    assign grant_lane  = division_lane[STEPS];
    assign grant_skip  = !division_enabled[STEPS] || tile_end_full[grant_lane];
    assign grant_words = grant_skip        ? 8'd0 :
                         division_saturate ? GRANT_LIMIT : division_bits[STEPS][7:0];

    // BUDGET REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            budget_valid_q <= '0;
            skip_count_q   <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                budget_valid_q[i] <= grant_valid && grant_lane == 2'(i);
            end
            if (grant_valid && grant_skip) begin
                skip_count_q <= skip_count_q + 8'd1;
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_budget
        logic budget_clk;

        baq_clock_gate u_budget_gate (
            .CLK  (clk),
            .GATE (grant_valid && grant_lane == 2'(i)),
            .SCE  (scan_en),
            .GCLK (budget_clk)
        );

        always_ff @(posedge budget_clk) begin
            budget_words_q[i] <= grant_words;
            budget_skip_q[i]  <= grant_skip;
        end

        assign bg_words[i] = {1'b0, budget_words_q[i]};
    end

    assign bg_skip    = budget_skip_q;
    assign bg_valid   = budget_valid_q;
    assign skip_count = skip_count_q;

endmodule
