// Subband statistics from the azimuth write-back, the lane demand and the plane allocation.
module baq_subband_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        clear,
    input  logic        wr_valid,
    input  logic [3:0]  wr_line,
    input  logic [4:0]  wr_cp,
    input  logic [47:0] wr_data,
    input  logic        close,
    input  logic [7:0]  demand_floor,
    output logic [15:0] demand,
    output logic        demand_valid,
    output logic [63:0] top,               // code T+1 of subband s in bits 4s+3:4s

    output logic        alloc_ready,
    input  logic        alloc_start,
    input  logic [8:0]  budget,
    input  logic [6:0]  pass_limit,
    output logic [3:0]  threshold,
    output logic [63:0] planes,            // planes of subband s in bits 4s+3:4s
    output logic [6:0]  passes_planned,
    output logic        alloc_done
);

    // INPUT REGISTER
    logic                     in_valid;
    logic [3:0]               in_subband;
    logic [3:0][10:0]         in_magnitude;
    logic [3:0][10:0]         wr_magnitude;
    logic                     in_clk;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [11:0] code;
            logic [11:0] magnitude;
            code            = wr_data[12*i +: 12];
            magnitude       = code[11] ? -code : code;
            wr_magnitude[i] = magnitude[10:0];
        end
    end

    baq_clock_gate u_in_gate (.CLK(clk), .GATE(wr_valid), .SCE(scan_en), .GCLK(in_clk));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= wr_valid;
        end
    end

    always_ff @(posedge in_clk) begin
        in_subband   <= {wr_line[3:2], wr_cp[4:3]};
        in_magnitude <= wr_magnitude;
    end

    // SQUARES
    // The symmetric partial products m[i]m[j] and m[j]m[i] are folded into one term one place up.
    function automatic logic [21:0] square(input logic [10:0] m);
        square = '0;
        for (int i = 0; i < 11; i++) begin
            square = square + (22'(m[i]) << (2 * i));
            for (int j = i + 1; j < 11; j++) begin
                square = square + (22'(m[i] & m[j]) << (i + j + 1));
            end
        end
    endfunction

    logic                     square_valid;
    logic [3:0]               square_subband;
    logic [10:0]              square_magnitude;  // OR of the four magnitudes
    logic [3:0][21:0]         square_value;
    logic                     square_clk;

    baq_clock_gate u_square_gate (.CLK(clk), .GATE(in_valid), .SCE(scan_en), .GCLK(square_clk));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= in_valid;
        end
    end

    always_ff @(posedge square_clk) begin
        square_subband   <= in_subband;
        square_magnitude <= in_magnitude[0] | in_magnitude[1] | in_magnitude[2] | in_magnitude[3];
        for (int i = 0; i < 4; i++) begin
            square_value[i] <= square(in_magnitude[i]);
        end
    end

    // SUM OF FOUR SQUARES
    logic                     sum_valid;
    logic [15:0]              sum_select;        // one-hot subband
    logic [10:0]              sum_magnitude;
    logic [22:0]              sum_value;
    logic                     sum_clk;

    baq_clock_gate u_sum_gate (.CLK(clk), .GATE(square_valid), .SCE(scan_en), .GCLK(sum_clk));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= square_valid;
        end
    end

    always_ff @(posedge sum_clk) begin
        sum_select    <= 16'd1 << square_subband;
        sum_magnitude <= square_magnitude;
        sum_value     <= 23'(square_value[0]) + 23'(square_value[1]) + 23'(square_value[2]) + 23'(square_value[3]);
    end

    // SUBBAND ACCUMULATORS
    // One shared adder; each subband's registers are clocked only when it is written or cleared.
    logic [26:0]              sumsq [16];
    logic [10:0]              ormag [16];
    logic [26:0]              sumsq_next;
    logic [10:0]              ormag_next;

    logic [26:0]              sumsq_current;
    logic [10:0]              ormag_current;

    always_comb begin
        sumsq_current = '0;
        ormag_current = '0;
        for (int s = 0; s < 16; s++) begin
            sumsq_current = sumsq_current | (sum_select[s] ? sumsq[s] : 27'd0);
            ormag_current = ormag_current | (sum_select[s] ? ormag[s] : 11'd0);
        end
    end

    assign sumsq_next = clear ? '0 : sumsq_current + 27'(sum_value);
    assign ormag_next = clear ? '0 : ormag_current | sum_magnitude;

    for (genvar s = 0; s < 16; s++) begin : g_accumulator
        logic        accumulate_clk;
        logic [26:0] sumsq_q;
        logic [10:0] ormag_q;

        baq_clock_gate u_gate (
            .CLK  (clk),
            .GATE (clear || (sum_valid && sum_select[s])),
            .SCE  (scan_en),
            .GCLK (accumulate_clk)
        );

        always_ff @(posedge accumulate_clk) begin
            sumsq_q <= sumsq_next;
            ormag_q <= ormag_next;
        end

        assign sumsq[s] = sumsq_q;
        assign ormag[s] = ormag_q;
    end

    // DEMAND TERMS
    // term = max(l4(sumsq) - floor, 0), l4 = 4 (n - 1) + the two bits below the leading one.
    // A subband's term is refreshed in the cycle after each of its updates, so the terms are
    // final one cycle after the last write has been accumulated.
    logic                     update_valid;
    logic [15:0]              update_select;
    logic [26:0]              update_sumsq;
    logic                     update_clk;
    logic [6:0]               update_term;
    logic [6:0]               term [16];

    baq_clock_gate u_update_gate (.CLK(clk), .GATE(sum_valid), .SCE(scan_en), .GCLK(update_clk));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= sum_valid && !clear;
        end
    end

    always_ff @(posedge update_clk) begin
        update_select <= sum_select;
        update_sumsq  <= sumsq_next;
    end

    always_comb begin
        logic [28:0] padded;
        logic [4:0]  lead;
        logic [1:0]  fraction;
        logic [8:0]  excess;
        padded   = {update_sumsq, 2'b00};
        lead     = '0;
        fraction = '0;
        for (int i = 1; i < 27; i++) begin
            if (padded[i+2]) begin
                lead     = 5'(i);
                fraction = padded[i+1 -: 2];
            end
        end
        excess      = {2'b00, lead, fraction} - {1'b0, demand_floor};
        update_term = excess[8] ? 7'd0 : excess[6:0];
    end

    for (genvar s = 0; s < 16; s++) begin : g_term
        logic       term_clk;
        logic [6:0] term_q;

        baq_clock_gate u_gate (
            .CLK  (clk),
            .GATE (clear || (update_valid && update_select[s])),
            .SCE  (scan_en),
            .GCLK (term_clk)
        );

        always_ff @(posedge term_clk) begin
            term_q <= clear ? 7'd0 : update_term;
        end

        assign term[s] = term_q;
    end

    // CLOSE SEQUENCE
    // With the last write on the bus in the close cycle c, the accumulators are final in c+4,
    // the terms in c+5, the four partial sums in c+6 and the demand in c+7. The sum of sixteen
    // terms takes two cycles, since one missed the clock by 2 ns in placed timing.
    logic [6:0]               close_delay;
    logic [8:0]               quarter_next [4];
    logic [8:0]               quarter [4];
    logic                     quarter_clk;
    logic [10:0]              term_total;
    logic                     demand_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_delay <= '0;
        end else begin
            close_delay <= {close_delay[5:0], close};
        end
    end

    assign demand_valid = close_delay[6];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            quarter_next[q] = 9'(term[4*q]) + 9'(term[4*q+1]) + 9'(term[4*q+2]) + 9'(term[4*q+3]);
        end
    end

    baq_clock_gate u_quarter_gate (.CLK(clk), .GATE(close_delay[4]), .SCE(scan_en), .GCLK(quarter_clk));

    always_ff @(posedge quarter_clk) begin
        for (int q = 0; q < 4; q++) begin
            quarter[q] <= quarter_next[q];
        end
    end

    assign term_total = 11'd1 + 11'(quarter[0]) + 11'(quarter[1]) + 11'(quarter[2]) + 11'(quarter[3]);

    baq_clock_gate u_demand_gate (.CLK(clk), .GATE(close_delay[5]), .SCE(scan_en), .GCLK(demand_clk));

    always_ff @(posedge demand_clk) begin
        demand <= {5'd0, term_total};
    end

    // TOP CODES
    logic [63:0]              top_next;
    logic                     top_clk;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            top_next[4*s +: 4] = '0;
            for (int i = 0; i < 11; i++) begin
                if (ormag[s][i]) begin
                    top_next[4*s +: 4] = 4'(i + 1);
                end
            end
        end
    end

    baq_clock_gate u_top_gate (.CLK(clk), .GATE(close_delay[3]), .SCE(scan_en), .GCLK(top_clk));

    always_ff @(posedge top_clk) begin
        top <= top_next;
    end

    // ALLOCATION TABLE
    // For every threshold P the table keeps S(P) = sum of max(top - P, 0) and the passes
    // 2 S(P) - C(P), C(P) = subbands with top > P. It is filled from P = 10 down to 0,
    // one entry per cycle, S(P) = S(P+1) + C(P). P = 11 gives no planes and always fits.
    // C(P) is registered before it is added, since count and sum in one cycle missed the
    // clock by 0.7 ns on global routes; the table is then ready one cycle later.
    logic [3:0]               table_plane;
    logic                     table_busy;
    logic [4:0]               table_count;
    logic [4:0]               count_q;
    logic                     count_valid;
    logic                     count_last;
    logic [7:0]               table_sum;
    logic [10:0][7:0]         table_planes;
    logic [10:0][8:0]         table_passes;
    logic                     table_clk;

    always_comb begin
        table_count = '0;
        for (int s = 0; s < 16; s++) begin
            table_count = table_count + 5'(top[4*s +: 4] > table_plane);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_busy  <= 1'b0;
            table_plane <= '0;
            count_valid <= 1'b0;
            count_last  <= 1'b0;
            alloc_ready <= 1'b0;
        end else begin
            if (close_delay[3]) begin
                table_busy  <= 1'b1;
                table_plane <= 4'd10;
            end else if (table_busy) begin
                table_busy  <= (table_plane != 4'd0);
                table_plane <= table_plane - 4'd1;
            end
            count_valid <= table_busy && !close_delay[3];
            count_last  <= table_busy && !close_delay[3] && table_plane == 4'd0;
            if (close) begin
                alloc_ready <= 1'b0;
            end else if (count_last) begin
                alloc_ready <= 1'b1;
            end
        end
    end

    baq_clock_gate u_table_gate (
        .CLK  (clk),
        .GATE (close_delay[3] || table_busy || count_valid),
        .SCE  (scan_en),
        .GCLK (table_clk)
    );

    always_ff @(posedge table_clk) begin
        count_q <= table_count;
        if (close_delay[3]) begin
            table_sum <= '0;
        end else if (count_valid) begin
            table_sum    <= table_sum + 8'(count_q);
            table_planes <= {table_planes[9:0], table_sum + 8'(count_q)};
            table_passes <= {table_passes[9:0], {table_sum, 1'b0} + 9'(count_q)};
        end
    end

    // ALLOCATION
    // 4 S(P) <= budget is compared as S(P) <= floor(budget / 4).
    logic [11:0]              fits;
    logic [3:0]               threshold_next;
    logic [63:0]              planes_next;
    logic [6:0]               passes_next;
    logic                     alloc_clk;

    always_comb begin
        for (int p = 0; p < 11; p++) begin
            fits[p] = (table_planes[p] <= {1'b0, budget[8:2]}) && (table_passes[p] <= {2'b0, pass_limit});
        end
        fits[11] = 1'b1;

        threshold_next = 4'd11;
        for (int p = 10; p >= 0; p--) begin
            if (fits[p]) begin
                threshold_next = 4'(p);
            end
        end

        passes_next = '0;
        for (int p = 0; p < 11; p++) begin
            if (threshold_next == 4'(p)) begin
                passes_next = 7'(table_passes[p]);
            end
        end

        for (int s = 0; s < 16; s++) begin
            planes_next[4*s +: 4] = (top[4*s +: 4] > threshold_next) ? top[4*s +: 4] - threshold_next : 4'd0;
        end
    end

    baq_clock_gate u_alloc_gate (.CLK(clk), .GATE(alloc_start), .SCE(scan_en), .GCLK(alloc_clk));

    always_ff @(posedge alloc_clk) begin
        threshold      <= threshold_next;
        planes         <= planes_next;
        passes_planned <= passes_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_done <= 1'b0;
        end else begin
            alloc_done <= alloc_start;
        end
    end

endmodule
