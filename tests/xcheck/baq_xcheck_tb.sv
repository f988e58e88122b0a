`timescale 1ns/1ps

module baq_xcheck_tb;

  localparam realtime CLK_HALF = 3.571ns;
  localparam realtime RING_HALF = 20ns;
  localparam realtime CHECK_START = 7ns;       // first falling clk edge
  localparam realtime CORE_RELEASE = 100.3ns;
  localparam realtime RING_RELEASE = 130.7ns;
  localparam realtime INPUT_DELAY = 1ns;
  localparam int TRAFFIC_START = 150;          // clk cycles, after the configuration has reached the lanes
  localparam int TILE_CYCLES = 2048;
  localparam int RING_FRAME_START = 12;        // ring_clk cycles
  localparam int MAX_REPORTS = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(RING_RELEASE) ring_rst_n = 1'b1;
  end

  // DUT
  logic [15:0] fe_data [4];
  logic        fe_valid [4];
  logic        fe_tile_start [4];
  logic [31:0] dl_data;
  logic        dl_valid;
  logic        dl_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [3:0]  scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // RUN OPTIONS
  int    traffic_cycles;
  string bad_input;
  string dump_file;

  initial begin
    if (!$value$plusargs("bad_input=%s", bad_input)) begin
      bad_input = "";
    end
    if ($test$plusargs("bad_input") && bad_input == "") begin
      bad_input = "dl_ready";
    end

    // The first downlink word comes about 2,900 cycles after the first tile start, and an
    // unknown dl_ready reaches no output before it.
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = bad_input == "dl_ready" ? 3000 : 400;
    end
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, baq_xcheck_tb);
    end
    if (bad_input != "" && bad_input != "dl_ready" && bad_input != "ring_in_valid" && bad_input != "fe0_valid") begin
      $display("FAIL: unknown +bad_input=%s (dl_ready, ring_in_valid or fe0_valid)", bad_input);
      $finish;
    end
  end

  // FRONT END AND DOWNLINK
  // Every lane gets one sample every two cycles and a tile start every 1,024 samples.
  int          cycle = 0;
  logic [15:0] noise = 16'hACE1;
  int          samples_sent = 0;
  int          words_taken = 0;
  int          first_word_cycle = -1;

  initial begin
    for (int k = 0; k < 4; k++) begin
      fe_data[k] = 16'd0;
      fe_valid[k] = 1'b0;
      fe_tile_start[k] = 1'b0;
    end
    dl_ready = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    if (dl_valid === 1'b1 && dl_ready === 1'b1) begin
      words_taken <= words_taken + 1;
    end
    if (dl_valid === 1'b1 && first_word_cycle < 0) begin
      first_word_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    #(INPUT_DELAY);
    if (cycle >= TRAFFIC_START && cycle < TRAFFIC_START + traffic_cycles) begin
      for (int k = 0; k < 4; k++) begin
        fe_valid[k] = cycle[0] == 1'b0;
        fe_tile_start[k] = (cycle - TRAFFIC_START) % TILE_CYCLES == 0;
        fe_data[k] = noise ^ 16'(k * 16'h1357);
      end
      if (cycle[0] == 1'b0) begin
        samples_sent++;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        fe_valid[k] = 1'b0;
        fe_tile_start[k] = 1'b0;
      end
    end
    dl_ready = rst_n && (noise[3] ^ noise[7]);
    if (rst_n && bad_input == "dl_ready") begin
      dl_ready = 1'bx;
    end
    if (rst_n && bad_input == "fe0_valid") begin
      fe_valid[0] = 1'bx;
    end
  end

  // RING FRAME
  // A read of lane 2's ID, which must come back as C8 00 B1.
  localparam logic [23:0] FRAME = 24'h60_00_00;

  int         ring_cycle = 0;
  logic [7:0] answer [3];
  int         answer_bytes = 0;

  initial begin
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid === 1'b1 && answer_bytes < 3) begin
      answer[answer_bytes] <= ring_out_data;
      answer_bytes <= answer_bytes + 1;
    end
  end

  always @(posedge ring_clk) begin
    #(INPUT_DELAY);
    if (ring_cycle >= RING_FRAME_START && ring_cycle < RING_FRAME_START + 3) begin
      ring_in_valid = 1'b1;
      ring_in_data = FRAME[8 * (2 - (ring_cycle - RING_FRAME_START)) +: 8];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
    if (ring_rst_n && bad_input == "ring_in_valid") begin
      ring_in_valid = 1'bx;
    end
  end

  // X CHECK
  // Each output is sampled in the middle of its own clock's cycle, from the first falling clk edge on.
  // Data outputs are checked only while their valid is 1.
  int failures = 0;
  int checks = 0;

  function automatic void check(input string name, input logic [3:0] value, input int bits = 1);
    string text;
    checks++;
    if ($isunknown(value)) begin
      failures++;
      text = $sformatf("%b", value);
      if (failures <= MAX_REPORTS) begin
        $display("FAIL: %s is %s at %0.3f ns", name, text.substr(4 - bits, 3), $realtime);
      end
    end
  endfunction

  function automatic void check_data(input string name, input logic valid, input logic [31:0] value);
    if (valid === 1'b1) begin
      checks++;
      if ($isunknown(value)) begin
        failures++;
        if (failures <= MAX_REPORTS) begin
          $display("FAIL: %s is %h while valid at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if ($realtime >= CHECK_START) begin
      check("dl_valid", 4'(dl_valid));
      check("scan_out", scan_out, 4);
      check("u_lane0.cs_valid", 4'(dut.u_lane0.cs_valid));
      check("u_lane1.cs_valid", 4'(dut.u_lane1.cs_valid));
      check("u_lane2.cs_valid", 4'(dut.u_lane2.cs_valid));
      check("u_lane3.cs_valid", 4'(dut.u_lane3.cs_valid));
      check("u_lane0.cs_last", 4'(dut.u_lane0.cs_last));
      check("u_lane1.cs_last", 4'(dut.u_lane1.cs_last));
      check("u_lane2.cs_last", 4'(dut.u_lane2.cs_last));
      check("u_lane3.cs_last", 4'(dut.u_lane3.cs_last));
      check("u_lane0.vr_valid", 4'(dut.u_lane0.vr_valid));
      check("u_lane1.vr_valid", 4'(dut.u_lane1.vr_valid));
      check("u_lane2.vr_valid", 4'(dut.u_lane2.vr_valid));
      check("u_lane3.vr_valid", 4'(dut.u_lane3.vr_valid));
      check_data("dl_data", dl_valid, dl_data);
      check_data("u_lane0.cs_data", dut.u_lane0.cs_valid, dut.u_lane0.cs_data);
      check_data("u_lane1.cs_data", dut.u_lane1.cs_valid, dut.u_lane1.cs_data);
      check_data("u_lane2.cs_data", dut.u_lane2.cs_valid, dut.u_lane2.cs_data);
      check_data("u_lane3.cs_data", dut.u_lane3.cs_valid, dut.u_lane3.cs_data);
      check_data("u_lane0.vr_data", dut.u_lane0.vr_valid, 32'(dut.u_lane0.vr_data));
      check_data("u_lane1.vr_data", dut.u_lane1.vr_valid, 32'(dut.u_lane1.vr_data));
      check_data("u_lane2.vr_data", dut.u_lane2.vr_valid, 32'(dut.u_lane2.vr_data));
      check_data("u_lane3.vr_data", dut.u_lane3.vr_valid, 32'(dut.u_lane3.vr_data));
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime >= CHECK_START) begin
      check("ring_out_valid", 4'(ring_out_valid));
      check("scan_out", scan_out, 4);
      check("u_lane0.ring_out_valid", 4'(dut.u_lane0.ring_out_valid));
      check("u_lane1.ring_out_valid", 4'(dut.u_lane1.ring_out_valid));
      check("u_lane2.ring_out_valid", 4'(dut.u_lane2.ring_out_valid));
      check("u_lane3.ring_out_valid", 4'(dut.u_lane3.ring_out_valid));
      check_data("ring_out_data", ring_out_valid, 32'(ring_out_data));
      check_data("u_lane0.ring_out_data", dut.u_lane0.ring_out_valid, 32'(dut.u_lane0.ring_out_data));
      check_data("u_lane1.ring_out_data", dut.u_lane1.ring_out_valid, 32'(dut.u_lane1.ring_out_data));
      check_data("u_lane2.ring_out_data", dut.u_lane2.ring_out_valid, 32'(dut.u_lane2.ring_out_data));
      check_data("u_lane3.ring_out_data", dut.u_lane3.ring_out_valid, 32'(dut.u_lane3.ring_out_data));
    end
  end

  // END OF RUN
  initial begin
    wait (cycle == TRAFFIC_START + traffic_cycles + 100);
    @(negedge ring_clk);
    #1ns;
    $display("INFO: %0d clk cycles, %0d samples per lane, %0d downlink words taken, first dl_valid in cycle %0d",
             cycle, samples_sent, words_taken, first_word_cycle);
    $display("INFO: bad input '%s'", bad_input);
    if (answer_bytes == 3 && answer[0] == 8'hC8 && answer[1] == 8'h00 && answer[2] == 8'hB1) begin
      $display("INFO: ring answer %h %h %h as expected", answer[0], answer[1], answer[2]);
    end else if (answer_bytes == 3) begin
      $display("INFO: ring answer %h %h %h, expected c8 00 b1", answer[0], answer[1], answer[2]);
    end else begin
      $display("INFO: ring answer incomplete, %0d bytes", answer_bytes);
    end
    if (failures > 0) begin
      $display("FAIL: %0d of %0d output samples were X or Z", failures, checks);
    end else if (checks == 0) begin
      $display("FAIL: no output was checked");
    end else begin
      $display("PASS: %0d output samples, none X or Z", checks);
    end
    $finish;
  end

endmodule
