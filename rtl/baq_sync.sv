// Two-flop synchronizer, optionally used as a reset synchronizer.
module baq_sync #(
    parameter int RESET_SYNC = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic d,
    output logic q
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= d;
            stage2_q <= stage1_q;
        end
    end

    // RESET BYPASS
    // In test mode the reset pin drives the domain directly, so scan controls every reset.
    generate
        if (RESET_SYNC != 0) begin : g_reset
            assign q = test_mode ? rst_n : stage2_q;
        end else begin : g_data
            assign q = stage2_q;
        end
    endgenerate

endmodule
