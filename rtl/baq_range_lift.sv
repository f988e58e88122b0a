// Two-level range lifting of each 64-sample line, written to the tile buffer in band order.
module baq_range_lift (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_pair,
  input  logic [15:0] in_data,

  output logic        wr_valid,
  output logic        wr_pair,
  output logic [3:0]  wr_line,
  output logic [5:0]  wr_col,
  output logic [23:0] wr_data,

  output logic        tile_done,
  output logic        done_pair
);

  localparam int ZETA_LOW = 4;
  localparam int ZETA_HIGH = 5;
  localparam int IDENTITY = 6;

  // SAMPLE POSITION
  // Every value carries its tag {pair, line}, so the writes need no counters of their own.
  logic [9:0] sample_count;
  logic [9:0] sample_index;
  logic [4:0] sample_tag;

  assign sample_index = in_first ? 10'd0 : sample_count;
  assign sample_tag = {in_pair, sample_index[9:6]};

  always_ff @(posedge clk) begin
    if (in_valid)
      sample_count <= sample_index + 10'd1;
  end

  // I NOW, Q ONE CYCLE LATER
  logic               quadrature_valid;
  logic [5:0]         quadrature_index;
  logic signed [15:0] quadrature_value;
  logic [4:0]         quadrature_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quadrature_valid <= 1'b0;
    else
      quadrature_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    quadrature_index <= sample_index[5:0];
    quadrature_value <= {{4{in_data[7]}}, in_data[7:0], 4'd0};
    quadrature_tag <= sample_tag;
  end

  // LEVEL 1 (streams 0 = I, 1 = Q)
  logic               level1_valid;
  logic               level1_stream;
  logic [5:0]         level1_index;
  logic signed [15:0] level1_value;
  logic [4:0]         level1_tag;

  assign level1_valid = in_valid | quadrature_valid;
  assign level1_stream = quadrature_valid;
  assign level1_index = quadrature_valid ? quadrature_index : sample_index[5:0];
  assign level1_value = quadrature_valid ? quadrature_value : {{4{in_data[15]}}, in_data[15:8], 4'd0};
  assign level1_tag = quadrature_valid ? quadrature_tag : sample_tag;

  logic               high1_valid;
  logic               high1_stream;
  logic [4:0]         high1_index;
  logic signed [15:0] high1_value;
  logic [4:0]         high1_tag;
  logic               low1_valid;
  logic               low1_stream;
  logic [4:0]         low1_index;
  logic signed [15:0] low1_value;
  logic [4:0]         low1_tag;

  baq_lift_line #(
    .STREAMS      (2),
    .LENGTH       (64),
    .FLUSH_DELAY  (6),
    .SECOND_INPUT (1'b0),
    .FIRST_STEP   (IDENTITY),
    .SECOND_STEP  (IDENTITY),
    .TAG_WIDTH    (5)
  ) u_level1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .first_valid   (level1_valid),
    .first_stream  (level1_stream),
    .first_index   (level1_index),
    .first_value   (level1_value),
    .first_tag     (level1_tag),
    .second_valid  (1'b0),
    .second_stream (1'b0),
    .second_index  (6'd0),
    .second_value  (16'sd0),
    .second_tag    (5'd0),
    .high_valid    (high1_valid),
    .high_stream   (high1_stream),
    .high_index    (high1_index),
    .high_value    (high1_value),
    .high_tag      (high1_tag),
    .low_valid     (low1_valid),
    .low_stream    (low1_stream),
    .low_index     (low1_index),
    .low_value     (low1_value),
    .low_tag       (low1_tag)
  );

  // LOW BAND ONE CYCLE LATER
  // Level 2 takes the four streams of an index in consecutive cycles: H of I and Q, then L of I and Q.
  logic               low1_late_valid;
  logic               low1_late_stream;
  logic [4:0]         low1_late_index;
  logic signed [15:0] low1_late_value;
  logic [4:0]         low1_late_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      low1_late_valid <= 1'b0;
    else
      low1_late_valid <= low1_valid;
  end

  always_ff @(posedge clk) begin
    low1_late_stream <= low1_stream;
    low1_late_index <= low1_index;
    low1_late_value <= low1_value;
    low1_late_tag <= low1_tag;
  end

  // LEVEL 2 (streams 0 = H of I, 1 = H of Q, 2 = L of I, 3 = L of Q)
  logic               high2_valid;
  logic [1:0]         high2_stream;
  logic [3:0]         high2_index;
  logic signed [15:0] high2_value;
  logic [4:0]         high2_tag;
  logic               low2_valid;
  logic [1:0]         low2_stream;
  logic [3:0]         low2_index;
  logic signed [15:0] low2_value;
  logic [4:0]         low2_tag;

  baq_lift_line #(
    .STREAMS      (4),
    .LENGTH       (32),
    .FLUSH_DELAY  (6),
    .SECOND_INPUT (1'b1),
    .FIRST_STEP   (ZETA_HIGH),
    .SECOND_STEP  (ZETA_LOW),
    .TAG_WIDTH    (5)
  ) u_level2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .first_valid   (high1_valid),
    .first_stream  ({1'b0, high1_stream}),
    .first_index   (high1_index),
    .first_value   (high1_value),
    .first_tag     (high1_tag),
    .second_valid  (low1_late_valid),
    .second_stream ({1'b1, low1_late_stream}),
    .second_index  (low1_late_index),
    .second_value  (low1_late_value),
    .second_tag    (low1_late_tag),
    .high_valid    (high2_valid),
    .high_stream   (high2_stream),
    .high_index    (high2_index),
    .high_value    (high2_value),
    .high_tag      (high2_tag),
    .low_valid     (low2_valid),
    .low_stream    (low2_stream),
    .low_index     (low2_index),
    .low_value     (low2_value),
    .low_tag       (low2_tag)
  );

  // OUTPUT SCALING TO Q.2
  logic signed [15:0] high_scaled;
  logic signed [15:0] low_scaled;

  baq_lift_step #(
    .STEP  (ZETA_HIGH),
    .SHIFT (12)
  ) u_high_scale (
    .operand      (17'(high2_value)),
    .center       (16'sd0),
    .other        (16'sd0),
    .result       (high_scaled),
    .result_other ()
  );

  baq_lift_step #(
    .STEP  (ZETA_LOW),
    .SHIFT (12)
  ) u_low_scale (
    .operand      (17'(low2_value)),
    .center       (16'sd0),
    .other        (16'sd0),
    .result       (low_scaled),
    .result_other ()
  );

  logic        high_code_valid;
  logic        high_code_quadrature;
  logic        high_code_lowpass;     // LH from the L line, HH from the H line
  logic [3:0]  high_code_index;
  logic [4:0]  high_code_tag;
  logic [11:0] high_code;
  logic [11:0] high_code_inphase;
  logic        low_code_valid;
  logic        low_code_quadrature;
  logic        low_code_lowpass;      // LL from the L line, HL from the H line
  logic [3:0]  low_code_index;
  logic [4:0]  low_code_tag;
  logic [11:0] low_code;
  logic [11:0] low_code_inphase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_code_valid <= 1'b0;
      low_code_valid <= 1'b0;
    end else begin
      high_code_valid <= high2_valid;
      low_code_valid <= low2_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_code_quadrature <= high2_stream[0];
    high_code_lowpass <= high2_stream[1];
    high_code_index <= high2_index;
    high_code_tag <= high2_tag;
    high_code <= high_scaled[11:0];
    low_code_quadrature <= low2_stream[0];
    low_code_lowpass <= low2_stream[1];
    low_code_index <= low2_index;
    low_code_tag <= low2_tag;
    low_code <= low_scaled[11:0];
    if (high_code_valid && !high_code_quadrature)
      high_code_inphase <= high_code;
    if (low_code_valid && !low_code_quadrature)
      low_code_inphase <= low_code;
  end

  // WRITES
  // A coefficient is written when its Q code is ready. The schedule completes at most one per cycle,
  // in the order HH, HL, LH, LL of each index.
  logic high_complete;
  logic low_complete;

  assign high_complete = high_code_valid & high_code_quadrature;
  assign low_complete = low_code_valid & low_code_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      wr_valid <= high_complete | low_complete;
      tile_done <= wr_valid & wr_line == 4'd15 & wr_col == 6'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (high_complete) begin
      wr_pair <= high_code_tag[4];
      wr_line <= high_code_tag[3:0];
      wr_col <= {!high_code_lowpass, 1'b1, high_code_index};
      wr_data <= {high_code, high_code_inphase};
    end else begin
      wr_pair <= low_code_tag[4];
      wr_line <= low_code_tag[3:0];
      wr_col <= {!low_code_lowpass, 1'b0, low_code_index};
      wr_data <= {low_code, low_code_inphase};
    end
    done_pair <= wr_pair;
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (!(high_complete && low_complete))
        else $error("baq_range_lift: two coefficients complete in one cycle");
  end

endmodule
