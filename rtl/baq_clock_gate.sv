// Integrated clock gate with scan enable.
module baq_clock_gate (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    sg13g2_slgcp_1 u_icg (
        .CLK  (CLK),
        .GATE (GATE),
        .SCE  (SCE),
        .GCLK (GCLK)
    );

endmodule
