`timescale 1ns/1ps

module baq_status_tb;

  localparam real RING_PERIOD_NS = 40.0;
  localparam int LANES = 4;
  localparam int TOP_HOP = 0;
  localparam int SETTLE_RING_CYCLES = 16;   // twice the transfer time
  localparam int FRESH_LIMIT = 100;         // ring cycles from a release to fresh, configured status
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int DEFAULT_RATE = 1000;
  localparam int DEFAULT_MASK = 15;
  localparam int DEFAULT_FLOOR = 32;

  // RING REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FLAGS = 8'h01;
  localparam logic [7:0] REG_RATE_LOW = 8'h04;
  localparam logic [7:0] REG_RATE_HIGH = 8'h05;
  localparam logic [7:0] REG_MASK = 8'h06;
  localparam logic [7:0] REG_SEGMENTS_LOW = 8'h10;
  localparam logic [7:0] REG_SEGMENTS_HIGH = 8'h11;
  localparam logic [7:0] REG_SKIPS = 8'h12;
  localparam logic [7:0] REG_DOWNLINK = 8'h13;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_FLOOR = 8'h05;
  localparam logic [7:0] REG_TILES_LOW = 8'h10;
  localparam logic [7:0] REG_TILES_HIGH = 8'h11;
  localparam logic [7:0] REG_CODED = 8'h12;
  localparam logic [7:0] REG_CUT = 8'h13;
  localparam logic [7:0] REG_DROPPED = 8'h14;
  localparam logic [7:0] REG_OVERRUNS = 8'h15;
  localparam logic [7:0] REG_DEMAND_LOW = 8'h16;
  localparam logic [7:0] REG_DEMAND_HIGH = 8'h17;
  localparam logic [7:0] REG_BUDGET_LOW = 8'h18;
  localparam logic [7:0] REG_BUDGET_HIGH = 8'h19;
  localparam logic [7:0] REG_STATE = 8'h1A;

  // The register table defines only these bits; the others are left open and not compared.
  localparam logic [7:0] FLAGS_BITS = 8'h03;
  localparam logic [7:0] STATE_BITS = 8'h03;
  localparam logic [7:0] BUDGET_HIGH_BITS = 8'h03;
  localparam logic [7:0] DOWNLINK_BITS = 8'hF1;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  int   cycle;

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycle = 0;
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
  end

  // DUT
  logic [15:0] fe_data [0:3];
  logic        fe_valid [0:3];
  logic        fe_tile_start [0:3];
  logic [31:0] dl_data;
  logic        dl_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [3:0]  scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      fe_data[lane] = 16'd0;
      fe_valid[lane] = 1'b0;
      fe_tile_start[lane] = 1'b0;
    end
  end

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
    .dl_ready       (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  baq_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // EXPECTED STATE
  int   errors;
  int   rate;                        // ring-side configuration as last written
  int   mask;
  logic enable [0:3];
  int   floor_value [0:3];
  int   tiles [0:3];                 // predicted core status
  int   dropped [0:3];
  int   overruns [0:3];
  logic running [0:3];
  logic in_tile [0:3];               // a short tile is open and would be dropped by the next start
  logic downlink_seen;

  initial begin
    errors = 0;
    downlink_seen = 1'b0;
    default_configuration();
    clear_core();
  end

  function automatic void default_configuration();
    rate = DEFAULT_RATE;
    mask = DEFAULT_MASK;
    for (int lane = 0; lane < LANES; lane++) begin
      enable[lane] = 1'b1;
      floor_value[lane] = DEFAULT_FLOOR;
    end
  endfunction

  function automatic void clear_core();
    for (int lane = 0; lane < LANES; lane++) begin
      tiles[lane] = 0;
      dropped[lane] = 0;
      overruns[lane] = 0;
      running[lane] = 1'b0;
      in_tile[lane] = 1'b0;
    end
  endfunction

  // Every tile of this bench is short. A start closes the open tile as dropped, and a start refused for the
  // disabled lane leaves no tile open. The extra valid right after a taken sample is an overrun.
  function automatic void predict_start(input logic [3:0] lanes, input int count, input int overrun_after);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tiles[lane]++;
        if (in_tile[lane]) begin
          dropped[lane]++;
        end
        running[lane] = enable[lane];
        in_tile[lane] = enable[lane];
        if (enable[lane] && overrun_after >= 0 && overrun_after < count) begin
          overruns[lane]++;
        end
      end
    end
  endfunction

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    $display("ERROR: %0t %s", $time, text);
  endfunction

  task automatic finish_run();
    int count;
    count = errors + u_ring.errors;
    $display("status bench: %0d ring frames checked", u_ring.frames_checked);
    if (count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches", count);
      $fatal(1, "status bench failed with %0d mismatches", count);
    end
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // No tile ever reaches 1,024 samples, so nothing may leave on the downlink
  always @(posedge clk) begin
    if (rst_n && dl_valid && !downlink_seen) begin
      downlink_seen <= 1'b1;
      fail($sformatf("dl_valid high with data 0x%08h although no tile was ever complete", dl_data));
    end
  end

  // RING ACCESS
  function automatic void expect_byte(input int hop, input logic [7:0] address, input int value,
                                      input logic [7:0] bits, input string what);
    u_ring.queue_expect(hop, address, 8'(value), bits, what);
  endfunction

  task automatic settle();
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  function automatic string node_name(input int hop);
    return hop == TOP_HOP ? "top" : $sformatf("lane %0d", hop - 1);
  endfunction

  // REGISTER CHECKS
  task automatic check_flags(input logic [7:0] value, input string when);
    for (int hop = 0; hop <= LANES; hop++) begin
      expect_byte(hop, REG_FLAGS, value, FLAGS_BITS, $sformatf("%s, %s FLAGS", when, node_name(hop)));
    end
    u_ring.check_queued();
  endtask

  task automatic check_configuration(input string when);
    expect_byte(TOP_HOP, REG_ID, 8'hB0, 8'hFF, {when, ", top ID"});
    expect_byte(TOP_HOP, REG_RATE_LOW, rate, 8'hFF, {when, ", top RATE_LO"});
    expect_byte(TOP_HOP, REG_RATE_HIGH, rate >> 8, 8'hFF, {when, ", top RATE_HI"});
    expect_byte(TOP_HOP, REG_MASK, mask, 8'hFF, {when, ", top LANE_MASK"});
    for (int lane = 0; lane < LANES; lane++) begin
      expect_byte(lane + 1, REG_ID, 8'hB1, 8'hFF, $sformatf("%s, lane %0d ID", when, lane));
      expect_byte(lane + 1, REG_CONTROL, enable[lane], 8'hFF, $sformatf("%s, lane %0d CONTROL", when, lane));
      expect_byte(lane + 1, REG_FLOOR, floor_value[lane], 8'hFF, $sformatf("%s, lane %0d FLOOR", when, lane));
    end
    u_ring.check_queued();
  endtask

  task automatic check_unused(input string when);
    logic [7:0] top_unused [8] = '{8'h02, 8'h03, 8'h07, 8'h0F, 8'h14, 8'h1A, 8'h1F, 8'hFF};
    logic [7:0] lane_unused [8] = '{8'h02, 8'h03, 8'h06, 8'h0F, 8'h1B, 8'h1F, 8'h20, 8'hFF};
    foreach (top_unused[i]) begin
      expect_byte(TOP_HOP, top_unused[i], 0, 8'hFF, {when, ", top unused address"});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_unused[i]) begin
        expect_byte(lane + 1, lane_unused[i], 0, 8'hFF, $sformatf("%s, lane %0d unused address", when, lane));
      end
    end
    u_ring.check_queued();
  endtask

  // Status block of every node, 0x10 first. Short tiles never reach their statistics close, so nothing is
  // coded or cut and no demand, budget, segment or skip is ever produced.
  task automatic check_status(input string when, input logic configured = 1'b1);
    string lane_when;
    expect_byte(TOP_HOP, REG_SEGMENTS_LOW, 0, 8'hFF, {when, ", top SEGMENTS_LO"});
    expect_byte(TOP_HOP, REG_SEGMENTS_HIGH, 0, 8'hFF, {when, ", top SEGMENTS_HI"});
    expect_byte(TOP_HOP, REG_SKIPS, 0, 8'hFF, {when, ", top SKIPS"});
    expect_byte(TOP_HOP, REG_DOWNLINK, 0, DOWNLINK_BITS, {when, ", top DOWNLINK"});
    for (int lane = 0; lane < LANES; lane++) begin
      lane_when = $sformatf("%s, lane %0d", when, lane);
      expect_byte(lane + 1, REG_TILES_LOW, tiles[lane], 8'hFF, {lane_when, " TILES_LO"});
      expect_byte(lane + 1, REG_TILES_HIGH, tiles[lane] >> 8, 8'hFF, {lane_when, " TILES_HI"});
      expect_byte(lane + 1, REG_CODED, 0, 8'hFF, {lane_when, " CODED"});
      expect_byte(lane + 1, REG_CUT, 0, 8'hFF, {lane_when, " CUT"});
      expect_byte(lane + 1, REG_DROPPED, dropped[lane], 8'hFF, {lane_when, " DROPPED"});
      expect_byte(lane + 1, REG_OVERRUNS, overruns[lane], 8'hFF, {lane_when, " OVERRUNS"});
      expect_byte(lane + 1, REG_DEMAND_LOW, 0, 8'hFF, {lane_when, " DEMAND_LO"});
      expect_byte(lane + 1, REG_DEMAND_HIGH, 0, 8'hFF, {lane_when, " DEMAND_HI"});
      expect_byte(lane + 1, REG_BUDGET_LOW, 0, 8'hFF, {lane_when, " BUDGET_LO"});
      expect_byte(lane + 1, REG_BUDGET_HIGH, 0, BUDGET_HIGH_BITS, {lane_when, " BUDGET_HI"});
      expect_byte(lane + 1, REG_STATE, {running[lane], configured}, STATE_BITS, {lane_when, " STATE"});
    end
    u_ring.check_queued();
  endtask

  // Frozen bytes only, without the read of 0x10 that would load them
  task automatic check_frozen_cleared(input string when);
    for (logic [7:0] address = REG_SEGMENTS_HIGH; address <= REG_DOWNLINK; address++) begin
      expect_byte(TOP_HOP, address, 0, 8'hFF, $sformatf("%s, top frozen byte", when));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (logic [7:0] address = REG_TILES_HIGH; address <= REG_STATE; address++) begin
        expect_byte(lane + 1, address, 0, 8'hFF, $sformatf("%s, lane %0d frozen byte", when, lane));
      end
    end
    u_ring.check_queued();
  endtask

  // Poll FLAGS of every node until each shows fresh status from a configured core
  task automatic wait_fresh(input string when);
    int         ticket [0:4];
    logic [7:0] flags;
    logic       ready;
    int         start;
    start = u_ring.ring_cycle;
    ready = 1'b0;
    while (!ready) begin
      for (int hop = 0; hop <= LANES; hop++) begin
        ticket[hop] = u_ring.queue_frame(hop, 1'b0, REG_FLAGS, 8'h00);
      end
      u_ring.wait_ticket(ticket[LANES]);
      ready = 1'b1;
      for (int hop = 0; hop <= LANES; hop++) begin
        flags = u_ring.read_data.exists(ticket[hop]) ? u_ring.read_data[ticket[hop]] : 8'h00;
        if (flags[1:0] == 2'b10) begin
          fail($sformatf("%s, node %0d address 0x%02h (%s FLAGS): read 0x%02h, configured shown without fresh status",
                         when, hop, REG_FLAGS, node_name(hop), flags));
        end
        ready &= flags[1:0] == 2'b11;
      end
      if (!ready && u_ring.ring_cycle - start > FRESH_LIMIT) begin
        fail($sformatf("%s: status not fresh and configured on every node %0d ring cycles after the release", when,
                       FRESH_LIMIT));
        finish_run();
      end
    end
  endtask

  // FRONT END
  // A tile start followed by count - 1 samples two cycles apart. With overrun_after >= 0 that sample is followed
  // by a second valid in the very next cycle.
  task automatic send_tile(input logic [3:0] lanes, input int count, input int overrun_after);
    @(posedge clk);
    for (int k = 0; k < count; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fe_valid[lane] <= lanes[lane];
        fe_tile_start[lane] <= lanes[lane] && k == 0;
        fe_data[lane] <= lanes[lane] ? 16'(k * 16'h0305 + lane * 16'h1100) : 16'd0;
      end
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        fe_valid[lane] <= lanes[lane] && k == overrun_after;
        fe_tile_start[lane] <= 1'b0;
        fe_data[lane] <= lanes[lane] && k == overrun_after ? 16'h7F81 : 16'd0;
      end
      @(posedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      fe_valid[lane] <= 1'b0;
      fe_tile_start[lane] <= 1'b0;
      fe_data[lane] <= 16'd0;
    end
    predict_start(lanes, count, overrun_after);
    settle();
  endtask

  task automatic set_enable(input logic [3:0] lanes, input logic value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        u_ring.write(lane + 1, REG_CONTROL, {7'd0, value});
        enable[lane] = value;
      end
    end
    settle();
  endtask

  // POWER-ON
  task automatic power_on();
    #(2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);

    // ring released, core still in reset
    check_configuration("power-on, core in reset");
    check_flags(8'h00, "power-on, core in reset");
    check_status("power-on, core in reset", 1'b0);

    @(posedge clk);
    rst_n <= 1'b1;
    wait_fresh("power-on");
    check_status("power-on, no tile start");
    check_flags(8'h03, "power-on, no tile start");
    check_configuration("power-on, no tile start");
    check_unused("power-on");
  endtask

  // RUNNING SET AND CLEAR
  task automatic running_rules();
    send_tile(4'b1111, 16, 3);
    check_status("first tile start");

    set_enable(4'b1010, 1'b0);
    check_configuration("lanes 1 and 3 disabled");
    check_status("lanes 1 and 3 disabled, no tile start since");

    send_tile(4'b1111, 1, -1);
    check_status("tile start refused on lanes 1 and 3");

    set_enable(4'b1010, 1'b1);
    check_status("lanes 1 and 3 enabled again, no tile start since");

    send_tile(4'b1111, 8, -1);
    check_status("tile start on every lane");
  endtask

  // CORE RESET ALONE
  // Non-default configuration first, to show that the ring keeps it through the core reset.
  task automatic core_reset_alone();
    u_ring.write(TOP_HOP, REG_RATE_LOW, 8'hBC);
    u_ring.write(TOP_HOP, REG_RATE_HIGH, 8'h02);
    u_ring.write(TOP_HOP, REG_MASK, 8'h06);
    rate = 700;
    mask = 6;
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.write(lane + 1, REG_FLOOR, 8'(24 + lane));
      floor_value[lane] = 24 + lane;
    end
    check_configuration("before core reset");

    // reset held through a full status read
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge ring_clk);
    check_flags(8'h00, "during core reset");
    check_status("during core reset, last copy kept");
    @(posedge clk);
    rst_n <= 1'b1;
    clear_core();

    wait_fresh("after core reset");
    check_status("after core reset, no tile start");
    check_configuration("after core reset");
  endtask

  // RING RESET ALONE
  // Lanes 0 to 2 run and lane 3 is disabled and not running, so the refreshed copy has to come from each core.
  task automatic ring_reset_alone();
    set_enable(4'b1000, 1'b0);
    send_tile(4'b1000, 1, -1);
    send_tile(4'b0111, 8, 2);
    check_status("before ring reset");

    u_ring.wait_idle();
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    default_configuration();
    repeat (4) @(posedge ring_clk);

    check_frozen_cleared("after ring reset");
    check_configuration("after ring reset");
    wait_fresh("after ring reset");
    check_status("after ring reset, refreshed from the cores");
    check_flags(8'h03, "after ring reset");

    // the default enable has reached lane 3's core by now
    send_tile(4'b1111, 1, -1);
    check_status("tile start after ring reset");
  endtask

  // MAIN
  initial begin
    power_on();
    running_rules();
    core_reset_alone();
    ring_reset_alone();
    finish_run();
  end

endmodule
