`timescale 1ns/1ps

module baq_tb_packet_check #(
  parameter int MAX_TILES = 16,         // model tiles per lane
  parameter int MAX_NUMBERS = 32        // tile numbers per reset
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data
);

  localparam int TILE_WORDS = 256;
  localparam int LANE_WORDS = MAX_TILES * TILE_WORDS;
  localparam int SEGMENT_WORDS = 64;
  localparam int EXACT = 0;
  localparam int PRINT_LIMIT = 40;

  // MODEL DATA
  logic [32:0] model_words [0:4*LANE_WORDS-1];   // bit 32 marks a word the file did not fill
  logic [32:0] file_words [0:LANE_WORDS-1];
  logic [12:0] file_tiles [0:MAX_TILES-1];
  logic [16:0] file_demand [0:MAX_TILES-1];
  logic [12:0] model_len [0:4*MAX_TILES-1];
  logic [12:0] model_grant [0:4*MAX_TILES-1];    // {skip, words[8:0]}
  logic [16:0] model_demand [0:4*MAX_TILES-1];
  int          model_offset [0:4*MAX_TILES-1];
  int          model_tiles;

  // EXPECTATIONS PER TILE NUMBER
  int          source [0:4*MAX_NUMBERS-1];       // model tile, -1 for a tile that must be dropped
  int          level [0:4*MAX_NUMBERS-1];
  int          rule_budget [0:4*MAX_NUMBERS-1];  // -1 when not known
  int          rule_demand [0:4*MAX_NUMBERS-1];  // -1 for the model's
  int          window [0:4*MAX_NUMBERS-1];       // cycles_left expected, -1 when not checked
  int          numbers [0:3];                    // tile numbers expected since the reset
  logic        received [0:4*MAX_NUMBERS-1];
  int          late_words [0:4*MAX_NUMBERS-1];   // words taken at or after mark_cycle
  int          end_cycle [0:4*MAX_NUMBERS-1];
  logic        cut [0:4*MAX_NUMBERS-1];
  int          cycles_left [0:4*MAX_NUMBERS-1];
  int          header_budget [0:4*MAX_NUMBERS-1];

  // LANE STATE
  logic [3:0]  seq_next [0:3];
  logic        in_tile [0:3];
  logic [31:0] tile_words [0:4*TILE_WORDS-1];
  int          tile_fill [0:3];
  int          last_number [0:3];
  int          missing [0:3];
  int          cuts [0:3];
  logic        cuts_known [0:3];

  // SEGMENT STATE
  int          state;                            // 0 header, 1 payload, 2 trailer
  logic [31:0] header;
  logic [31:0] payload [0:SEGMENT_WORDS-1];
  int          fill;
  logic [15:0] crc;

  int          cycle;
  int          mark_cycle;
  int          errors;
  int          printed;
  int          segments;
  int          segments_since_reset;
  int          segment_start;
  int          busy_words;                       // words of segments, header and trailer included
  int          busy_cycles;                      // cycles from each header to its trailer
  int          reset_cuts;
  logic        was_reset;

  initial begin
    state = 0;
    header = 32'd0;
    fill = 0;
    crc = 16'hFFFF;
    cycle = 0;
    mark_cycle = -1;
    errors = 0;
    printed = 0;
    segments = 0;
    segments_since_reset = 0;
    segment_start = 0;
    busy_words = 0;
    busy_cycles = 0;
    reset_cuts = 0;
    was_reset = 1'b0;
    model_tiles = 0;
    for (int lane = 0; lane < 4; lane++) begin
      seq_next[lane] = 4'd0;
      in_tile[lane] = 1'b0;
      tile_fill[lane] = 0;
    end
    for (int i = 0; i < SEGMENT_WORDS; i++) begin
      payload[i] = 32'd0;
    end
    for (int i = 0; i < 4 * TILE_WORDS; i++) begin
      tile_words[i] = 32'd0;
    end
    restart(0);
  end

  function automatic void fail(input string text);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR: %0t %s", $time, text);
    end else if (printed == PRINT_LIMIT) begin
      $display("ERROR: further downlink errors are counted but not printed");
    end
    printed++;
  endfunction

  // LOADING
  function automatic int load_lane(input int lane, input string folder);
    string name;
    int    count;
    int    words;
    for (int i = 0; i < LANE_WORDS; i++) begin
      file_words[i] = 33'h1_0000_0000;
    end
    name = $sformatf("%s/lane%0d_out.hex", folder, lane);
    $readmemh(name, file_words);
    for (int i = 0; i < LANE_WORDS; i++) begin
      model_words[lane * LANE_WORDS + i] = file_words[i];
    end

    clear_tiles();
    name = $sformatf("%s/lane%0d_len.hex", folder, lane);
    $readmemh(name, file_tiles);
    for (int t = 0; t < MAX_TILES; t++) begin
      model_len[lane * MAX_TILES + t] = file_tiles[t];
    end
    clear_tiles();
    name = $sformatf("%s/lane%0d_grant.hex", folder, lane);
    $readmemh(name, file_tiles);
    for (int t = 0; t < MAX_TILES; t++) begin
      model_grant[lane * MAX_TILES + t] = file_tiles[t];
      file_demand[t] = 17'h1_0000;
    end
    name = $sformatf("%s/lane%0d_demand.hex", folder, lane);
    $readmemh(name, file_demand);
    for (int t = 0; t < MAX_TILES; t++) begin
      model_demand[lane * MAX_TILES + t] = file_demand[t];
      model_offset[lane * MAX_TILES + t] = 0;
    end

    count = 0;
    while (count < MAX_TILES && !model_len[lane * MAX_TILES + count][12]) begin
      count++;
    end
    words = 0;
    for (int t = 0; t < count; t++) begin
      model_offset[lane * MAX_TILES + t] = words;
      words += int'(model_len[lane * MAX_TILES + t][11:0]);
      if (model_grant[lane * MAX_TILES + t][12] || model_demand[lane * MAX_TILES + t][16]) begin
        fail($sformatf("case file %s/lane%0d_grant.hex or _demand.hex is missing or short", folder, lane));
        return 0;
      end
    end
    if (words > LANE_WORDS || (words > 0 && model_words[lane * LANE_WORDS + words - 1][32])
        || (words < LANE_WORDS && !model_words[lane * LANE_WORDS + words][32])) begin
      fail($sformatf("case file %s/lane%0d_out.hex is missing or its length differs from lane%0d_len.hex", folder,
                     lane, lane));
      return 0;
    end
    return count;
  endfunction

  function automatic void clear_tiles();
    for (int t = 0; t < MAX_TILES; t++) begin
      file_tiles[t] = 13'h1000;
    end
  endfunction

  function automatic logic [31:0] model_word(input int lane, input int tile, input int k);
    return model_words[lane * LANE_WORDS + model_offset[lane * MAX_TILES + tile] + k][31:0];
  endfunction

  function automatic int model_length(input int lane, input int tile);
    return int'(model_len[lane * MAX_TILES + tile][11:0]);
  endfunction

  // EXPECTATIONS
  // After a reset, tile number n of every lane is expected to carry model tile n
  // and to match it exactly. Runs change single entries afterwards.
  function automatic void restart(input int expected_numbers);
    for (int lane = 0; lane < 4; lane++) begin
      numbers[lane] = expected_numbers;
      last_number[lane] = -1;
      missing[lane] = 0;
      cuts[lane] = 0;
      cuts_known[lane] = 1'b1;
      for (int n = 0; n < MAX_NUMBERS; n++) begin
        source[lane * MAX_NUMBERS + n] = n;
        level[lane * MAX_NUMBERS + n] = EXACT;
        rule_budget[lane * MAX_NUMBERS + n] = -1;
        rule_demand[lane * MAX_NUMBERS + n] = -1;
        window[lane * MAX_NUMBERS + n] = n == expected_numbers - 1 ? 4095 : -1;
        cycles_left[lane * MAX_NUMBERS + n] = -1;
        header_budget[lane * MAX_NUMBERS + n] = -1;
        received[lane * MAX_NUMBERS + n] = 1'b0;
        late_words[lane * MAX_NUMBERS + n] = 0;
        end_cycle[lane * MAX_NUMBERS + n] = 0;
        cut[lane * MAX_NUMBERS + n] = 1'b0;
      end
    end
  endfunction

  function automatic void expect_tile(input int lane, input int number, input int model_tile, input int how,
                                      input int budget, input int demand);
    source[lane * MAX_NUMBERS + number] = model_tile;
    level[lane * MAX_NUMBERS + number] = how;
    rule_budget[lane * MAX_NUMBERS + number] = budget;
    rule_demand[lane * MAX_NUMBERS + number] = demand;
  endfunction

  // CRC-16/CCITT, most significant bit of the word first
  function automatic logic [15:0] crc_word(input logic [15:0] value, input logic [31:0] word);
    logic feedback;
    for (int b = 31; b >= 0; b--) begin
      feedback = value[15] ^ word[b];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ 16'h1021;
      end
    end
    return value;
  endfunction

  // SEGMENTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (!was_reset) begin
        core_reset();
      end
      was_reset <= 1'b1;
    end else begin
      was_reset <= 1'b0;
      if (word_valid) begin
        take_word(word_data);
      end
    end
  end

  function automatic void take_word(input logic [31:0] word);
    int          lane;
    logic [31:0] first;
    case (state)
      0: begin
        header = word;
        fill = 0;
        segment_start = cycle;
        crc = crc_word(16'hFFFF, word);
        lane = int'(word[19:18]);
        if (word[31:20] != 12'hB5A || word[11:7] != 5'd0 || word[6:0] == 7'd0 || word[6:0] > 7'd64) begin
          fail($sformatf("bad segment header 0x%08h (sync B5A, bits 11:7 zero, length 1..64)", word));
        end else begin
          state = 1;
          if (word[15:12] != seq_next[lane]) begin
            fail($sformatf("lane %0d segment sequence %0d, expected %0d (header 0x%08h)", lane, word[15:12],
                           seq_next[lane], word));
          end
          seq_next[lane] = word[15:12] + 4'd1;
          if (word[17] == in_tile[lane]) begin
            fail($sformatf("lane %0d segment first flag %0b while %s (header 0x%08h)", lane, word[17],
                           in_tile[lane] ? "a tile is open" : "no tile is open", word));
          end
          if (!word[16] && word[6:0] != 7'd64) begin
            fail($sformatf("lane %0d segment of %0d words does not end a tile (header 0x%08h)", lane, word[6:0],
                           word));
          end
        end
      end
      1: begin
        lane = int'(header[19:18]);
        if (mark_cycle >= 0 && cycle >= mark_cycle) begin
          first = !header[17] ? tile_words[lane * TILE_WORDS] : fill == 0 ? word : payload[0];
          count_late(lane, first);
        end
        payload[fill] = word;
        fill++;
        crc = crc_word(crc, word);
        if (fill == int'(header[6:0])) begin
          state = 2;
        end
      end
      default: begin
        state = 0;
        segments++;
        segments_since_reset++;
        busy_words += fill + 2;
        busy_cycles += cycle - segment_start + 1;
        lane = int'(header[19:18]);
        if (word[31:16] != 16'd0 || word[15:0] != crc) begin
          fail($sformatf("lane %0d segment 0x%08h: trailer 0x%08h, expected CRC 0x%04h", lane, header, word, crc));
        end
        deliver(lane);
      end
    endcase
  endfunction

  function automatic void deliver(input int lane);
    int base;
    base = lane * TILE_WORDS;
    if (header[17]) begin
      in_tile[lane] = 1'b1;
      tile_fill[lane] = 0;
    end
    for (int k = 0; k < fill; k++) begin
      if (tile_fill[lane] < TILE_WORDS) begin
        tile_words[base + tile_fill[lane]] = payload[k];
      end
      tile_fill[lane]++;
    end
    if (header[16]) begin
      finish_tile(lane, 1'b1);
      in_tile[lane] = 1'b0;
    end
  endfunction

  // A core reset cuts the segment in flight and every open tile. What arrived
  // of an open tile must still be the start of its expected words.
  function automatic void core_reset();
    if (state != 0) begin
      reset_cuts++;
    end
    state = 0;
    segments_since_reset = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_tile[lane]) begin
        finish_tile(lane, 1'b0);
      end
      in_tile[lane] = 1'b0;
      tile_fill[lane] = 0;
      seq_next[lane] = 4'd0;
    end
  endfunction

  // TILE CHECKS
  function automatic void note_missing(input int lane, input int number);
    int at;
    int tile;
    at = lane * MAX_NUMBERS + number;
    tile = source[at];
    if (level[at] == EXACT && tile >= 0 && tile < model_tiles && model_length(lane, tile) > 0) begin
      fail($sformatf("lane %0d tile %0d never arrived", lane, number));
    end
    missing[lane]++;
  endfunction

  function automatic logic is_prefix(input logic [31:0] got, input logic [31:0] want);
    logic [31:0] keep;
    for (int j = 0; j <= 32; j++) begin
      keep = j == 32 ? 32'd0 : 32'hFFFF_FFFF << j;
      if (got == (want & keep)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void finish_tile(input int lane, input logic complete);
    int          count;
    int          number;
    int          at;
    int          tile;
    int          want_length;
    int          budget;
    logic [31:0] got;
    logic [31:0] want;
    logic [31:0] mask;
    logic        same_budget;
    int          base;

    base = lane * TILE_WORDS;
    count = tile_fill[lane];
    if (count == 0) begin
      return;
    end
    number = int'(tile_words[base][31:16]);
    if (count > TILE_WORDS) begin
      fail($sformatf("lane %0d tile %0d: %0d words, more than a tile can hold", lane, number, count));
      count = TILE_WORDS;
    end
    if (number >= MAX_NUMBERS || number >= numbers[lane] || number <= last_number[lane]) begin
      fail($sformatf("lane %0d tile number %0d unexpected (last was %0d, %0d tiles expected)", lane, number,
                     last_number[lane], numbers[lane]));
      return;
    end
    if (complete) begin
      for (int m = last_number[lane] + 1; m < number; m++) begin
        note_missing(lane, m);
      end
      last_number[lane] = number;
    end

    at = lane * MAX_NUMBERS + number;
    tile = source[at];
    if (tile < 0 || tile >= model_tiles) begin
      fail($sformatf("lane %0d tile %0d was sent but must have been dropped", lane, number));
      return;
    end
    want_length = model_length(lane, tile);
    if (complete) begin
      received[at] = 1'b1;
      end_cycle[at] = cycle;
    end
    if (count >= 2) begin
      check_window(lane, number, int'(tile_words[base + 1][11:0]));
      header_budget[at] = int'(tile_words[base + 1][31:23]);
    end

    // Exact: every word as the model has it, cycles_left aside, with the
    // tile number of this run
    if (level[at] == EXACT) begin
      if (want_length == 0) begin
        fail($sformatf("lane %0d tile %0d arrived but the model skips it", lane, number));
        return;
      end
      for (int k = 0; k < count && k < want_length; k++) begin
        got = tile_words[base + k];
        want = model_word(lane, tile, k);
        if (k == 0) begin
          want[31:16] = 16'(number);
        end
        mask = k == 1 ? 32'hFFFF_F000 : 32'hFFFF_FFFF;
        if ((got & mask) != (want & mask)) begin
          fail($sformatf("lane %0d tile %0d word %0d: got 0x%08h, expected 0x%08h (mask 0x%08h)", lane, number, k,
                         got, want, mask));
          return;
        end
      end
      if ((complete && count != want_length) || count > want_length) begin
        fail($sformatf("lane %0d tile %0d: %0d words, expected %0d", lane, number, count, want_length));
      end
      return;
    end

    // Loose: header by rule, payload a prefix of the model's when the budget agrees
    if (want_length == 0) begin
      want_length = 5;
    end
    budget = int'(tile_words[base + 1][31:23]);
    want = model_word(lane, tile, 0);
    if (rule_demand[at] >= 0) begin
      want[15:0] = 16'(rule_demand[at]);
    end
    if (tile_words[base][15:0] != want[15:0]) begin
      fail($sformatf("lane %0d tile %0d: demand 0x%04h, expected 0x%04h", lane, number, tile_words[base][15:0],
                     want[15:0]));
    end
    if (count < 5) begin
      if (complete) begin
        fail($sformatf("lane %0d tile %0d: only %0d words", lane, number, count));
      end
      return;
    end
    if (rule_budget[at] >= 0 && budget != rule_budget[at]) begin
      fail($sformatf("lane %0d tile %0d: budget %0d, expected %0d", lane, number, budget, rule_budget[at]));
    end
    want = model_word(lane, tile, 1);
    same_budget = model_length(lane, tile) > 0 && budget == int'(want[31:23]) && rule_demand[at] < 0;
    if (same_budget && tile_words[base + 1][22:12] != want[22:12]) begin
      fail($sformatf("lane %0d tile %0d: header word 1 0x%08h, expected 0x%08h in bits 31:12", lane, number,
                     tile_words[base + 1], model_word(lane, tile, 1)));
    end
    for (int k = 2; k < 4; k++) begin
      if (tile_words[base + k] != model_word(lane, tile, k)) begin
        fail($sformatf("lane %0d tile %0d word %0d: got 0x%08h, expected 0x%08h", lane, number, k,
                       tile_words[base + k], model_word(lane, tile, k)));
      end
    end
    if (tile_words[base + 4][15:0] != 16'd0 || tile_words[base + 4][23:16] != 8'(missing[lane])
        || (cuts_known[lane] && tile_words[base + 4][31:24] != 8'(cuts[lane]))) begin
      fail($sformatf("lane %0d tile %0d: header word 4 0x%08h, expected cut %0d%s and dropped %0d", lane, number,
                     tile_words[base + 4], cuts[lane], cuts_known[lane] ? "" : " (not known)", missing[lane]));
    end
    if (count - 5 > budget) begin
      fail($sformatf("lane %0d tile %0d: %0d payload words over a budget of %0d", lane, number, count - 5,
                     budget));
    end
    if (!same_budget) begin
      if (complete && count - 5 < budget) begin
        cuts_known[lane] = 1'b0;
      end
      return;
    end
    for (int k = 5; k < count; k++) begin
      got = tile_words[base + k];
      want = k < want_length ? model_word(lane, tile, k) : 32'd0;
      if (got != want && !(k == count - 1 && complete && is_prefix(got, want))) begin
        fail($sformatf("lane %0d tile %0d word %0d: got 0x%08h, expected 0x%08h", lane, number, k, got, want));
        return;
      end
    end
    if (count > want_length) begin
      fail($sformatf("lane %0d tile %0d: %0d words, at most %0d expected", lane, number, count, want_length));
    end else if (complete && count < want_length) begin
      cut[at] = 1'b1;
      cuts[lane]++;
    end
  endfunction

  function automatic void check_window(input int lane, input int number, input int value);
    int at;
    at = lane * MAX_NUMBERS + number;
    cycles_left[at] = value;
    if (window[at] >= 0 && value != window[at]) begin
      fail($sformatf("lane %0d tile %0d: cycles_left %0d, expected %0d", lane, number, value, window[at]));
    end
  endfunction

  // Words of a tile taken at or after the mark
  function automatic void count_late(input int lane, input logic [31:0] first_word);
    int number;
    number = int'(first_word[31:16]);
    if (number < MAX_NUMBERS) begin
      late_words[lane * MAX_NUMBERS + number]++;
    end
  endfunction

  // Every tile still expected is missing at the end of a run
  function automatic void finish();
    for (int lane = 0; lane < 4; lane++) begin
      if (in_tile[lane]) begin
        fail($sformatf("lane %0d: a tile is still open at the end", lane));
      end
      for (int m = last_number[lane] + 1; m < numbers[lane]; m++) begin
        note_missing(lane, m);
      end
      last_number[lane] = numbers[lane] - 1;
    end
    if (state != 0) begin
      fail("a segment is still open at the end");
    end
  endfunction

endmodule
