// Toggle handshake that carries one word from a source clock domain to a destination domain.
module baq_handshake #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,       // asserted with either side's reset
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst_n,       // asserted with either side's reset
    input  logic             dst_data_rst_n,  // destination domain reset only
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_valid,
    output logic             dst_fresh
);

    logic             source_running_q;
    logic             source_request_q;
    logic [WIDTH-1:0] source_data_q;
    logic             source_ack;
    logic             source_idle;
    logic             destination_request;
    logic             destination_ack_q;
    logic             destination_capture;
    logic [WIDTH-1:0] destination_data_q;
    logic             destination_valid_q;
    logic             destination_fresh_q;

    // SOURCE
    // The word has no reset and loads only with a request toggle, so it holds still until the
    // acknowledge returns. It also holds through a reset, because a capture may race the reset.
    assign source_idle = source_running_q && (source_request_q == source_ack);

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            source_running_q <= 1'b0;
            source_request_q <= 1'b0;
        end else begin
            source_running_q <= 1'b1;
            if (source_idle) begin
                source_request_q <= !source_request_q;
            end
        end
    end

    always_ff @(posedge src_clk) begin
        if (source_idle) begin
            source_data_q <= src_data;
        end
    end

    baq_sync u_ack_sync (
        .clk       (src_clk),
        .rst_n     (src_rst_n),
        .test_mode (1'b0),
        .d         (destination_ack_q),
        .q         (source_ack)
    );

    // DESTINATION
    baq_sync u_request_sync (
        .clk       (dst_clk),
        .rst_n     (dst_rst_n),
        .test_mode (1'b0),
        .d         (source_request_q),
        .q         (destination_request)
    );

    assign destination_capture = (destination_request != destination_ack_q);

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            destination_ack_q   <= 1'b0;
            destination_valid_q <= 1'b0;
            destination_fresh_q <= 1'b0;
        end else begin
            destination_ack_q   <= destination_request;
            destination_valid_q <= destination_capture;
            if (destination_capture) begin
                destination_fresh_q <= 1'b1;
            end
        end
    end

    // The received word survives a reset of the source side.
    always_ff @(posedge dst_clk or negedge dst_data_rst_n) begin
        if (!dst_data_rst_n) begin
            destination_data_q <= RESET_VALUE;
        end else if (destination_capture) begin
            destination_data_q <= source_data_q;
        end
    end

    assign dst_data  = destination_data_q;
    assign dst_valid = destination_valid_q;
    assign dst_fresh = destination_fresh_q;

endmodule
