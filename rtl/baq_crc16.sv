// CRC-16/CCITT update by one 32-bit word, most significant bit first.
module baq_crc16 (
    input  logic [15:0] crc_in,
    input  logic [31:0] data,
    output logic [15:0] crc_out
);

    // Bit-serial reference, used only to derive the parity masks below.
    function automatic logic [15:0] serial_update(input logic [15:0] crc_start, input logic [31:0] word);
        logic [15:0] crc;
        crc = crc_start;
        for (int b = 31; b >= 0; b--) begin
            crc = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ word[b]}} & 16'h1021);
        end
        return crc;
    endfunction

    function automatic logic [15:0] crc_taps(input int bit_index);
        logic [15:0] taps;
        logic [15:0] response;
        for (int j = 0; j < 16; j++) begin
            response = serial_update(16'(1 << j), 32'd0);
            taps[j]  = response[bit_index];
        end
        return taps;
    endfunction

    function automatic logic [31:0] data_taps(input int bit_index);
        logic [31:0] taps;
        logic [15:0] response;
        for (int k = 0; k < 32; k++) begin
            response = serial_update(16'd0, 32'(1 << k));
            taps[k]  = response[bit_index];
        end
        return taps;
    endfunction

    // PARITY MATRIX
    // Each output bit is a flat parity of its taps, so synthesis builds a balanced XOR tree
    // instead of the 32-step chain of the serial form.
    for (genvar i = 0; i < 16; i++) begin : g_bit
        localparam logic [15:0] CRC_TAPS  = crc_taps(i);
        localparam logic [31:0] DATA_TAPS = data_taps(i);

        assign crc_out[i] = (^(crc_in & CRC_TAPS)) ^ (^(data & DATA_TAPS));
    end

endmodule
