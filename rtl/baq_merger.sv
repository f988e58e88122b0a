// Merger that sends the buffered lane streams as CRC-protected segments, lanes taken round robin.
module baq_merger (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       segment_ready,
    input  logic [3:0][6:0]  segment_length,
    input  logic [3:0]       segment_first,
    input  logic [3:0]       segment_last,
    input  logic [3:0][3:0]  segment_seq,
    output logic [3:0]       segment_take,
    output logic [6:0]       take_length,
    output logic             take_last,
    input  logic [3:0]       write_full,
    output logic [3:0]       read_request,
    input  logic [3:0][31:0] read_data,
    input  logic [3:0]       read_valid,
    output logic [31:0]      word_data,
    output logic             word_valid,
    input  logic             word_ready,
    output logic [15:0]      segment_count
);

    localparam logic [11:0] SEGMENT_SYNC = 12'hB5A;
    localparam logic [2:0]  QUEUE_WORDS  = 3'd6;

    typedef enum logic [1:0] {
        PHASE_HEADER,
        PHASE_PAYLOAD,
        PHASE_TRAILER
    } phase_t;

    logic [3:0]        segment_take_q;
    logic [3:0]        take_settle_q;       // offer of a lane taken two cycles ago is not yet updated
    logic [3:0]        eligible;
    logic [1:0]        chosen_lane;
    logic              chosen_found;
    logic              choose;
    logic [1:0]        current_lane_q;
    logic [6:0]        reads_left_q;
    logic [1:0]        issue_lane;
    logic              issue;
    logic [2:0]        slots_used_q;        // payload queue words plus reads in flight
    logic [3:0]        read_request_q;
    logic              take_clk;
    logic [6:0]        take_length_q;
    logic              take_last_q;

    logic [1:0][14:0]  descriptor;         // lane, first, last, seq, length
    logic              descriptor_write_q;
    logic              descriptor_read_q;
    logic [1:0]        descriptor_count_q;
    logic [14:0]       header_fields;

    logic              payload_push;
    logic [31:0]       payload_in;
    logic [5:0][31:0]  payload_word;
    logic [5:0]        payload_head_q;      // one-hot, so the head word is a plain AND-OR
    logic [31:0]       payload_head_word;
    logic [2:0]        payload_tail_q;
    logic [2:0]        payload_count_q;

    phase_t            phase_q;
    logic              emit_header;
    logic              emit_payload;
    logic              emit_trailer;
    logic              crc_clk;
    logic [15:0]       crc_q;
    logic [15:0]       crc_next;
    logic [6:0]        words_left_q;
    logic [15:0]       segment_count_q;

    // SEGMENT CHOICE
    assign eligible = segment_ready & ~segment_take_q & ~take_settle_q;

    always_comb begin
        chosen_lane  = current_lane_q;
        chosen_found = 1'b0;
        for (int k = 1; k <= 4; k++) begin
            if (!chosen_found && eligible[2'(current_lane_q + 2'(k))]) begin
                chosen_lane  = 2'(current_lane_q + 2'(k));
                chosen_found = 1'b1;
            end
        end
    end

    assign choose = reads_left_q == 7'd0 && descriptor_count_q != 2'd2 && chosen_found;

    // READ ISSUE
    // The six payload slots cover the five cycles from a read decision to the freed slot, so a
    // segment can be read at one word a cycle.
    assign issue_lane = choose ? chosen_lane : current_lane_q;
    assign issue      = (choose || reads_left_q != 7'd0) && slots_used_q != QUEUE_WORDS && !write_full[issue_lane];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_take_q <= '0;
            take_settle_q  <= '0;
            current_lane_q <= 2'd3;
            reads_left_q   <= '0;
            read_request_q <= '0;
            slots_used_q   <= '0;
        end else begin
            segment_take_q <= choose ? 4'b0001 << chosen_lane : 4'b0000;
            take_settle_q  <= segment_take_q;
            if (choose) begin
                current_lane_q <= chosen_lane;
            end
            reads_left_q   <= (choose ? segment_length[chosen_lane] : reads_left_q) - 7'(issue);
            read_request_q <= issue ? 4'b0001 << issue_lane : 4'b0000;
            slots_used_q   <= slots_used_q + 3'(issue) - 3'(emit_payload);
        end
    end

    baq_clock_gate u_take_gate (
        .CLK  (clk),
        .GATE (choose),
        .SCE  (scan_en),
        .GCLK (take_clk)
    );

    always_ff @(posedge take_clk) begin
        take_length_q <= segment_length[chosen_lane];
        take_last_q   <= segment_last[chosen_lane];
    end

    assign segment_take = segment_take_q;
    assign take_length  = take_length_q;
    assign take_last    = take_last_q;
    assign read_request = read_request_q;

    // SEGMENT DESCRIPTORS
    for (genvar k = 0; k < 2; k++) begin : g_descriptor
        logic        entry_clk;
        logic [14:0] fields_q;

        baq_clock_gate u_entry_gate (
            .CLK  (clk),
            .GATE (choose && descriptor_write_q == 1'(k)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            fields_q <= {chosen_lane, segment_first[chosen_lane], segment_last[chosen_lane],
                         segment_seq[chosen_lane], segment_length[chosen_lane]};
        end

        assign descriptor[k] = fields_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_write_q <= 1'b0;
            descriptor_read_q  <= 1'b0;
            descriptor_count_q <= '0;
        end else begin
            if (choose) begin
                descriptor_write_q <= !descriptor_write_q;
            end
            if (emit_header) begin
                descriptor_read_q <= !descriptor_read_q;
            end
            descriptor_count_q <= descriptor_count_q + 2'(choose) - 2'(emit_header);
        end
    end

    assign header_fields = descriptor[descriptor_read_q];

    // PAYLOAD QUEUE
    // Reads come back in issue order with a fixed latency, so at most one buffer returns a word per cycle.
    assign payload_push = |read_valid;

    always_comb begin
        payload_in = 32'd0;
        for (int i = 0; i < 4; i++) begin
            payload_in = payload_in | (read_data[i] & {32{read_valid[i]}});
        end
    end

    for (genvar k = 0; k < 6; k++) begin : g_payload
        logic        entry_clk;
        logic [31:0] word_q;

        baq_clock_gate u_entry_gate (
            .CLK  (clk),
            .GATE (payload_push && payload_tail_q == 3'(k)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= payload_in;
        end

        assign payload_word[k] = word_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_head_q  <= 6'b000001;
            payload_tail_q  <= '0;
            payload_count_q <= '0;
        end else begin
            if (payload_push) begin
                payload_tail_q <= payload_tail_q == 3'd5 ? 3'd0 : payload_tail_q + 3'd1;
            end
            if (emit_payload) begin
                payload_head_q <= {payload_head_q[4:0], payload_head_q[5]};
            end
            payload_count_q <= payload_count_q + 3'(payload_push) - 3'(emit_payload);
        end
    end

    always_comb begin
        payload_head_word = 32'd0;
        for (int k = 0; k < 6; k++) begin
            payload_head_word = payload_head_word | (payload_word[k] & {32{payload_head_q[k]}});
        end
    end

    // SEGMENT FORMAT
    assign emit_header  = word_ready && phase_q == PHASE_HEADER && descriptor_count_q != 2'd0;
    assign emit_payload = word_ready && phase_q == PHASE_PAYLOAD && payload_count_q != 3'd0;
    assign emit_trailer = word_ready && phase_q == PHASE_TRAILER;

    always_comb begin
        case (phase_q)
            PHASE_HEADER:  word_data = {SEGMENT_SYNC, header_fields[14:7], 5'd0, header_fields[6:0]};
            PHASE_PAYLOAD: word_data = payload_head_word;
            default:       word_data = {16'd0, crc_q};
        endcase
    end

    assign word_valid = emit_header || emit_payload || emit_trailer;

    baq_crc16 u_crc (
        .crc_in  (phase_q == PHASE_HEADER ? 16'hFFFF : crc_q),
        .data    (word_data),
        .crc_out (crc_next)
    );

    baq_clock_gate u_crc_gate (
        .CLK  (clk),
        .GATE (emit_header || emit_payload),
        .SCE  (scan_en),
        .GCLK (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
        crc_q        <= crc_next;
        words_left_q <= emit_header ? header_fields[6:0] : words_left_q - 7'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q         <= PHASE_HEADER;
            segment_count_q <= '0;
        end else begin
            if (emit_header) begin
                phase_q <= PHASE_PAYLOAD;
            end
            if (emit_payload && words_left_q == 7'd1) begin
                phase_q <= PHASE_TRAILER;
            end
            if (emit_trailer) begin
                phase_q         <= PHASE_HEADER;
                segment_count_q <= segment_count_q + 16'd1;
            end
        end
    end

    assign segment_count = segment_count_q;

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(payload_push && payload_count_q == QUEUE_WORDS));
            assert ((read_valid & (read_valid - 4'd1)) == 4'd0);
        end
    end

endmodule
