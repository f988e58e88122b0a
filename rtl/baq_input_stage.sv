// Front-end sample pipeline from the west pins to the four lanes.
module baq_input_stage (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0][15:0] fe_data,
    input  logic [3:0]       fe_valid,
    input  logic [3:0]       fe_tile_start,
    output logic [3:0][15:0] lane_data,
    output logic [3:0]       lane_valid,
    output logic [3:0]       lane_tile_start
);

    logic [3:0][15:0] port_data_q;
    logic [3:0]       port_valid_q;
    logic [3:0]       port_tile_start_q;
    logic [3:0][15:0] middle_data_q;
    logic [3:0]       middle_valid_q;
    logic [3:0]       middle_tile_start_q;
    logic [3:0][15:0] lane_data_q;
    logic [3:0]       lane_valid_q;
    logic [3:0]       lane_tile_start_q;
    logic [3:0]       hold_count_q;          // bit 3 set once the hold is over
    logic             hold_done;

    // PORT REGISTERS
    always_ff @(posedge clk) begin
        port_data_q <= fe_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q      <= '0;
            port_tile_start_q <= '0;
        end else begin
            port_valid_q      <= fe_valid;
            port_tile_start_q <= fe_tile_start;
        end
    end

    // IDLE HOLD AFTER RESET
    // Valid and tile start stay low for the first eight cycles after reset so that every lane's
    // own reset synchronizer has released before the lane sees a sample.
    assign hold_done = hold_count_q[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count_q <= '0;
        end else if (!hold_done) begin
            hold_count_q <= hold_count_q + 4'd1;
        end
    end

    // MIDDLE AND LANE STAGES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid_q      <= '0;
            middle_tile_start_q <= '0;
            lane_valid_q        <= '0;
            lane_tile_start_q   <= '0;
        end else begin
            middle_valid_q      <= port_valid_q & {4{hold_done}};
            middle_tile_start_q <= port_tile_start_q & {4{hold_done}};
            lane_valid_q        <= middle_valid_q;
            lane_tile_start_q   <= middle_tile_start_q;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
        logic middle_clk;
        logic lane_clk;

        baq_clock_gate u_middle_gate (
            .CLK  (clk),
            .GATE (port_valid_q[i]),
            .SCE  (scan_en),
            .GCLK (middle_clk)
        );

        always_ff @(posedge middle_clk) begin
            middle_data_q[i] <= port_data_q[i];
        end

        baq_clock_gate u_lane_gate (
            .CLK  (clk),
            .GATE (middle_valid_q[i]),
            .SCE  (scan_en),
            .GCLK (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data_q[i] <= middle_data_q[i];
        end
    end

    assign lane_data       = lane_data_q;
    assign lane_valid      = lane_valid_q;
    assign lane_tile_start = lane_tile_start_q;

endmodule
