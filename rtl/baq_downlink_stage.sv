// Two-entry output stage at the downlink port, popped by the live dl_ready.
module baq_downlink_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] word_data,
    input  logic        word_valid,
    output logic        word_ready,
    output logic [31:0] dl_data,
    output logic        dl_valid,
    input  logic        dl_ready,
    output logic        stalled
);

    logic        head_clk;
    logic        spare_clk;
    logic [31:0] head_data_q;
    logic        head_valid_q;
    logic [31:0] spare_data_q;
    logic        spare_valid_q;
    logic        pop;
    logic        head_load;
    logic        spare_load;
    logic        stalled_q;

    // HEAD AND SPARE
    // The port is driven straight from the head flops. A word moves up from the spare when the
    // head is taken, and a new word goes to the spare only while the head is held.
    assign pop        = head_valid_q && dl_ready;
    assign head_load  = spare_valid_q ? pop : word_valid && (pop || !head_valid_q);
    assign spare_load = word_valid && head_valid_q && !pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q  <= 1'b0;
            spare_valid_q <= 1'b0;
            stalled_q     <= 1'b0;
        end else begin
            head_valid_q  <= spare_valid_q || word_valid || (head_valid_q && !dl_ready);
            spare_valid_q <= spare_valid_q ? !pop : spare_load;
            stalled_q     <= head_valid_q && !dl_ready;
        end
    end

    baq_clock_gate u_head_gate (
        .CLK  (clk),
        .GATE (head_load),
        .SCE  (scan_en),
        .GCLK (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data_q <= spare_valid_q ? spare_data_q : word_data;
    end

    baq_clock_gate u_spare_gate (
        .CLK  (clk),
        .GATE (spare_load),
        .SCE  (scan_en),
        .GCLK (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data_q <= word_data;
    end

    // The merger may push only when the spare is free, which holds for the next cycle whatever
    // dl_ready does, so this flow control can come straight from a flop.
    assign word_ready = !spare_valid_q;

    assign dl_data  = head_data_q;
    assign dl_valid = head_valid_q;
    assign stalled  = stalled_q;

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(word_valid && spare_valid_q));
        end
    end

endmodule
