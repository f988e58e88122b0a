// Two-level azimuth lifting of a finished tile, read down each column pair and written back in place.
module baq_azimuth_lift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        done,

  output logic        az_rd_valid,
  output logic [3:0]  az_rd_line,
  output logic [4:0]  az_rd_cp,
  input  logic [47:0] az_rd_data,

  output logic        az_wr_valid,
  output logic [3:0]  az_wr_line,
  output logic [4:0]  az_wr_cp,
  output logic [47:0] az_wr_data
);

  localparam int ZETA_LOW = 4;
  localparam int ZETA_HIGH = 5;
  localparam int IDENTITY = 6;
  localparam logic [9:0] LAST_SLOT = 10'd543;

  // PASS SCHEDULE
  // Slot n reads line n[3:0] of column pair n[8:4] (n < 512). Column pair c is written back during the
  // reads of c + 2, one line per slot, always a line of the other parity than the one being read.
  logic       busy;
  logic [9:0] slot;
  logic [9:0] write_slot;    // slot of the write issued next cycle, minus 32
  logic [3:0] write_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & slot == LAST_SLOT;
      if (start) begin
        busy <= 1'b1;
        slot <= '0;
      end else if (busy) begin
        busy <= slot != LAST_SLOT;
        slot <= slot + 10'd1;
      end
    end
  end

  assign az_rd_valid = busy & !slot[9];
  assign az_rd_line = slot[3:0];
  assign az_rd_cp = slot[8:4];

  // Lines are written in the order they leave the lifting: 13 12 9 8 5 4 1 0 15 14 11 10 7 6 3 2.
  assign write_slot = slot - 10'd31;
  assign write_step = write_slot[3:0];

  // READ DATA TO THE LIFTING CHAINS
  // Chain k lifts the I and Q columns of column 2c + k. Q enters one cycle after I, so the two share
  // every step unit on alternate cycles.
  logic       read_valid [2];
  logic [3:0] read_line  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= az_rd_valid;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_line[0] <= az_rd_line;
    read_line[1] <= read_line[0];
  end

  logic        quadrature_valid;
  logic [3:0]  quadrature_line;
  logic [11:0] quadrature_code [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quadrature_valid <= 1'b0;
    else
      quadrature_valid <= read_valid[1];
  end

  always_ff @(posedge clk) begin
    quadrature_line <= read_line[1];
    quadrature_code[0] <= az_rd_data[23:12];
    quadrature_code[1] <= az_rd_data[47:36];
  end

  // HOLD REGISTERS
  // One 48-bit word per output line. Column pair c + 1 overwrites a line of c at least four cycles after
  // that line was taken for its write-back, so one set of words is enough.
  logic [11:0] hold [16][2][2];    // [line][chain][0 = I, 1 = Q]

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    logic [11:0]        inphase_code;
    logic               high1_valid;
    logic               high1_stream;
    logic [2:0]         high1_index;
    logic signed [15:0] high1_value;
    logic               low1_valid;
    logic               low1_stream;
    logic [2:0]         low1_index;
    logic signed [15:0] low1_value;

    assign inphase_code = az_rd_data[24*chain +: 12];

    // LEVEL 1 (streams 0 = I, 1 = Q)
    baq_lift_line #(
      .STREAMS      (2),
      .LENGTH       (16),
      .END_DELAY    (1),
      .FLUSH_DELAY  (4),
      .SECOND_INPUT (1'b1),
      .FIRST_STEP   (IDENTITY),
      .SECOND_STEP  (IDENTITY),
      .TAG_WIDTH    (1)
    ) u_level1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .first_valid   (read_valid[1]),
      .first_stream  (1'b0),
      .first_index   (read_line[1]),
      .first_value   ({{2{inphase_code[11]}}, inphase_code, 2'd0}),
      .first_tag     (1'b0),
      .second_valid  (quadrature_valid),
      .second_stream (1'b1),
      .second_index  (quadrature_line),
      .second_value  ({{2{quadrature_code[chain][11]}}, quadrature_code[chain], 2'd0}),
      .second_tag    (1'b0),
      .high_valid    (high1_valid),
      .high_stream   (high1_stream),
      .high_index    (high1_index),
      .high_value    (high1_value),
      .high_tag      (),
      .low_valid     (low1_valid),
      .low_stream    (low1_stream),
      .low_index     (low1_index),
      .low_value     (low1_value),
      .low_tag       ()
    );

    // LOW BAND ONE CYCLE LATER
    logic               low1_late_valid;
    logic               low1_late_stream;
    logic [2:0]         low1_late_index;
    logic signed [15:0] low1_late_value;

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
    end

    // LEVEL 2 (streams 0 = H of I, 1 = H of Q, 2 = L of I, 3 = L of Q)
    logic               high2_valid;
    logic [1:0]         high2_stream;
    logic [1:0]         high2_index;
    logic signed [15:0] high2_value;
    logic               low2_valid;
    logic [1:0]         low2_stream;
    logic [1:0]         low2_index;
    logic signed [15:0] low2_value;

    baq_lift_line #(
      .STREAMS      (4),
      .LENGTH       (8),
      .END_DELAY    (2),
      .FLUSH_DELAY  (6),
      .SECOND_INPUT (1'b1),
      .FIRST_STEP   (ZETA_HIGH),
      .SECOND_STEP  (ZETA_LOW),
      .TAG_WIDTH    (1)
    ) u_level2 (
      .clk           (clk),
      .rst_n         (rst_n),
      .first_valid   (high1_valid),
      .first_stream  ({1'b0, high1_stream}),
      .first_index   (high1_index),
      .first_value   (high1_value),
      .first_tag     (1'b0),
      .second_valid  (low1_late_valid),
      .second_stream ({1'b1, low1_late_stream}),
      .second_index  (low1_late_index),
      .second_value  (low1_late_value),
      .second_tag    (1'b0),
      .high_valid    (high2_valid),
      .high_stream   (high2_stream),
      .high_index    (high2_index),
      .high_value    (high2_value),
      .high_tag      (),
      .low_valid     (low2_valid),
      .low_stream    (low2_stream),
      .low_index     (low2_index),
      .low_value     (low2_value),
      .low_tag       ()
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

    // High outputs go to lines 4a + m of bands LH (a = 1) and HH (a = 3), low outputs to LL (0) and HL (2).
    logic        high_code_valid;
    logic [3:0]  high_code_line;
    logic        high_code_quadrature;
    logic [11:0] high_code;
    logic        low_code_valid;
    logic [3:0]  low_code_line;
    logic        low_code_quadrature;
    logic [11:0] low_code;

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
      high_code_line <= {!high2_stream[1], 1'b1, high2_index};
      high_code_quadrature <= high2_stream[0];
      high_code <= high_scaled[11:0];
      low_code_line <= {!low2_stream[1], 1'b0, low2_index};
      low_code_quadrature <= low2_stream[0];
      low_code <= low_scaled[11:0];
    end

    // Each 12-bit field of the hold words has its own clock gate.
    for (genvar line = 0; line < 16; line++) begin : g_line
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic        load;
        logic        gated_clock;
        logic [11:0] hold_code;

        if ((line & 4) != 0) begin : g_high
          assign load = high_code_valid & high_code_line == 4'(line) & high_code_quadrature == part[0];
          always_ff @(posedge gated_clock)
            hold_code <= high_code;
        end else begin : g_low
          assign load = low_code_valid & low_code_line == 4'(line) & low_code_quadrature == part[0];
          always_ff @(posedge gated_clock)
            hold_code <= low_code;
        end

        assign hold[line][chain][part] = hold_code;

        baq_clock_gate u_hold_gate (
          .CLK  (clk),
          .GATE (load),
          .SCE  (scan_en),
          .GCLK (gated_clock)
        );
      end
    end
  end

  // WRITE-BACK
  logic [3:0] write_line;

  assign write_line = {~write_step[2:1], write_step[3], ~write_step[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      az_wr_valid <= 1'b0;
    else
      az_wr_valid <= busy & slot >= 10'd31 & slot != LAST_SLOT;
  end

  always_ff @(posedge clk) begin
    az_wr_line <= write_line;
    az_wr_cp <= write_slot[8:4];
    az_wr_data <= {hold[write_line][1][1], hold[write_line][1][0], hold[write_line][0][1], hold[write_line][0][0]};
  end

endmodule
