// Bit-plane coder with the budget cut, word packing, lane header and credit flow.
module baq_bitplane_coder #(
    parameter int CODER_WIDTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        window_end,
    input  logic [15:0] tile_number,
    input  logic [15:0] demand,
    input  logic [8:0]  budget,
    input  logic [3:0]  threshold,
    input  logic [6:0]  passes_planned,
    input  logic [11:0] cycles_left,
    input  logic [63:0] top,               // code T+1 of subband s in bits 4s+3:4s
    input  logic [63:0] planes,            // planes of subband s in bits 4s+3:4s
    input  logic [7:0]  cut_count,
    input  logic [7:0]  dropped_count,
    output logic        busy,
    output logic        tile_coded,
    output logic        tile_cut,
    output logic        tile_dropped,

    output logic        cd_rd_valid,
    output logic [3:0]  cd_rd_line,
    output logic [3:0]  cd_rd_m,
    input  logic [95:0] cd_rd_data,

    input  logic        credit,
    output logic [31:0] cs_data,
    output logic        cs_valid,
    output logic        cs_last
);

    localparam int GROUPS      = 128 / CODER_WIDTH;   // groups per subband pass
    localparam int GROUP_BITS  = $clog2(GROUPS);
    localparam int FIELD       = 2 * CODER_WIDTH;     // most bits one group can emit
    localparam int LEVELS      = $clog2(CODER_WIDTH);
    localparam int BUFFER      = 80;
    localparam int FILL_LIMIT  = 48;                  // leaves room for two groups in flight, 48 + 2 x 16 = 80

    if (CODER_WIDTH != 8 && CODER_WIDTH != 4) begin : g_width_check
        $error("CODER_WIDTH must be 4 or 8");
    end

    // TILE STATE
    logic                  header_only;
    logic [2:0]            header_index;       // header words sent so far
    logic                  cut;
    logic                  stream_stopped;     // last group taken, budget used or cut
    logic                  stream_packed;      // every bit of a finished stream is in the buffer
    logic [13:0]           remaining;          // budget bits left
    logic [6:0]            fill;
    logic [BUFFER-1:0]     buffer;
    logic [8:0]            credits;
    logic [1:0]            start_delay;
    logic                  primed;

    logic                  header_pending;
    logic                  can_send;
    logic                  word_ready;
    logic                  closing_ready;
    logic                  header_send;
    logic                  payload_send;
    logic                  word_taken;         // a full word leaves the buffer
    logic                  last_send;
    logic                  send;
    logic                  accept;

    assign accept = start && !busy;

    // The schedule ends every tile's window before the next tile can start the coder.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(start && busy)) else $error("baq_bitplane_coder: start while busy");
        end
    end

    // PASS SEQUENCE
    // The next pass after the one at the read position is found one cycle ahead, so the reads
    // of consecutive passes follow each other without a gap.
    logic [3:0]            position_k;
    logic                  position_refine;
    logic [3:0]            position_s;
    logic [GROUP_BITS-1:0] position_g;
    logic [3:0]            position_b;
    logic                  next_valid;
    logic [3:0]            next_k;
    logic                  next_refine;
    logic [3:0]            next_s;

    logic [15:0]           mask_current;
    logic [15:0]           mask_following;
    logic [15:0]           mask_later;
    logic                  search_valid;
    logic [3:0]            search_k;
    logic                  search_refine;
    logic [3:0]            search_s;
    logic [3:0]            next_b;

    function automatic logic [3:0] first_set(input logic [15:0] value);
        first_set = '0;
        for (int i = 15; i >= 0; i--) begin
            if (value[i]) begin
                first_set = 4'(i);
            end
        end
    endfunction

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            mask_current[s]   = planes[4*s +: 4] > position_k;
            mask_following[s] = planes[4*s +: 4] > position_k + 4'd1;
            mask_later[s]     = mask_current[s] && (4'(s) > position_s);
        end
        if (mask_later != '0) begin
            search_valid  = 1'b1;
            search_k      = position_k;
            search_refine = position_refine;
            search_s      = first_set(mask_later);
        end else if (!position_refine && position_k != 4'd0) begin
            search_valid  = 1'b1;
            search_k      = position_k;
            search_refine = 1'b1;
            search_s      = first_set(mask_current);
        end else begin
            search_valid  = mask_following != '0;
            search_k      = position_k + 4'd1;
            search_refine = 1'b0;
            search_s      = first_set(mask_following);
        end
    end

    always_ff @(posedge clk) begin
        next_valid  <= search_valid;
        next_k      <= search_k;
        next_refine <= search_refine;
        next_s      <= search_s;
    end

    assign next_b = top[4*next_s +: 4] - 4'd1 - next_k;

    // READ ISSUE
    // Groups in flight carry their position, so a group that the packer cannot take is read
    // again from there. The tile buffer does not change while the coder reads it.
    logic                  issue_valid;
    logic                  issue_last;
    logic                  issued_all;
    logic                  issue_next;
    logic                  kill;
    logic                  rewind;
    logic                  final_take;

    logic                  read1_valid;
    logic                  read2_valid;
    logic                  code_valid;
    typedef struct packed {
        logic [3:0]            k;
        logic                  refine;
        logic [3:0]            s;
        logic [GROUP_BITS-1:0] g;
        logic [3:0]            b;
        logic                  last;
    } group_tag_t;
    group_tag_t            issue_tag;
    group_tag_t            read1_tag;
    group_tag_t            read2_tag;
    group_tag_t            code_tag;

    assign cd_rd_valid = issue_valid;
    assign cd_rd_line  = {position_s[3:2], position_g[GROUP_BITS-1 -: 2]};
    assign cd_rd_m     = {position_s[1:0], position_g[GROUP_BITS-3 -: 2]};

    assign issue_last  = (position_g == GROUP_BITS'(GROUPS - 1)) && !next_valid;
    assign issue_tag   = {position_k, position_refine, position_s, position_g, position_b, issue_last};
    assign kill        = rewind || final_take || window_end || accept;
    assign issue_next  = busy && !header_only && !cut && !stream_stopped && primed && header_index >= 3'd2
                      && !(issued_all || (issue_valid && issue_last)) && fill <= 7'(FILL_LIMIT) && !kill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issued_all  <= 1'b0;
            start_delay <= '0;
            primed      <= 1'b0;
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            code_valid  <= 1'b0;
        end else begin
            issue_valid <= issue_next;
            start_delay <= {start_delay[0], accept};
            if (accept) begin
                primed <= 1'b0;
            end else if (start_delay[1]) begin
                primed <= 1'b1;
            end
            if (accept || rewind) begin
                issued_all <= 1'b0;
            end else if (issue_valid && issue_last && !kill) begin
                issued_all <= 1'b1;
            end
            read1_valid <= issue_valid && !kill;
            read2_valid <= read1_valid && !kill;
            code_valid  <= read2_valid && !kill;
        end
    end

    // The position starts one step before the first pass (plane -1, refinement, subband 15),
    // so the pass search finds the first pass, which is loaded two cycles after the start.
    always_ff @(posedge clk) begin
        if (accept) begin
            position_k      <= 4'd15;
            position_refine <= 1'b1;
            position_s      <= 4'd15;
            position_g      <= '1;
        end else if (rewind) begin
            position_k      <= code_tag.k;
            position_refine <= code_tag.refine;
            position_s      <= code_tag.s;
            position_g      <= code_tag.g;
            position_b      <= code_tag.b;
        end else if (start_delay[1] || (issue_valid && !kill && position_g == GROUP_BITS'(GROUPS - 1))) begin
            position_k      <= next_k;
            position_refine <= next_refine;
            position_s      <= next_s;
            position_g      <= '0;
            position_b      <= next_b;
        end else if (issue_valid && !kill) begin
            position_g      <= position_g + GROUP_BITS'(1);
        end
    end

    always_ff @(posedge clk) begin
        read1_tag <= issue_tag;
        read2_tag <= read1_tag;
    end

    // COEFFICIENT CODES
    // Per coefficient: the plane bit and, in a significance pass, the sign when the bit is set.
    logic [CODER_WIDTH-1:0][1:0] code_count;
    logic [CODER_WIDTH-1:0][1:0] code_bits;
    logic [CODER_WIDTH-1:0][1:0] coefficient_count;
    logic [CODER_WIDTH-1:0][1:0] coefficient_bits;
    logic [CODER_WIDTH*12-1:0]   group_data;
    logic                        code_clk;

    if (CODER_WIDTH == 8) begin : g_full_read
        assign group_data = cd_rd_data;
    end else begin : g_half_read
        assign group_data = read2_tag.g[0] ? cd_rd_data[95:48] : cd_rd_data[47:0];
    end

    always_comb begin
        logic [10:0] bit_mask;
        logic [10:0] above_mask;
        bit_mask   = 11'd1 << read2_tag.b;
        above_mask = ~((bit_mask << 1) - 11'd1);
        for (int i = 0; i < CODER_WIDTH; i++) begin
            logic [11:0] coefficient;
            logic [11:0] magnitude;
            logic        plane_bit;
            logic        significant;
            coefficient = group_data[12*i +: 12];
            magnitude   = coefficient[11] ? -coefficient : coefficient;
            plane_bit   = (magnitude[10:0] & bit_mask) != '0;
            significant = (magnitude[10:0] & above_mask) != '0;
            if (read2_tag.refine) begin
                coefficient_count[i] = {1'b0, significant};
                coefficient_bits[i]  = {plane_bit && significant, 1'b0};
            end else if (significant) begin
                coefficient_count[i] = 2'd0;
                coefficient_bits[i]  = 2'b00;
            end else begin
                coefficient_count[i] = plane_bit ? 2'd2 : 2'd1;
                coefficient_bits[i]  = {plane_bit, plane_bit && coefficient[11]};
            end
        end
    end

    baq_clock_gate u_code_gate (.CLK(clk), .GATE(read2_valid), .SCE(scan_en), .GCLK(code_clk));

    always_ff @(posedge code_clk) begin
        code_count <= coefficient_count;
        code_bits  <= coefficient_bits;
        code_tag   <= read2_tag;
    end

    // BUDGET LOOP
    // The next group's cut depends on this one, so the count, the compare with the bits left and
    // the cut position close in one cycle. A group that arrives while the packer holds more than
    // FILL_LIMIT bits is not taken, and the reads rewind to it.
    logic [4:0]            group_length;
    logic                  over;
    logic [4:0]            take;
    logic                  take_group;

    always_comb begin
        group_length = '0;
        for (int i = 0; i < CODER_WIDTH; i++) begin
            group_length = group_length + 5'(code_count[i]);
        end
    end

    assign over       = {9'd0, group_length} >= remaining;
    assign take       = over ? remaining[4:0] : group_length;
    assign take_group = code_valid && busy && !cut && !stream_stopped && !window_end;
    assign rewind     = take_group && fill > 7'(FILL_LIMIT);
    assign final_take = take_group && !rewind && (over || code_tag.last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
        end else if (accept) begin
            remaining <= {budget, 5'd0};
        end else if (take_group && !rewind) begin
            remaining <= over ? 14'd0 : remaining - 14'(group_length);
        end
    end

    // GROUP COMPACTION
    // The codes are joined MSB first in a tree of pairs beside the loop.
    logic [FIELD-1:0]      packed_bits;

    for (genvar level = 0; level <= LEVELS; level++) begin : g_join
        localparam int ENTRIES = CODER_WIDTH >> level;
        localparam int WIDTH   = 2 << level;
        logic [ENTRIES-1:0][WIDTH-1:0] bits;
        logic [ENTRIES-1:0][4:0]       length;
        if (level == 0) begin : g_leaf
            for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
                assign bits[e]   = code_bits[e];
                assign length[e] = 5'(code_count[e]);
            end
        end else begin : g_node
            for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
                logic [WIDTH-1:0] left;
                logic [WIDTH-1:0] right;
                assign left      = {g_join[level-1].bits[2*e], (WIDTH / 2)'(0)};
                assign right     = {g_join[level-1].bits[2*e+1], (WIDTH / 2)'(0)};
                assign bits[e]   = left | (right >> g_join[level-1].length[2*e]);
                assign length[e] = g_join[level-1].length[2*e] + g_join[level-1].length[2*e+1];
            end
        end
    end

    assign packed_bits = g_join[LEVELS].bits[0];

    // PACKER INPUT
    logic                  pack_valid;
    logic                  pack_final;
    logic [FIELD-1:0]      pack_bits;
    logic [4:0]            pack_take;
    logic                  pack_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_valid <= 1'b0;
            pack_final <= 1'b0;
        end else begin
            pack_valid <= take_group && !rewind;
            pack_final <= final_take;
        end
    end

    baq_clock_gate u_pack_gate (.CLK(clk), .GATE(take_group), .SCE(scan_en), .GCLK(pack_clk));

    always_ff @(posedge pack_clk) begin
        pack_bits <= packed_bits;
        pack_take <= take;
    end

    // PACKER
    // The buffer holds the stream MSB first from bit 79. A full word is sent only when a bit
    // behind it is known, so the last word of a stream can carry cs_last.
    logic [FIELD-1:0]      kept_bits;
    logic [6:0]            insert_at;
    logic [BUFFER-1:0]     fine_shift;
    logic [BUFFER-1:0]     placed;
    logic [BUFFER-1:0]     buffer_next;
    logic                  buffer_clk;

    assign kept_bits  = pack_bits & ~({FIELD{1'b1}} >> pack_take);
    assign insert_at  = word_taken ? fill - 7'd32 : fill;
    assign fine_shift = {kept_bits, (BUFFER - FIELD)'(0)} >> insert_at[4:0];

    always_comb begin
        case (insert_at[6:5])
            2'd0:    placed = fine_shift;
            2'd1:    placed = fine_shift >> 32;
            default: placed = fine_shift >> 64;
        endcase
        if (!pack_valid) begin
            placed = '0;
        end
        buffer_next = (word_taken ? {buffer[BUFFER-33:0], 32'd0} : buffer) | placed;
    end

    baq_clock_gate u_buffer_gate (
        .CLK  (clk),
        .GATE (accept || pack_valid || word_taken),
        .SCE  (scan_en),
        .GCLK (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (accept) begin
            buffer <= '0;
        end else begin
            buffer <= buffer_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill          <= '0;
            stream_packed <= 1'b0;
        end else if (accept) begin
            fill          <= '0;
            stream_packed <= 1'b0;
        end else begin
            fill          <= insert_at + (pack_valid ? 7'(pack_take) : 7'd0);
            stream_packed <= stream_packed || (pack_valid && pack_final);
        end
    end

    // SENDER
    // At most one word every other cycle. The header goes first; payload words that are not
    // the last need two credits, the last word uses the credit kept back at the start.
    logic [31:0]           header_word;
    logic [31:0]           send_data;

    always_comb begin
        case (header_index)
            3'd0:    header_word = {tile_number, demand};
            3'd1:    header_word = {budget, threshold, passes_planned, cycles_left};
            3'd2:    header_word = {top[3:0], top[7:4], top[11:8], top[15:12],
                                    top[19:16], top[23:20], top[27:24], top[31:28]};
            3'd3:    header_word = {top[35:32], top[39:36], top[43:40], top[47:44],
                                    top[51:48], top[55:52], top[59:56], top[63:60]};
            default: header_word = {cut_count, dropped_count, 16'd0};
        endcase
    end

    assign header_pending = header_index != 3'd5;
    assign can_send       = busy && !cs_valid;
    assign word_ready     = credits >= 9'd2 && (fill > 7'd32 || (cut && !stream_packed && fill == 7'd32));
    assign closing_ready  = cut || (stream_packed && fill <= 7'd32);
    assign header_send    = can_send && header_pending;
    assign payload_send   = can_send && !header_pending && !header_only && (word_ready || closing_ready);
    assign word_taken     = payload_send && word_ready;
    assign last_send      = header_send ? (header_only && header_index == 3'd4) : (payload_send && !word_ready);
    assign send           = header_send || payload_send;
    assign send_data      = header_send ? header_word : buffer[BUFFER-1 -: 32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            header_only    <= 1'b0;
            header_index   <= '0;
            cut            <= 1'b0;
            stream_stopped <= 1'b0;
            credits        <= 9'd256;
            cs_valid       <= 1'b0;
            cs_last        <= 1'b0;
            tile_coded     <= 1'b0;
            tile_cut       <= 1'b0;
            tile_dropped   <= 1'b0;
        end else begin
            credits      <= credits + 9'(credit) - 9'(send);
            cs_valid     <= send;
            cs_last      <= send && last_send;
            tile_coded   <= send && last_send && !cut;
            tile_cut     <= send && last_send && cut;
            tile_dropped <= accept && credits < 9'd6;
            if (accept) begin
                busy           <= credits >= 9'd6;
                header_only    <= budget == 9'd0 || passes_planned == 7'd0;
                header_index   <= '0;
                cut            <= 1'b0;
                stream_stopped <= 1'b0;
            end else begin
                if (send && last_send) begin
                    busy <= 1'b0;
                end
                if (header_send) begin
                    header_index <= header_index + 3'd1;
                end
                if (busy && window_end) begin
                    cut <= 1'b1;
                end
                if (final_take) begin
                    stream_stopped <= 1'b1;
                end
            end
        end
    end

    logic                  data_clk;

    baq_clock_gate u_data_gate (.CLK(clk), .GATE(send), .SCE(scan_en), .GCLK(data_clk));

    always_ff @(posedge data_clk) begin
        cs_data <= send_data;
    end

endmodule
