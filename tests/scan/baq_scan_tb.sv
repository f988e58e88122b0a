`timescale 1ns/1ps

module baq_scan_tb;

    localparam int CHAINS = 4;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // SHIFT MODE
    // Held as the shift-mode case analysis holds them. Mission inputs stay open, since no
    // shift path reads them.
    `SCAN_DUT dut (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (1'b1),
        .ring_rst_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CLOCKS
    // Both at the tester's 40 ns, rising at 20 ns into each cycle.
    always #20 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    // PATTERN
    // One xorshift generator a chain, each from its own seed.
    function automatic logic [31:0] next_state(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    int length [CHAINS];
    int cycles;
    int seed;
    bit pattern [CHAINS][];
    int checked [CHAINS];
    int first_wrong [CHAINS];
    logic wrong_value [CHAINS];
    int failures;

    initial begin
        logic [31:0] state;

        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
                $display("FAIL: no length for chain %0d (+length%0d=N)", k, k);
                $finish;
            end
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Every chain shifts for twice the longest chain, so each one reads back more than its
        // own length.
        cycles = 0;
        foreach (length[k]) begin
            cycles = length[k] > cycles ? length[k] : cycles;
        end
        cycles = 2 * cycles + 1;
        for (int k = 0; k < CHAINS; k++) begin
            pattern[k] = new[cycles];
            state = 32'h9e37_79b9 * (k + 1) ^ seed;
            for (int bit_index = 0; bit_index < cycles; bit_index++) begin
                state = next_state(state);
                pattern[k][bit_index] = state[31];
            end
            checked[k] = 0;
            first_wrong[k] = -1;
        end

        // SHIFT
        // Each cycle strobes scan_out and drives scan_in 10 ns into the low phase, while the
        // lockup latches are open. Bit m leaves chain k in cycle m + length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #10;
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    if (first_wrong[k] < 0 && scan_out[k] !== pattern[k][cycle - length[k]]) begin
                        first_wrong[k] = cycle - length[k];
                        wrong_value[k] = scan_out[k];
                    end
                    checked[k]++;
                end
                scan_in[k] = pattern[k][cycle];
            end
            #30;
        end

        // VERDICT
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (first_wrong[k] < 0) begin
                $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", k, length[k], checked[k]);
            end else begin
                $display("FAIL chain %0d: %0d flops, first wrong bit %0d of the pattern (scan_out[%0d] %b, expected %b, cycle %0d)",
                         k, length[k], first_wrong[k], k, wrong_value[k], pattern[k][first_wrong[k]],
                         first_wrong[k] + length[k]);
                failures++;
            end
        end
        $display("%s", failures == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
        $finish;
    end

endmodule
