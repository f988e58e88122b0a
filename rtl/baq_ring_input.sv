// Ring input port register that drops a frame already running when the ring reset ends.
module baq_ring_input (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic [7:0] pin_data,
    input  logic       pin_valid,
    output logic [7:0] data_q,
    output logic       valid_q
);

    logic pin_idle_q;    // the pin was idle in the last cycle, sampled through reset
    logic aligned_q;     // a frame boundary has been seen since the ring reset ended

    // The idle flag has no reset on purpose: it keeps sampling the pin while the ring is in
    // reset, so a frame that starts in the first cycle after release is still taken.
    always_ff @(posedge ring_clk) begin
        pin_idle_q <= !pin_valid;
        data_q     <= pin_data;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            aligned_q <= 1'b0;
            valid_q   <= 1'b0;
        end else begin
            aligned_q <= aligned_q | !pin_valid | pin_idle_q;
            valid_q   <= pin_valid & (aligned_q | pin_idle_q);
        end
    end

endmodule
