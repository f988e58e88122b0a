`timescale 1ns/1ps

module baq_top_tb;

  localparam int TILE_PERIOD = 2048;
  localparam int SAMPLE_INTERVAL = 2;
  localparam int MAX_TILES = 16;
  localparam int MAX_NUMBERS = 32;
  localparam int DEFAULT_RATE = 1000;
  localparam int DEFAULT_MASK = 15;
  localparam int DEFAULT_FLOOR = 32;
  localparam int CYCLES_LEFT = 1462;  // coder start to window end, report alone
  localparam int ALLOCATION_CYCLE = 585;  // allocation start after a contiguous next start, report alone
  localparam real RING_PERIOD_NS = 40.0;
  localparam int SHORT_RESET_SAMPLES = 192;
  localparam int SHORT_RESET_DELAY = 4;
  localparam int STATUS_TRIALS = 16;
  localparam int EXACT = 0;
  localparam int LOOSE = 1;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_SLOW = 4;        // a quarter of the cycles

  // RING REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FLAGS = 8'h01;
  localparam logic [7:0] REG_RATE_LOW = 8'h04;
  localparam logic [7:0] REG_RATE_HIGH = 8'h05;
  localparam logic [7:0] REG_MASK = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_FLOOR = 8'h05;
  localparam logic [7:0] REG_SEGMENTS_LOW = 8'h10;
  localparam logic [7:0] REG_SKIPS = 8'h12;
  localparam logic [7:0] REG_DOWNLINK = 8'h13;
  localparam logic [7:0] REG_TILES_LOW = 8'h10;
  localparam logic [7:0] REG_CODED = 8'h12;
  localparam logic [7:0] REG_CUT = 8'h13;
  localparam logic [7:0] REG_DROPPED = 8'h14;
  localparam logic [7:0] REG_OVERRUNS = 8'h15;
  localparam logic [7:0] REG_DEMAND_LOW = 8'h16;
  localparam logic [7:0] REG_BUDGET_LOW = 8'h18;
  localparam logic [7:0] REG_LANE_STATE = 8'h1A;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  int   cycle;

  // DUT PORTS
  logic [15:0] fe_data [0:3];
  logic        fe_valid [0:3];
  logic        fe_tile_start [0:3];
  logic [31:0] dl_data;
  logic        dl_valid;
  logic        dl_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic        word_valid;
  logic [31:0] word_data;

  // RUN STATE
  string test;
  int    errors;
  int    rate;                        // ring-side values as last written
  int    mask;
  int    floor_value [0:3];
  int    case_rate;
  int    case_mask;
  int    case_floor;
  int    case_tiles;
  int    case_stagger;
  int    watchdog_cycles;
  int    overruns [0:3];              // overruns the run makes on each lane
  int    ignored [0:3];               // tile starts a disabled lane ignores
  int    unconfigured [0:3];          // tile starts a lane ignores before its configuration arrives
  int    quiet_cycles;
  int    last_sample_cycle;

  initial begin
    period_ns = 7.142;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    test = "workload";
    errors = 0;
    rate = DEFAULT_RATE;
    mask = DEFAULT_MASK;
    for (int lane = 0; lane < 4; lane++) begin
      floor_value[lane] = DEFAULT_FLOOR;
    end
    case_rate = DEFAULT_RATE;
    case_mask = DEFAULT_MASK;
    case_floor = DEFAULT_FLOOR;
    case_tiles = 0;
    case_stagger = 0;
    watchdog_cycles = 200000;
    quiet_cycles = 0;
    last_sample_cycle = 0;
    for (int lane = 0; lane < 4; lane++) begin
      overruns[lane] = 0;
      ignored[lane] = 0;
      unconfigured[lane] = 0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    $display("test %s, clk period %0.3f ns", test, period_ns);
  end

  initial begin
    #(0.5);
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = !ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    quiet_cycles <= word_valid ? 0 : quiet_cycles + 1;
  end

  // DESIGN
  baq_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .fe0_data       (fe_data[0]),
    .fe0_valid      (fe_valid[0]),
    .fe0_tile_start (fe_tile_start[0]),
    .fe1_data       (fe_data[1]),
    .fe1_valid      (fe_valid[1]),
    .fe1_tile_start (fe_tile_start[1]),
    .fe2_data       (fe_data[2]),
    .fe2_valid      (fe_valid[2]),
    .fe2_tile_start (fe_tile_start[2]),
    .fe3_data       (fe_data[3]),
    .fe3_valid      (fe_valid[3]),
    .fe3_tile_start (fe_tile_start[3]),
    .dl_data        (dl_data),
    .dl_valid       (dl_valid),
    .dl_ready       (dl_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH MODULES
  baq_tb_front_end #(.MAX_TILES(MAX_TILES)) u_front_end0 (
    .clk           (clk),
    .fe_data       (fe_data[0]),
    .fe_valid      (fe_valid[0]),
    .fe_tile_start (fe_tile_start[0])
  );

  baq_tb_front_end #(.MAX_TILES(MAX_TILES)) u_front_end1 (
    .clk           (clk),
    .fe_data       (fe_data[1]),
    .fe_valid      (fe_valid[1]),
    .fe_tile_start (fe_tile_start[1])
  );

  baq_tb_front_end #(.MAX_TILES(MAX_TILES)) u_front_end2 (
    .clk           (clk),
    .fe_data       (fe_data[2]),
    .fe_valid      (fe_valid[2]),
    .fe_tile_start (fe_tile_start[2])
  );

  baq_tb_front_end #(.MAX_TILES(MAX_TILES)) u_front_end3 (
    .clk           (clk),
    .fe_data       (fe_data[3]),
    .fe_valid      (fe_valid[3]),
    .fe_tile_start (fe_tile_start[3])
  );

  baq_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  baq_tb_downlink_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .dl_data    (dl_data),
    .dl_valid   (dl_valid),
    .dl_ready   (dl_ready),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  baq_tb_packet_check #(.MAX_TILES(MAX_TILES), .MAX_NUMBERS(MAX_NUMBERS)) u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  // WATCHDOG
  initial begin
    #(1.0);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    $display("ERROR: %0t %s", $time, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ring.errors + u_sink.errors + u_check.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    $display("downlink: %0d words, %0d segments, longest burst %0d words; ring: %0d frames checked", u_sink.words,
             u_check.segments, u_sink.longest_burst, u_ring.frames_checked);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", count, test);
    end
    $finish;
  endtask

  // CASE FILES
  function automatic logic load_case(input string name);
    string       folder;
    logic [16:0] params [0:4];
    int          tiles;
    logic        ok;
    folder = {"tests/cases/", name};
    for (int i = 0; i < 5; i++) begin
      params[i] = 17'h1_0000;
    end
    $readmemh({folder, "/params.hex"}, params);
    if (params[4][16]) begin
      fail($sformatf("case file %s/params.hex is missing or has fewer than five values", folder));
      return 1'b0;
    end
    case_rate = int'(params[0][15:0]);
    case_mask = int'(params[1][15:0]);
    case_floor = int'(params[2][15:0]);
    case_tiles = int'(params[3][15:0]);
    case_stagger = int'(params[4][15:0]);
    if (case_tiles < 1 || case_tiles > MAX_TILES) begin
      fail($sformatf("case %s has %0d tiles, the bench takes 1 to %0d", name, case_tiles, MAX_TILES));
      return 1'b0;
    end

    ok = 1'b1;
    tiles = u_front_end0.load({folder, "/lane0_in.hex"});
    ok &= check_count(name, 0, tiles);
    tiles = u_front_end1.load({folder, "/lane1_in.hex"});
    ok &= check_count(name, 1, tiles);
    tiles = u_front_end2.load({folder, "/lane2_in.hex"});
    ok &= check_count(name, 2, tiles);
    tiles = u_front_end3.load({folder, "/lane3_in.hex"});
    ok &= check_count(name, 3, tiles);
    for (int lane = 0; lane < 4; lane++) begin
      tiles = u_check.load_lane(lane, folder);
      if (tiles != case_tiles) begin
        fail($sformatf("case %s lane %0d: lane%0d_len.hex has %0d tiles, params.hex says %0d", name, lane, lane,
                       tiles, case_tiles));
        ok = 1'b0;
      end
    end
    u_check.model_tiles = case_tiles;
    if (ok) begin
      check_grant_rule();
    end
    $display("case %s: R %0d, mask 0x%0h, demand floor %0d, %0d tiles, stagger %0d cycles", name, case_rate,
             case_mask, case_floor, case_tiles, case_stagger);
    return ok;
  endfunction

  function automatic logic check_count(input string name, input int lane, input int tiles);
    if (tiles != case_tiles) begin
      fail($sformatf("case %s lane %0d: lane%0d_in.hex is missing or holds %0d whole tiles, params.hex says %0d",
                     name, lane, lane, tiles, case_tiles));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // BUDGET RULE
  // Grants computed from demands with the distributor's rule. Report slot j
  // of a lane is its j-th report since the core reset, and a demand of -1
  // marks a tile that never reports. Slots of one period enter in lane order
  // (after the stagger), and every report first updates its lane's stored
  // demand.
  int slot_demand [0:4*MAX_NUMBERS-1];
  int slot_rate [0:MAX_NUMBERS-1];
  int rule_grant [0:4*MAX_NUMBERS-1];
  int rule_ahead [0:4*MAX_NUMBERS-1];   // reports of the same cycle served before this one

  function automatic void model_slots(input int slots);
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < slots; j++) begin
        slot_demand[lane * MAX_NUMBERS + j] = int'(u_check.model_demand[lane * MAX_TILES + j % case_tiles][15:0]);
      end
    end
    for (int j = 0; j < slots; j++) begin
      slot_rate[j] = case_rate;
    end
  endfunction

  function automatic void compute_grants(input int slots, input int stagger, input int rule_mask);
    int stored [0:3];
    int enabled;
    int total;
    int share;
    int lane;
    int next_lane;
    int next_key;
    int key;
    int done [0:3];
    int last_key;
    int streak;
    last_key = -1;
    streak = 0;
    for (int i = 0; i < 4; i++) begin
      stored[i] = 512;
      done[i] = 0;
    end
    enabled = 0;
    for (int i = 0; i < 4; i++) begin
      enabled += (rule_mask >> i) & 1;
    end

    for (int r = 0; r < 4 * slots; r++) begin
      next_lane = 0;
      next_key = -1;
      for (int i = 0; i < 4; i++) begin
        key = done[i] * TILE_PERIOD + i * stagger;
        if (done[i] < slots && (next_key < 0 || key < next_key)) begin
          next_key = key;
          next_lane = i;
        end
      end
      lane = next_lane;
      if (slot_demand[lane * MAX_NUMBERS + done[lane]] < 0) begin
        rule_grant[lane * MAX_NUMBERS + done[lane]] = -1;
        done[lane]++;
        continue;
      end
      streak = next_key == last_key ? streak + 1 : 0;
      last_key = next_key;
      rule_ahead[lane * MAX_NUMBERS + done[lane]] = streak;
      stored[lane] = slot_demand[lane * MAX_NUMBERS + done[lane]];
      if (((rule_mask >> lane) & 1) == 0) begin
        rule_grant[lane * MAX_NUMBERS + done[lane]] = 512;
      end else begin
        total = 0;
        for (int i = 0; i < 4; i++) begin
          if (((rule_mask >> i) & 1) != 0) begin
            total += stored[i];
          end
        end
        share = slot_rate[done[lane]] - 13 * enabled;
        share = share < 0 ? 0 : int'((longint'(share) * longint'(stored[lane])) / longint'(total));
        rule_grant[lane * MAX_NUMBERS + done[lane]] = share > 251 ? 251 : share;
      end
      done[lane]++;
    end
  endfunction

  // The bench's rule must give the model's grants, or the bench is wrong
  function automatic void check_grant_rule();
    int want;
    model_slots(case_tiles);
    compute_grants(case_tiles, case_stagger, case_mask);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < case_tiles; n++) begin
        want = int'(u_check.model_grant[lane * MAX_TILES + n][9:0]);
        if (want != rule_grant[lane * MAX_NUMBERS + n]) begin
          fail($sformatf("bench budget rule gives lane %0d tile %0d %0d words, the model 0x%03h", lane, n,
                         rule_grant[lane * MAX_NUMBERS + n], want));
        end
      end
    end
  endfunction

  // Every header's cycles_left: 4095 for the last tile played, which no tile
  // start follows, else the schedule's value less one cycle per report served
  // ahead
  function automatic void expect_windows(input int numbers);
    int at;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < numbers; n++) begin
        at = lane * MAX_NUMBERS + n;
        u_check.window[at] = n == numbers - 1 ? 4095 : CYCLES_LEFT - rule_ahead[at];
      end
    end
  endfunction

  // RING ACCESS
  function automatic void ring_write_checked(input int hop, input logic [7:0] address, input logic [7:0] data,
                                             input string what);
    void'(u_ring.queue_frame(hop, 1'b1, address, data));
    u_ring.queue_expect(hop, address, data, 8'hFF, what);
  endfunction

  // Configuration for a case, written only where it differs from the ring's
  // present values, and read back
  task automatic configure(input int new_rate, input int new_mask, input int new_floor);
    if (new_rate != rate) begin
      void'(u_ring.queue_frame(0, 1'b1, REG_RATE_LOW, 8'(new_rate)));
      void'(u_ring.queue_frame(0, 1'b1, REG_RATE_HIGH, 8'(new_rate >> 8)));
      rate = new_rate;
      u_ring.queue_expect(0, REG_RATE_LOW, 8'(rate), 8'hFF, "R low byte");
      u_ring.queue_expect(0, REG_RATE_HIGH, 8'(rate >> 8), 8'h0F, "R high byte");
    end
    if (new_mask != mask) begin
      ring_write_checked(0, REG_MASK, 8'(new_mask), "lane enable mask");
      mask = new_mask;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (new_floor != floor_value[lane]) begin
        ring_write_checked(lane + 1, REG_FLOOR, 8'(new_floor), "demand floor");
        floor_value[lane] = new_floor;
      end
    end
    u_ring.check_queued();
  endtask

  // RESETS
  task automatic power_on();
    #(2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    u_ring.queue_expect(0, REG_ID, 8'hB0, 8'hFF, "top ID");
    u_ring.check_queued();
  endtask

  // Release the core reset and wait until every lane reports its
  // configuration arrived
  task automatic release_core();
    int         ticket [0:3];
    logic [7:0] flags;
    logic       ready;
    int         polls;
    @(posedge clk);
    rst_n <= 1'b1;
    polls = 0;
    ready = 1'b0;
    while (!ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        ticket[lane] = u_ring.queue_frame(lane + 1, 1'b0, REG_FLAGS, 8'h00);
      end
      u_ring.wait_ticket(ticket[3]);
      ready = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        flags = u_ring.read_data[ticket[lane]];
        ready &= flags[1] & flags[0];
      end
      polls++;
      if (polls > 50) begin
        fail("lanes not configured 50 ring polls after the core reset ended");
        finish_run();
      end
    end
    @(posedge clk);
  endtask

  task automatic hold_core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // TRAFFIC
  task automatic clear_counts();
    for (int lane = 0; lane < 4; lane++) begin
      overruns[lane] = 0;
      ignored[lane] = 0;
      unconfigured[lane] = 0;
    end
    u_front_end0.clear_starts();
    u_front_end1.clear_starts();
    u_front_end2.clear_starts();
    u_front_end3.clear_starts();
  endtask

  task automatic play_all(input int first_tile, input int tiles, input int stagger);
    fork
      u_front_end0.play(first_tile, tiles);
      begin
        repeat (stagger) @(posedge clk);
        u_front_end1.play(first_tile, tiles);
      end
      begin
        repeat (2 * stagger) @(posedge clk);
        u_front_end2.play(first_tile, tiles);
      end
      begin
        repeat (3 * stagger) @(posedge clk);
        u_front_end3.play(first_tile, tiles);
      end
    join
    last_sample_cycle = cycle;
  endtask

  function automatic int outstanding();
    int count;
    int at;
    int tile;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = u_check.last_number[lane] + 1; n < u_check.numbers[lane]; n++) begin
        at = lane * MAX_NUMBERS + n;
        tile = u_check.source[at];
        if (u_check.level[at] == EXACT && tile >= 0 && u_check.model_length(lane, tile) > 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic logic loose_expected();
    for (int at = 0; at < 4 * MAX_NUMBERS; at++) begin
      if (u_check.level[at] != EXACT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Wait until every tile that must arrive has arrived and the downlink has
  // been quiet for a while, or fail after the limit
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (outstanding() != 0 || quiet_cycles < 200
                              || (loose_expected() && cycle - last_sample_cycle < 3000))) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("downlink still busy or %0d tiles missing %0d cycles after the last sample", outstanding(),
                     cycle - last_sample_cycle));
    end
    u_check.finish();
  endtask

  // STATUS REGISTERS
  // A read of 0x10 stores the status bytes above it, which are read after it
  function automatic void expect16(input int hop, input logic [7:0] low_address, input int value, input string what);
    u_ring.queue_expect(hop, low_address, 8'(value), 8'hFF, {what, " [7:0]"});
    u_ring.queue_expect(hop, low_address + 8'd1, 8'(value >> 8), 8'hFF, {what, " [15:8]"});
  endfunction

  task automatic expect_lane_status(input int lane, input int tiles, input int coded, input int cut, input int dropped,
                                    input int overrun_count, input int demand, input int budget, input logic [7:0] state);
    expect16(lane + 1, REG_TILES_LOW, tiles, "tile count");
    u_ring.queue_expect(lane + 1, REG_CODED, 8'(coded), 8'hFF, "tiles coded");
    u_ring.queue_expect(lane + 1, REG_CUT, 8'(cut), 8'hFF, "tiles cut");
    u_ring.queue_expect(lane + 1, REG_DROPPED, 8'(dropped), 8'hFF, "tiles dropped");
    u_ring.queue_expect(lane + 1, REG_OVERRUNS, 8'(overrun_count), 8'hFF, "overruns");
    if (demand >= 0) begin
      expect16(lane + 1, REG_DEMAND_LOW, demand, "last demand");
    end
    if (budget >= 0) begin
      expect16(lane + 1, REG_BUDGET_LOW, budget, "last {skip, budget}");
    end
    u_ring.queue_expect(lane + 1, REG_LANE_STATE, state, 8'hFF, "lane running and configured");
    u_ring.queue_expect(lane + 1, REG_FLAGS, 8'h03, 8'hFF, "lane configured, status fresh");
  endtask

  // Lane counters as the downlink showed them: tiles that arrived whole are
  // coded, cut ones cut, and every tile number that never came is dropped
  task automatic check_status(input int tiles, input int skips);
    int coded;
    int cut;
    int last;
    int demand;
    int budget;
    int at;
    for (int lane = 0; lane < 4; lane++) begin
      coded = 0;
      cut = 0;
      last = -1;
      for (int n = 0; n < tiles; n++) begin
        at = lane * MAX_NUMBERS + n;
        if (u_check.received[at]) begin
          coded += !u_check.cut[at];
          cut += u_check.cut[at];
        end
        if (u_check.source[at] >= 0) begin
          last = at;
        end
      end
      demand = -1;
      budget = -1;
      if (last >= 0) begin
        demand = u_check.rule_demand[last];
        if (demand < 0) begin
          demand = int'(u_check.model_demand[lane * MAX_TILES + u_check.source[last]][15:0]);
        end
        if (u_check.received[last]) begin
          budget = u_check.header_budget[last];
        end else if (u_check.model_grant[lane * MAX_TILES + u_check.source[last]][9]) begin
          budget = 512;
        end
      end
      expect_lane_status(lane, tiles, coded, cut, tiles - coded - cut - ignored[lane] - unconfigured[lane],
                         overruns[lane], demand, budget, ignored[lane] > 0 ? 8'h01 : 8'h03);
    end
    expect16(0, REG_SEGMENTS_LOW, u_check.segments_since_reset, "segments sent");
    if (skips >= 0) begin
      u_ring.queue_expect(0, REG_SKIPS, 8'(skips), 8'hFF, "skips granted");
    end
    u_ring.queue_expect(0, REG_DOWNLINK, 8'h00, 8'hFF, "downlink flags when idle");
    u_ring.queue_expect(0, REG_FLAGS, 8'h03, 8'hFF, "top core ready, status fresh");
    u_ring.check_queued();
    print_tiles(tiles);
  endtask

  // One letter per tile number: w whole, c cut, - not sent
  task automatic print_tiles(input int tiles);
    string line;
    int    at;
    for (int lane = 0; lane < 4; lane++) begin
      line = $sformatf("lane %0d tiles:", lane);
      for (int n = 0; n < tiles; n++) begin
        at = lane * MAX_NUMBERS + n;
        line = {line, !u_check.received[at] ? " -" : u_check.cut[at] ? " c" : " w"};
      end
      $display("%s", line);
    end
  endtask

  // FIGURES
  // Cycles of input per finished tile: from the first tile start to one
  // period after the last, divided by the tiles that arrived whole, for the
  // slowest lane
  function automatic int tile_cycles(input int tiles);
    int worst;
    int whole;
    int span;
    int value;
    worst = 0;
    span = u_front_end0.start_cycle[tiles - 1] + TILE_PERIOD - u_front_end0.start_cycle[0];
    for (int lane = 0; lane < 4; lane++) begin
      whole = 0;
      for (int n = 0; n < tiles; n++) begin
        whole += u_check.received[lane * MAX_NUMBERS + n] && !u_check.cut[lane * MAX_NUMBERS + n];
      end
      value = whole == 0 ? 999999 : (span + whole - 1) / whole;
      worst = value > worst ? value : worst;
    end
    return worst;
  endfunction

  task automatic print_windows(input int tiles);
    string line;
    for (int lane = 0; lane < 4; lane++) begin
      line = $sformatf("lane %0d cycles_left:", lane);
      for (int n = 0; n < tiles; n++) begin
        line = {line, $sformatf(" %0d", u_check.cycles_left[lane * MAX_NUMBERS + n])};
      end
      $display("%s", line);
    end
  endtask

  task automatic print_tile_ends(input int tiles);
    string line;
    for (int lane = 0; lane < 4; lane++) begin
      line = $sformatf("lane %0d tile ends at the downlink, cycles after its tile start:", lane);
      for (int n = 0; n < tiles; n++) begin
        line = {line, $sformatf(" %0d", u_check.end_cycle[lane * MAX_NUMBERS + n] - start_of(lane, n))};
      end
      $display("%s", line);
    end
  endtask

  function automatic int start_of(input int lane, input int k);
    case (lane)
      0: return u_front_end0.start_cycle[k];
      1: return u_front_end1.start_cycle[k];
      2: return u_front_end2.start_cycle[k];
      default: return u_front_end3.start_cycle[k];
    endcase
  endfunction

  // TIMING HELPERS
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Wait for lane 0's k-th tile start since the last clear, then to the
  // given offset after it
  task automatic wait_start(input int k, input int offset);
    while (u_front_end0.tile_starts <= k) begin
      @(posedge clk);
    end
    wait_cycle(u_front_end0.start_cycle[k] + offset);
  endtask

  task automatic set_noise(input logic on);
    u_front_end0.noise = on;
    u_front_end1.noise = on;
    u_front_end2.noise = on;
    u_front_end3.noise = on;
  endtask

  // RUNS
  // A case from power-on or from a core reset: configure while the core is
  // in reset, release, play every tile, drain, check tiles and status
  task automatic run_case(input string name, input logic from_power_on, input logic noise, input int ready);
    if (!load_case(name)) begin
      finish_run();
    end
    watchdog_cycles = cycle + (case_tiles + 8) * TILE_PERIOD + 20000;
    if (!from_power_on) begin
      hold_core_reset();
    end
    configure(case_rate, case_mask, case_floor);
    u_check.restart(case_tiles);
    expect_windows(case_tiles);
    clear_counts();
    set_noise(noise);
    u_sink.set_ready(ready);
    release_core();
    play_all(0, case_tiles, case_stagger);
    drain(12000);
    print_windows(case_tiles);
    check_status(case_tiles, skips_in_case());
  endtask

  function automatic int skips_in_case();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < case_tiles; n++) begin
        count += u_check.model_grant[lane * MAX_TILES + n][9];
      end
    end
    return count;
  endfunction

  task automatic test_workload();
    int figure;
    int rate_per_mille;
    run_case("workload", 1'b1, 1'b0, READY_HIGH);
    print_tile_ends(case_tiles);
    figure = tile_cycles(case_tiles);
    $display("FIGURE tile_cycles %0d", figure);
    $display("FIGURE coder_width %0d", 16 / SAMPLE_INTERVAL);
    rate_per_mille = 1000 * u_check.busy_words / u_check.busy_cycles;
    $display("downlink with dl_ready high: %0d words in %0d cycles from segment headers to trailers, 0.%03d words per cycle",
             u_check.busy_words, u_check.busy_cycles, rate_per_mille);
    if (figure > TILE_PERIOD) begin
      fail($sformatf("%0d cycles per finished tile, at most %0d allowed", figure, TILE_PERIOD));
    end
    if (rate_per_mille < 777) begin
      fail($sformatf("downlink rate inside segments 0.%03d words per cycle, the specification gives 0.777 at least",
                     rate_per_mille));
    end
  endtask

  task automatic play_short_all(input int tile, input int count);
    fork
      u_front_end0.play_tile(tile, count);
      u_front_end1.play_tile(tile, count);
      u_front_end2.play_tile(tile, count);
      u_front_end3.play_tile(tile, count);
    join
  endtask

  // One tile on one lane, started the given number of cycles after a
  // contiguous start would be
  task automatic play_late(input int lane, input int tile, input int delay);
    repeat (delay) @(posedge clk);
    case (lane)
      0: u_front_end0.play(tile, 1);
      1: u_front_end1.play(tile, 1);
      2: u_front_end2.play(tile, 1);
      default: u_front_end3.play(tile, 1);
    endcase
  endtask

  // Exact for tiles below first_loose, by rule after it
  function automatic void expect_by_rule(input int tiles, input int first_loose);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = first_loose; n < tiles; n++) begin
        u_check.expect_tile(lane, n, n % case_tiles, LOOSE, rule_grant[lane * MAX_NUMBERS + n], -1);
      end
    end
  endfunction

  // BACK-PRESSURE
  // dl_ready toggles every cycle for the first tiles, is then held low for
  // three tile periods and released. Tiles coded before the hold must come
  // through unchanged, later ones follow the rules for cut and dropped tiles.
  // The hold is released between two coder windows, so the words of earlier
  // tiles still waiting then are what the credits allowed the lane to write.
  // dl_ready is then high in a quarter of the cycles until tile 7 starts, so
  // tile 5 waits for credit again and again while it is coded, and is cut
  // long before its end.
  task automatic test_backpressure();
    int tiles;
    int backlog;
    int dropped;
    tiles = 9;
    if (!load_case("workload")) begin
      finish_run();
    end
    watchdog_cycles = cycle + (tiles + 10) * TILE_PERIOD;
    u_check.restart(tiles);
    model_slots(tiles);
    compute_grants(tiles, 0, case_mask);
    expect_by_rule(tiles, 2);
    expect_windows(tiles);
    clear_counts();
    set_noise(1'b1);
    u_sink.set_ready(READY_TOGGLE);
    release_core();
    fork
      play_all(0, tiles, 0);
      begin
        wait_start(3, 100);
        u_sink.set_ready(READY_LOW);
        wait_start(5, 0);
        u_ring.queue_expect(0, REG_SEGMENTS_LOW, 8'h00, 8'h00, "segments sent");
        u_ring.queue_expect(0, REG_DOWNLINK, 8'h01, 8'h01, "downlink stalled while dl_ready is low");
        u_ring.check_queued();
        wait_start(6, 100);
        @(negedge clk);
        u_sink.set_ready(READY_SLOW);
        u_check.mark_cycle = cycle + 1;
        wait_start(7, 0);
        u_sink.set_ready(READY_HIGH);
      end
    join
    drain(20000);
    print_windows(tiles);

    for (int lane = 0; lane < 4; lane++) begin
      backlog = 0;
      dropped = 0;
      for (int n = 0; n <= 4; n++) begin
        backlog += u_check.late_words[lane * MAX_NUMBERS + n];
        dropped += !u_check.received[lane * MAX_NUMBERS + n];
      end
      $display("lane %0d: %0d words of tiles 0 to 4 waited out the hold, %0d of those tiles dropped", lane, backlog,
               dropped);
      if (dropped != 0 && (backlog < 250 || backlog > 264)) begin
        fail($sformatf("lane %0d: %0d words waited out the hold, 250 to 264 expected from 256 credits", lane,
                       backlog));
      end
      if (dropped == 0) begin
        fail($sformatf("lane %0d: no tile dropped in a hold of three tile periods", lane));
      end
    end
    check_status(tiles, -1);
  endtask

  // CORE RESET
  // rst_n alone in mid-traffic, first for many cycles and then sampled low at
  // a single rising edge. The short reset comes a few cycles after the last
  // sample of a line of the third tile, while the second tile is in its
  // azimuth pass and the first has left on the downlink. The case is played
  // again after each release.
  task automatic test_core_reset();
    if (!load_case("budget_high")) begin
      finish_run();
    end
    watchdog_cycles = cycle + (2 * case_tiles + 12) * TILE_PERIOD;
    configure(case_rate, case_mask, case_floor);
    u_check.restart(case_tiles);
    expect_windows(case_tiles);
    clear_counts();
    set_noise(1'b1);
    release_core();
    play_all(0, 2, 0);
    play_short_all(2, 650);

    @(posedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    u_sink.set_ready(READY_LOW);
    repeat (4) @(posedge ring_clk);
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.queue_expect(lane + 1, REG_FLAGS, 8'h00, 8'hFF, "lane flags during core reset");
    end
    u_ring.queue_expect(0, REG_FLAGS, 8'h00, 8'hFF, "top flags during core reset");
    expect16(2, REG_TILES_LOW, 3, "lane 1 tile count during core reset, the last copy");
    u_ring.queue_expect(0, REG_RATE_LOW, 8'hFF, 8'hFF, "R low byte kept in core reset");
    u_ring.queue_expect(0, REG_RATE_HIGH, 8'h0F, 8'h0F, "R high byte kept in core reset");
    u_ring.check_queued();
    $display("before the core reset (%0d segments cut by it):", u_check.reset_cuts);
    print_tiles(3);
    release_in_traffic();

    // Short reset, sampled low at one rising edge only
    u_check.restart(case_tiles + 4);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n <= case_tiles; n++) begin
        u_check.expect_tile(lane, n, -1, LOOSE, -1, -1);
      end
      u_check.expect_tile(lane, case_tiles + 1, 0, EXACT, -1, -1);
      u_check.expect_tile(lane, case_tiles + 2, 1, LOOSE, -1, -1);
      u_check.expect_tile(lane, case_tiles + 3, -1, LOOSE, -1, -1);
      u_check.window[lane * MAX_NUMBERS + case_tiles + 1] = CYCLES_LEFT - rule_ahead[lane * MAX_NUMBERS];
    end
    watchdog_cycles = cycle + (case_tiles + 12) * TILE_PERIOD;
    @(posedge clk);
    play_all(0, 2, 0);
    play_short_all(2, SHORT_RESET_SAMPLES);
    $display("before the short core reset:");
    print_tiles(case_tiles + 4);
    for (int lane = 0; lane < 4; lane++) begin
      if (!u_check.received[lane * MAX_NUMBERS + case_tiles + 1]) begin
        fail($sformatf("lane %0d tile %0d not on the downlink before the short core reset", lane, case_tiles + 1));
      end
    end
    repeat (SHORT_RESET_DELAY) @(posedge clk);
    rst_n <= 1'b0;
    u_sink.set_ready(READY_LOW);
    @(posedge clk);
    release_in_traffic();
  endtask

  // In the first cycle after the release a tile start (captured at E1,
  // dropped by the top's input hold, not counted), a change of dl_ready and
  // a ring read. A second tile start is captured at E11, after the hold but
  // before any lane is configured again, so it is counted as tile 0 and
  // ignored. The tiles after it must match the model from tile number 1,
  // with the ring configuration (R = 4095) still in force.
  task automatic release_in_traffic();
    int ticket;
    logic [7:0] data;

    // Released at a falling edge, so E1 is the next rising edge
    @(negedge clk);
    u_check.restart(case_tiles + 1);
    for (int lane = 0; lane < 4; lane++) begin
      u_check.expect_tile(lane, 0, -1, LOOSE, -1, -1);
      for (int n = 1; n <= case_tiles; n++) begin
        u_check.expect_tile(lane, n, n - 1, EXACT, -1, -1);
        u_check.window[lane * MAX_NUMBERS + n] = n == case_tiles ? 4095
                                                : CYCLES_LEFT - rule_ahead[lane * MAX_NUMBERS + n - 1];
      end
    end
    clear_counts();
    for (int lane = 0; lane < 4; lane++) begin
      unconfigured[lane] = 1;
    end
    u_sink.set_ready(READY_HIGH);
    rst_n <= 1'b1;
    fork
      begin
        play_short_all(0, 5);
        play_short_all(0, 1024);
        play_all(0, case_tiles, 0);
      end
      begin
        ticket = u_ring.queue_frame(1, 1'b0, REG_FLAGS, 8'h00);
        u_ring.wait_ticket(ticket);
        data = u_ring.read_data[ticket];
        $display("lane 0 flags read in the first ring cycle after the core reset: 0x%02h", data);
      end
    join
    drain(12000);
    print_windows(case_tiles + 1);
    check_status(case_tiles + 1, 0);
  endtask

  // RING RESET
  // ring_rst_n alone in mid-traffic, with a frame of the bench cut short and
  // another in the ring. Before it R is 512 and a low byte waits in the
  // shadow. A frame whose first byte is captured at R2 runs across the
  // release, and it and the frame right behind it must be dropped whole. The
  // defaults (R = 1000) then reach the core, so every tile reported after the
  // reset must match the model. A second ring reset after the traffic sends
  // two frames back to back from the first cycle after the release (R3),
  // which must both be taken.
  task automatic test_ring_reset();
    if (!load_case("workload")) begin
      finish_run();
    end
    watchdog_cycles = cycle + (case_tiles + 10) * TILE_PERIOD;
    configure(512, case_mask, case_floor);
    u_ring.write(0, REG_RATE_LOW, 8'h55);
    u_ring.queue_expect(0, REG_RATE_LOW, 8'h00, 8'hFF, "R low byte in effect, not the shadow");
    u_ring.check_queued();
    u_check.restart(case_tiles);
    model_slots(case_tiles);
    slot_rate[0] = 512;
    slot_rate[1] = 512;
    compute_grants(case_tiles, 0, case_mask);
    expect_by_rule(2, 0);
    expect_windows(case_tiles);
    clear_counts();
    set_noise(1'b1);
    release_core();
    fork
      play_all(0, case_tiles, 0);
      begin
        wait_start(2, 1100);
        void'(u_ring.queue_frame(4, 1'b1, REG_FLOOR, 8'h40));
        repeat (5) @(posedge ring_clk);
        void'(u_ring.queue_frame(2, 1'b1, REG_FLOOR, 8'h41));
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        u_ring.forget_outstanding();
        rate = DEFAULT_RATE;
        mask = DEFAULT_MASK;
        for (int lane = 0; lane < 4; lane++) begin
          floor_value[lane] = DEFAULT_FLOOR;
        end
        repeat (8) @(posedge ring_clk);

        // Frames that run across the release. The reset is released at a
        // falling edge, so R1 is the next rising edge in any simulator.
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        u_ring.send_lost(2, 1'b1, REG_FLOOR, 8'h10);
        u_ring.send_lost(3, 1'b1, REG_FLOOR, 8'h11);
        repeat (10) @(posedge ring_clk);
        @(negedge ring_clk);
        u_ring.queue_expect(0, REG_ID, 8'hB0, 8'hFF, "top ID after ring reset");
        u_ring.queue_expect(0, REG_RATE_LOW, 8'hE8, 8'hFF, "R low byte default");
        u_ring.queue_expect(0, REG_RATE_HIGH, 8'h03, 8'hFF, "R high byte default");
        u_ring.queue_expect(0, REG_MASK, 8'h0F, 8'hFF, "lane mask default");
        for (int lane = 0; lane < 4; lane++) begin
          u_ring.queue_expect(lane + 1, REG_FLOOR, 8'h20, 8'hFF, "demand floor default");
          u_ring.queue_expect(lane + 1, REG_CONTROL, 8'h01, 8'hFF, "lane enable default");
        end
        void'(u_ring.queue_frame(0, 1'b1, REG_RATE_HIGH, 8'h03));
        u_ring.queue_expect(0, REG_RATE_LOW, 8'hE8, 8'hFF, "R low byte after a high byte alone");
        for (int lane = 0; lane < 4; lane++) begin
          u_ring.queue_expect(lane + 1, REG_FLAGS, 8'h03, 8'hFF, "lane configured and fresh after ring reset");
        end
        u_ring.check_queued();
      end
    join
    drain(12000);
    print_windows(case_tiles);

    // Frames from the first cycle after the release
    u_ring.queue_expect(1, REG_TILES_LOW, 8'(case_tiles), 8'hFF, "lane 0 tile count before the second ring reset");
    u_ring.queue_expect(1, REG_CODED, 8'(case_tiles), 8'hFF, "lane 0 tiles coded before the second ring reset");
    u_ring.check_queued();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge ring_clk);
    u_ring.queue_expect(0, REG_ID, 8'hB0, 8'hFF, "top ID in a frame from R3");
    u_ring.queue_expect(1, REG_CODED, 8'h00, 8'hFF, "frozen status byte cleared by the ring reset");
    u_ring.check_queued();
    check_status(case_tiles, 0);
  endtask

  // RING
  // Every node addressed by hop, distinct values written and read back in
  // back-to-back frames, then a rate change across a tile boundary: the low
  // byte before tile 2's report and the high byte after it. Tile 2 must see
  // the old R whole, and the new R = 48 is below 13n, so every later grant is
  // 0 and those tiles end with w4. Lane 3's demand floor goes to 255 at the
  // same time, so its demand is 1 from tile 4 on. Lane 0 is disabled before
  // tile 5, which it must ignore (counted, not dropped), so its tile 4 never
  // learns its window end. The run starts with a ring reset in test mode.
  task automatic test_ring();
    int ticket [0:31];
    int count;
    if (!load_case("workload")) begin
      finish_run();
    end
    watchdog_cycles = cycle + (case_tiles + 12) * TILE_PERIOD;
    test_mode_release();

    count = 0;
    for (int hop = 0; hop < 8; hop++) begin
      ticket[count] = u_ring.queue_frame(hop, 1'b0, REG_ID, 8'h00);
      count++;
    end
    ticket[count] = u_ring.queue_frame(0, 1'b1, REG_RATE_LOW, 8'h11);
    ticket[count + 1] = u_ring.queue_frame(0, 1'b1, REG_RATE_HIGH, 8'h05);
    ticket[count + 2] = u_ring.queue_frame(0, 1'b1, REG_MASK, 8'h0A);
    count += 3;
    for (int lane = 0; lane < 4; lane++) begin
      ticket[count] = u_ring.queue_frame(lane + 1, 1'b1, REG_FLOOR, 8'(8'h30 + lane));
      ticket[count + 1] = u_ring.queue_frame(lane + 1, 1'b1, REG_CONTROL, 8'(lane & 1));
      count += 2;
    end
    ticket[count] = u_ring.queue_frame(3, 1'b1, REG_FLOOR, 8'h77);
    ticket[count + 1] = u_ring.queue_frame(3, 1'b0, REG_FLOOR, 8'h00);
    count += 2;
    u_ring.wait_idle();
    for (int hop = 0; hop < 5; hop++) begin
      if (u_ring.read_data[ticket[hop]] !== (hop == 0 ? 8'hB0 : 8'hB1)) begin
        fail($sformatf("ring node %0d ID 0x%02h", hop, u_ring.read_data[ticket[hop]]));
      end
    end
    if (u_ring.read_data[ticket[count - 1]] !== 8'h77) begin
      fail($sformatf("read right after a write returned 0x%02h, expected 0x77", u_ring.read_data[ticket[count - 1]]));
    end

    u_ring.queue_expect(0, REG_RATE_LOW, 8'h11, 8'hFF, "distinct R low byte");
    u_ring.queue_expect(0, REG_RATE_HIGH, 8'h05, 8'hFF, "distinct R high byte");
    u_ring.queue_expect(0, REG_MASK, 8'h0A, 8'hFF, "distinct lane mask");
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.queue_expect(lane + 1, REG_FLOOR, lane == 2 ? 8'h77 : 8'(8'h30 + lane), 8'hFF, "distinct demand floor");
      u_ring.queue_expect(lane + 1, REG_CONTROL, 8'(lane & 1), 8'hFF, "distinct lane enable");
    end
    u_ring.write(1, REG_ID, 8'h55);
    u_ring.queue_expect(1, REG_ID, 8'hB1, 8'hFF, "ID after a write");
    u_ring.write(0, REG_SKIPS, 8'h55);
    u_ring.queue_expect(0, REG_SEGMENTS_LOW, 8'h00, 8'hFF, "segments sent");
    u_ring.queue_expect(0, REG_SKIPS, 8'h00, 8'hFF, "skips after a write");
    u_ring.queue_expect(2, 8'h02, 8'h00, 8'hFF, "unused address");
    u_ring.queue_expect(4, 8'h3F, 8'h00, 8'hFF, "unused address");
    u_ring.check_queued();

    rate = 32'h511;
    mask = 32'hA;
    for (int lane = 0; lane < 4; lane++) begin
      floor_value[lane] = lane == 2 ? 32'h77 : 32'h30 + lane;
      ring_write_checked(lane + 1, REG_CONTROL, 8'h01, "lane enable");
    end
    configure(case_rate, case_mask, case_floor);

    u_check.restart(case_tiles);
    model_slots(case_tiles);
    for (int n = 3; n < case_tiles; n++) begin
      slot_rate[n] = 48;
    end
    for (int n = 4; n < case_tiles; n++) begin
      slot_demand[3 * MAX_NUMBERS + n] = 1;
    end
    slot_demand[case_tiles - 1] = -1;
    compute_grants(case_tiles, 0, case_mask);
    expect_by_rule(case_tiles, 3);
    expect_windows(case_tiles);
    for (int n = 4; n < case_tiles; n++) begin
      u_check.expect_tile(3, n, n, LOOSE, rule_grant[3 * MAX_NUMBERS + n], 1);
    end
    u_check.expect_tile(0, case_tiles - 1, -1, LOOSE, -1, -1);
    u_check.window[case_tiles - 2] = 4095;
    clear_counts();
    ignored[0] = 1;
    set_noise(1'b1);
    release_core();
    fork
      play_all(0, case_tiles, 0);
      begin
        wait_start(3, 200);
        u_ring.write(0, REG_RATE_LOW, 8'h30);
        wait_start(3, 1200);
        u_ring.write(0, REG_RATE_HIGH, 8'h00);
        u_ring.write(4, REG_FLOOR, 8'hFF);
        rate = 48;
        floor_value[3] = 255;
        wait_start(case_tiles - 2, 1000);
        u_ring.write(1, REG_CONTROL, 8'h00);
      end
    join
    drain(12000);
    print_windows(case_tiles);
    check_status(case_tiles, 0);
    check_status_timing(STATUS_TRIALS);
  endtask

  // STATUS TIMING
  // A tile start at a lane's pins driven from rising edge P0 changes its tile
  // count at P0 + 5 cycles (Tc). The count reaches the ring node through a
  // request that crosses a two-flop synchronizer, so a read sampled at the
  // third ring edge after Tc must still return the old count, and a read
  // sampled more than eight ring cycles after Tc the new one. Each trial
  // queues the reads first and then times the tile start against them.
  task automatic check_status_timing(input int trials);
    int         ticket [0:2];
    logic [7:0] count [0:3];
    int         lane;
    realtime    sample_at;
    realtime    change_at;

    u_ring.wait_idle();
    for (int k = 0; k < 4; k++) begin
      ticket[0] = u_ring.queue_frame(k + 1, 1'b0, REG_TILES_LOW, 8'h00);
      u_ring.wait_ticket(ticket[0]);
      count[k] = u_ring.read_data[ticket[0]];
    end

    for (int trial = 0; trial < trials; trial++) begin
      lane = trial % 4;
      u_ring.wait_idle();

      // The header leaves on the next rising edge, and lane k's node takes
      // the data byte 6 + 3k ring cycles after it
      @(negedge ring_clk);
      sample_at = $realtime + RING_PERIOD_NS / 2.0 + (6 + 3 * lane) * RING_PERIOD_NS;
      ticket[0] = u_ring.queue_frame(lane + 1, 1'b0, REG_TILES_LOW, 8'h00);
      ticket[1] = u_ring.queue_frame(0, 1'b0, REG_ID, 8'h00);
      ticket[2] = u_ring.queue_frame(lane + 1, 1'b0, REG_TILES_LOW, 8'h00);

      // Tc just after the ring edge three before the sample
      @(posedge clk);
      while ($realtime + 5 * period_ns < sample_at - 3 * RING_PERIOD_NS + 1.0) begin
        @(posedge clk);
      end
      change_at = $realtime + 5 * period_ns;
      pulse_start(lane);

      u_ring.wait_ticket(ticket[2]);
      if (u_ring.read_data[ticket[0]] !== count[lane]) begin
        fail($sformatf("lane %0d tile count 0x%02h read %0.1f ns after the core edge that changed it, expected the old 0x%02h",
                       lane, u_ring.read_data[ticket[0]], sample_at - change_at, count[lane]));
      end
      count[lane]++;
      if (u_ring.read_data[ticket[2]] !== count[lane]) begin
        fail($sformatf("lane %0d tile count 0x%02h read %0.1f ns after the core edge that changed it, expected 0x%02h",
                       lane, u_ring.read_data[ticket[2]], sample_at + 6 * RING_PERIOD_NS - change_at, count[lane]));
      end
    end
  endtask

  task automatic pulse_start(input int lane);
    case (lane)
      0: u_front_end0.pulse_start();
      1: u_front_end1.pulse_start();
      2: u_front_end2.pulse_start();
      default: u_front_end3.pulse_start();
    endcase
  endtask

  // With test_mode = 1 the ring logic leaves reset with the pin, so a frame
  // whose first byte is captured at R1 is taken. The ring is then reset
  // again in the functional mode.
  task automatic test_mode_release();
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    test_mode <= 1'b1;
    repeat (4) @(negedge ring_clk);
    u_ring.queue_expect(0, REG_ID, 8'hB0, 8'hFF, "top ID in a frame from R1 with test_mode = 1");
    u_ring.queue_expect(4, REG_ID, 8'hB1, 8'hFF, "lane 3 ID with test_mode = 1");
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    u_ring.check_queued();

    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    test_mode <= 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // EARLY TILE STARTS AND OVERRUNS
  // Every lane gets the model's tiles 0 to 5, 0 to 3 as tile numbers 0, 1,
  // 3, 5, 7, 9, 10, 12, 13 and 15, with short tiles as numbers 2, 4, 6, 8,
  // 11 and 14.
  // Each short tile must be dropped, and the start after it ends the window
  // of the tile before it.
  // - 512 samples: tile 1 is in its coder and may be cut.
  // - 292 samples and one idle cycle: the start comes in the cycle in which
  //   tile 3's budget reaches lane 0 (cycle 585 of the schedule) and before
  //   it reaches the other lanes. Tile 3 is dropped and its budget discarded
  //   everywhere.
  // - 200 samples: tile 5 is still in its azimuth pass, so it is dropped
  //   without a report.
  // - 4 samples: tile 7 (and tile 10 in the other pair) is complete but its
  //   range lifting is not done when the start after next reuses its pair,
  //   so it is dropped without a report.
  // - 10 samples and one idle cycle: the start of tile 15 reaches the lane
  //   in the cycle in which range lifting does tile 13's last write. Tile 13
  //   must be dropped once, with no azimuth pass, report or words, and tile
  //   15 in the same pair coded as usual.
  // Lane 0 also gets a second valid right after sample 100 of every tile,
  // which must be ignored and counted.
  task automatic test_early();
    int numbers;
    int slots;
    int at;
    int played [0:15];
    int slot_of [0:15];
    if (!load_case("workload")) begin
      finish_run();
    end
    numbers = 16;
    played = '{0, 1, -1, 2, -1, 3, -1, 4, -1, 5, 0, -1, 1, 2, -1, 3};
    watchdog_cycles = cycle + (numbers + 10) * TILE_PERIOD;

    // Reports come from the tiles that reach their statistics close
    slots = 0;
    for (int n = 0; n < numbers; n++) begin
      slot_of[n] = -1;
      if (played[n] >= 0 && n != 5 && n != 7 && n != 10 && n != 13) begin
        for (int lane = 0; lane < 4; lane++) begin
          slot_demand[lane * MAX_NUMBERS + slots] = int'(u_check.model_demand[lane * MAX_TILES + played[n]][15:0]);
        end
        slot_rate[slots] = case_rate;
        slot_of[n] = slots;
        slots++;
      end
    end
    compute_grants(slots, 0, case_mask);

    u_check.restart(numbers);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < numbers; n++) begin
        at = lane * MAX_NUMBERS + n;
        if (slot_of[n] < 0 || n == 3) begin
          u_check.expect_tile(lane, n, -1, LOOSE, -1, -1);
          u_check.window[at] = -1;
        end else begin
          if (n > 0) begin
            u_check.expect_tile(lane, n, played[n], LOOSE, rule_grant[lane * MAX_NUMBERS + slot_of[n]], -1);
          end
          u_check.window[at] = n == numbers - 1 ? 4095 : CYCLES_LEFT - rule_ahead[lane * MAX_NUMBERS + slot_of[n]];
        end
      end
    end
    clear_counts();
    overruns[0] = numbers - 3;        // short tiles 8, 11 and 14 end before sample 100
    u_front_end0.overrun_sample = 100;
    set_noise(1'b1);
    release_core();
    play_all(0, 2, 0);
    play_short_all(2, 512);
    play_all(2, 1, 0);
    play_short_all(3, 292);
    @(posedge clk);
    play_all(3, 1, 0);
    play_short_all(4, 200);
    play_all(4, 1, 0);
    play_short_all(5, 4);
    play_all(5, 2, 0);
    play_short_all(1, 4);
    play_all(7, 1, 0);

    // Pair reused in the cycle of range done
    play_all(2, 1, 0);
    play_short_all(4, 10);
    @(posedge clk);
    play_all(3, 1, 0);                // 23 cycles after the last sample: tile_done is cycle 21 against -2
    drain(12000);
    print_windows(numbers);
    check_status(numbers, 0);
  endtask

  // ALIGNED LANES
  // budget_high as the model has it (R = 4095, every grant at 251), then its
  // tiles again at R = 1032 with dl_ready high every other cycle, where the
  // downlink carries 1,024 words per tile period. No tile may be cut or
  // dropped in either part.
  // The second part ends with one more tile, started late on each lane in
  // the cycle in which the tile before it starts its allocation there, one
  // cycle later per report served ahead. A start in that cycle counts as
  // taken, so the tile before carries cycles_left 2,047 and not 4,095.
  task automatic test_aligned();
    int tiles;
    run_case("budget_high", 1'b1, 1'b1, READY_HIGH);
    hold_core_reset();
    configure(1032, case_mask, case_floor);
    tiles = case_tiles + 1;
    u_check.restart(tiles);
    model_slots(tiles);
    for (int n = 0; n < tiles; n++) begin
      slot_rate[n] = 1032;
    end
    compute_grants(tiles, 0, case_mask);
    expect_by_rule(tiles, 0);
    expect_windows(tiles);
    for (int lane = 0; lane < 4; lane++) begin
      u_check.window[lane * MAX_NUMBERS + case_tiles - 1] = TILE_PERIOD - 1;
    end
    clear_counts();
    u_sink.set_ready(READY_TOGGLE);
    watchdog_cycles = cycle + (tiles + 8) * TILE_PERIOD + 20000;
    release_core();
    play_all(0, case_tiles, 0);

    // Next start in the cycle of the allocation
    fork
      play_late(0, case_tiles, ALLOCATION_CYCLE + rule_ahead[case_tiles - 1]);
      play_late(1, case_tiles, ALLOCATION_CYCLE + rule_ahead[MAX_NUMBERS + case_tiles - 1]);
      play_late(2, case_tiles, ALLOCATION_CYCLE + rule_ahead[2 * MAX_NUMBERS + case_tiles - 1]);
      play_late(3, case_tiles, ALLOCATION_CYCLE + rule_ahead[3 * MAX_NUMBERS + case_tiles - 1]);
    join
    last_sample_cycle = cycle;
    drain(12000);
    print_windows(tiles);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < tiles; n++) begin
        if (!u_check.received[lane * MAX_NUMBERS + n]) begin
          fail($sformatf("lane %0d tile %0d lost at R = 1032 with dl_ready every other cycle", lane, n));
        end
      end
    end
    check_status(tiles, 0);
  endtask

  // RATE SPLIT
  // Lane 2 out of the split (n = 3), then the smallest budgets (R = 60) with
  // the case's tiles played again from tile 0. dl_ready stays low until 700
  // cycles after the start of tile 5, so the tile-end queues hold tiles 0 to
  // 3 when tile 4 reports, less the tiles whose last segment the merger has
  // already taken. A segment here is shorter than the queue at the downlink
  // edge, so lanes 0 and 1 may have lost an entry that way, and lanes 2 and 3
  // must be full. Tile 4 must get a skip on exactly the lanes whose queue the
  // DOWNLINK flags show full.
  task automatic test_rate_split();
    int tiles;
    int ticket;
    int skips;
    logic [7:0] flags;
    run_case("disabled", 1'b1, 1'b1, READY_HIGH);
    print_grant_sums();

    if (!load_case("budget_low")) begin
      finish_run();
    end
    tiles = case_tiles + 3;
    watchdog_cycles = cycle + (tiles + 8) * TILE_PERIOD + 20000;
    hold_core_reset();
    configure(case_rate, case_mask, case_floor);
    u_check.restart(tiles);
    model_slots(tiles);
    compute_grants(tiles, 0, case_mask);
    expect_by_rule(tiles, case_tiles + 1);
    expect_windows(tiles);
    clear_counts();
    set_noise(1'b1);
    u_sink.set_ready(READY_LOW);
    release_core();
    fork
      play_all(0, tiles, 0);
      begin
        wait_start(case_tiles + 1, 0);
        void'(u_ring.queue_frame(0, 1'b0, REG_SEGMENTS_LOW, 8'h00));
        ticket = u_ring.queue_frame(0, 1'b0, REG_DOWNLINK, 8'h00);
        u_ring.wait_ticket(ticket);
        flags = u_ring.read_data[ticket];
        $display("DOWNLINK flags 0x%02h while dl_ready is low", flags);
        if ((flags & 8'hCF) != 8'hC1) begin
          fail($sformatf("DOWNLINK flags 0x%02h, expected 0xC1 under mask 0xCF (lanes 2 and 3 full, stalled)", flags));
        end
        skips = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (flags[4 + lane]) begin
            u_check.expect_tile(lane, case_tiles, -1, LOOSE, -1, -1);
            skips++;
          end else begin
            u_check.expect_tile(lane, case_tiles, 0, LOOSE, rule_grant[lane * MAX_NUMBERS + case_tiles], -1);
          end
        end
        wait_start(case_tiles + 1, 700);
        @(negedge clk);
        u_sink.set_ready(READY_HIGH);
      end
    join
    drain(12000);
    print_windows(tiles);
    print_grant_sums();
    check_status(tiles, skips);
  endtask

  // Grants of one tile period against R - 13n. The bound holds when no
  // lane's demand changed since its previous report.
  task automatic print_grant_sums();
    int enabled;
    int limit;
    int sum;
    logic steady;
    string line;
    enabled = 0;
    for (int lane = 0; lane < 4; lane++) begin
      enabled += (case_mask >> lane) & 1;
    end
    limit = case_rate - 13 * enabled;
    limit = limit < 0 ? 0 : limit;
    line = $sformatf("R - 13n = %0d, grants per period:", limit);
    for (int n = 0; n < case_tiles; n++) begin
      sum = 0;
      steady = n > 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (((case_mask >> lane) & 1) != 0) begin
          sum += u_check.header_budget[lane * MAX_NUMBERS + n];
          if (n > 0 && u_check.model_demand[lane * MAX_TILES + n] != u_check.model_demand[lane * MAX_TILES + n - 1]) begin
            steady = 1'b0;
          end
        end
      end
      line = {line, $sformatf(" %0d", sum)};
      if (steady && sum > limit) begin
        fail($sformatf("tile %0d: grants add up to %0d at steady demand, over R - 13n = %0d", n, sum, limit));
      end
    end
    $display("%s", line);
  endtask

  // MAIN
  initial begin
    power_on();
    case (test)
      "workload": test_workload();
      "staggered": run_case("staggered", 1'b1, 1'b1, READY_HIGH);
      "fullscale": run_case("fullscale", 1'b1, 1'b1, READY_HIGH);
      "bandlimited": run_case("bandlimited", 1'b1, 1'b1, READY_RANDOM);
      "step": run_case("step", 1'b1, 1'b1, READY_RANDOM);
      "rate_split": test_rate_split();
      "aligned": test_aligned();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_access": test_ring();
      "early": test_early();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
