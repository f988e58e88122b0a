// One 9/7 lifting level along a line, shared by interleaved streams, one step per cycle.
module baq_lift_line #(
  parameter int STREAMS = 2,
  parameter int LENGTH = 64,
  parameter int END_DELAY = 0,            // extra cycles before the end trigger's alpha step
  parameter int FLUSH_DELAY = 6,          // end trigger to the last gamma step
  parameter bit SECOND_INPUT = 1'b0,
  parameter int FIRST_STEP = 6,           // input scaling of each port
  parameter int SECOND_STEP = 6,
  parameter int TAG_WIDTH = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           first_valid,
  input  logic [$clog2(STREAMS)-1:0]     first_stream,
  input  logic [$clog2(LENGTH)-1:0]      first_index,
  input  logic signed [15:0]             first_value,
  input  logic [TAG_WIDTH-1:0]           first_tag,

  input  logic                           second_valid,
  input  logic [$clog2(STREAMS)-1:0]     second_stream,
  input  logic [$clog2(LENGTH)-1:0]      second_index,
  input  logic signed [15:0]             second_value,
  input  logic [TAG_WIDTH-1:0]           second_tag,

  output logic                           high_valid,
  output logic [$clog2(STREAMS)-1:0]     high_stream,
  output logic [$clog2(LENGTH)-2:0]      high_index,
  output logic signed [15:0]             high_value,
  output logic [TAG_WIDTH-1:0]           high_tag,

  output logic                           low_valid,
  output logic [$clog2(STREAMS)-1:0]     low_stream,
  output logic [$clog2(LENGTH)-2:0]      low_index,
  output logic signed [15:0]             low_value,
  output logic [TAG_WIDTH-1:0]           low_tag
);

  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int INDEX_BITS = $clog2(LENGTH);
  localparam int PORTS = SECOND_INPUT ? 2 : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(LENGTH - 1);
  localparam logic [INDEX_BITS-2:0] LAST_PAIR = (INDEX_BITS-1)'(LENGTH / 2 - 1);

  // PER-STREAM STATE
  logic signed [15:0] even_sample [STREAMS];   // newest s
  logic signed [15:0] odd_sample  [STREAMS];   // newest d
  logic signed [15:0] alpha_last  [STREAMS];   // newest d after alpha
  logic signed [15:0] beta_last   [STREAMS];   // newest s after beta
  logic signed [15:0] gamma_last  [STREAMS];   // newest d after gamma

  // INPUT PORTS
  logic                   input_valid  [PORTS];
  logic [STREAM_BITS-1:0] input_stream [PORTS];
  logic [INDEX_BITS-1:0]  input_index  [PORTS];
  logic signed [15:0]     input_value  [PORTS];
  logic [TAG_WIDTH-1:0]   input_tag    [PORTS];

  assign input_valid[0] = first_valid;
  assign input_stream[0] = first_stream;
  assign input_index[0] = first_index;
  assign input_value[0] = first_value;
  assign input_tag[0] = first_tag;

  if (SECOND_INPUT) begin : g_second
    assign input_valid[PORTS-1] = second_valid;
    assign input_stream[PORTS-1] = second_stream;
    assign input_index[PORTS-1] = second_index;
    assign input_value[PORTS-1] = second_value;
    assign input_tag[PORTS-1] = second_tag;
  end

  // PREPARE: INPUT SCALING AND EVEN NEIGHBOUR SUM
  logic                   prepare_valid    [PORTS];
  logic [STREAM_BITS-1:0] prepare_stream   [PORTS];
  logic [INDEX_BITS-1:0]  prepare_index    [PORTS];
  logic signed [15:0]     prepare_value    [PORTS];
  logic signed [16:0]     prepare_operand  [PORTS];   // alpha neighbour sum
  logic signed [15:0]     prepare_center   [PORTS];   // alpha center
  logic [TAG_WIDTH-1:0]   prepare_tag      [PORTS];
  logic                   prepare_trigger  [PORTS];   // starts the steps of a pair now
  logic signed [15:0]     prepare_even     [PORTS];   // s[j-1], read one cycle ahead
  logic signed [15:0]     prepare_alpha    [PORTS];   // d[j-2] after alpha, read one cycle ahead
  logic                   prepare_end      [PORTS];   // last sample of the line

  for (genvar port = 0; port < PORTS; port++) begin : g_prepare
    logic signed [15:0] scaled;
    logic signed [16:0] scaled_sum;

    baq_lift_step #(
      .STEP (port == 0 ? FIRST_STEP : SECOND_STEP)
    ) u_step (
      .operand      (17'(input_value[port])),
      .center       (16'sd0),
      .other        (even_sample[input_stream[port]]),
      .result       (scaled),
      .result_other (scaled_sum)
    );

    logic               input_end;
    logic signed [15:0] input_even;
    logic signed [15:0] input_odd;

    assign input_end = input_index[port] == LAST_INDEX;
    assign input_even = even_sample[input_stream[port]];

    // The odd sample just before may still sit in this port's register.
    assign input_odd = prepare_valid[port] && prepare_index[port][0] && prepare_stream[port] == input_stream[port]
                     ? prepare_value[port] : odd_sample[input_stream[port]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prepare_valid[port] <= 1'b0;
        prepare_trigger[port] <= 1'b0;
        prepare_end[port] <= 1'b0;
      end else begin
        prepare_valid[port] <= input_valid[port];
        prepare_trigger[port] <= input_valid[port]
                               & ((!input_index[port][0] & input_index[port] != '0) | (END_DELAY == 0 && input_end));
        prepare_end[port] <= input_valid[port] & input_end;
      end
    end

    always_ff @(posedge clk) begin
      prepare_stream[port] <= input_stream[port];
      prepare_index[port] <= input_index[port];
      prepare_value[port] <= scaled;
      prepare_tag[port] <= input_tag[port];
      prepare_even[port] <= input_even;
      prepare_alpha[port] <= alpha_last[input_stream[port]];
      if (END_DELAY == 0 && input_end) begin
        prepare_operand[port] <= {input_even, 1'b0};
        prepare_center[port] <= scaled;
      end else begin
        prepare_operand[port] <= scaled_sum;
        prepare_center[port] <= input_odd;
      end
    end
  end

  // ALPHA
  // An even sample s[j] (j >= 1) starts the steps of pair j-1, and the last sample starts the end of the line.
  // The end trigger can wait END_DELAY cycles for a free alpha slot. It carries s[n-1] with it, because the
  // next line may already have replaced it.
  logic                   end_valid;
  logic [STREAM_BITS-1:0] end_stream;
  logic signed [15:0]     end_value;
  logic signed [15:0]     end_even;
  logic signed [15:0]     end_alpha_last;
  logic [TAG_WIDTH-1:0]   end_tag;

  if (END_DELAY > 0) begin : g_end_delay
    logic                   delay_valid  [END_DELAY];
    logic [STREAM_BITS-1:0] delay_stream [END_DELAY];
    logic signed [15:0]     delay_value  [END_DELAY];
    logic signed [15:0]     delay_even   [END_DELAY];
    logic signed [15:0]     delay_alpha  [END_DELAY];
    logic [TAG_WIDTH-1:0]   delay_tag    [END_DELAY];
    logic                   end_port;

    assign end_port = PORTS > 1 && prepare_end[PORTS-1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < END_DELAY; stage++)
          delay_valid[stage] <= 1'b0;
      end else begin
        delay_valid[0] <= prepare_end[0] | prepare_end[PORTS-1];
        for (int stage = 1; stage < END_DELAY; stage++)
          delay_valid[stage] <= delay_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      delay_stream[0] <= prepare_stream[end_port];
      delay_value[0] <= prepare_value[end_port];
      delay_even[0] <= even_sample[prepare_stream[end_port]];
      delay_alpha[0] <= alpha_last[prepare_stream[end_port]];
      delay_tag[0] <= prepare_tag[end_port];
      for (int stage = 1; stage < END_DELAY; stage++) begin
        delay_stream[stage] <= delay_stream[stage-1];
        delay_value[stage] <= delay_value[stage-1];
        delay_even[stage] <= delay_even[stage-1];
        delay_alpha[stage] <= delay_alpha[stage-1];
        delay_tag[stage] <= delay_tag[stage-1];
      end
    end

    assign end_valid = delay_valid[END_DELAY-1];
    assign end_stream = delay_stream[END_DELAY-1];
    assign end_value = delay_value[END_DELAY-1];
    assign end_even = delay_even[END_DELAY-1];
    assign end_alpha_last = delay_alpha[END_DELAY-1];
    assign end_tag = delay_tag[END_DELAY-1];

    always @(posedge clk) begin
      if (rst_n)
        assert (!(PORTS > 1 && prepare_end[0] && prepare_end[PORTS-1]))
          else $error("baq_lift_line: two line ends in one cycle");
    end
  end else begin : g_end_now
    assign end_valid = 1'b0;
    assign end_stream = '0;
    assign end_value = '0;
    assign end_even = '0;
    assign end_alpha_last = '0;
    assign end_tag = '0;
  end

  logic                   alpha_valid;
  logic [STREAM_BITS-1:0] alpha_stream;
  logic [INDEX_BITS-1:0]  alpha_index;
  logic signed [15:0]     alpha_even;       // s[j-1], or s[n-1] at the end
  logic [TAG_WIDTH-1:0]   alpha_tag;
  logic                   alpha_end;
  logic signed [16:0]     alpha_operand;
  logic signed [15:0]     alpha_center;
  logic signed [15:0]     alpha_other;
  logic signed [15:0]     alpha_result;
  logic signed [16:0]     alpha_result_other;

  // Sources are one-hot (asserted below), so they are combined with AND-OR.
  always_comb begin
    alpha_valid = 1'b0;
    alpha_end = 1'b0;
    alpha_stream = '0;
    alpha_index = '0;
    alpha_even = '0;
    alpha_tag = '0;
    alpha_operand = '0;
    alpha_center = '0;
    alpha_other = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (prepare_trigger[port]) begin
        alpha_valid = 1'b1;
        alpha_end = alpha_end | (END_DELAY == 0 && prepare_end[port]);
        alpha_stream = alpha_stream | prepare_stream[port];
        alpha_index = alpha_index | prepare_index[port];
        alpha_even = alpha_even | prepare_even[port];
        alpha_tag = alpha_tag | prepare_tag[port];
        alpha_operand = alpha_operand | prepare_operand[port];
        alpha_center = alpha_center | prepare_center[port];
        alpha_other = alpha_other | prepare_alpha[port];
      end
    end
    if (END_DELAY > 0 && end_valid) begin
      alpha_valid = 1'b1;
      alpha_end = 1'b1;
      alpha_stream = alpha_stream | end_stream;
      alpha_index = alpha_index | LAST_INDEX;
      alpha_even = alpha_even | end_even;
      alpha_tag = alpha_tag | end_tag;
      alpha_operand = alpha_operand | {end_even, 1'b0};
      alpha_center = alpha_center | end_value;
      alpha_other = alpha_other | end_alpha_last;
    end
  end

  baq_lift_step #(
    .STEP (0)
  ) u_alpha (
    .operand      (alpha_operand),
    .center       (alpha_center),
    .other        (alpha_other),
    .result       (alpha_result),
    .result_other (alpha_result_other)
  );

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (prepare_valid[port] && prepare_stream[port] == STREAM_BITS'(stream)) begin
          if (prepare_index[port][0])
            odd_sample[stream] <= prepare_value[port];
          else
            even_sample[stream] <= prepare_value[port];
        end
      end
      if (alpha_valid && alpha_stream == STREAM_BITS'(stream))
        alpha_last[stream] <= alpha_result;
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (!((PORTS > 1 && prepare_trigger[0] && prepare_trigger[PORTS-1])
                || (end_valid && (prepare_trigger[0] || prepare_trigger[PORTS-1]))))
        else $error("baq_lift_line: two alpha steps in one cycle");
  end

  // BETA
  logic                   beta_valid;
  logic [STREAM_BITS-1:0] beta_stream;
  logic                   beta_gamma;         // a gamma step follows
  logic                   beta_delta_first;   // that gamma step is for pair 0
  logic                   beta_end;
  logic [INDEX_BITS-2:0]  beta_pair;
  logic [TAG_WIDTH-1:0]   beta_tag;
  logic signed [15:0]     beta_center;
  logic signed [15:0]     beta_gamma_center;
  logic signed [15:0]     beta_other;         // s[j-2] after beta, read one cycle ahead
  logic signed [16:0]     beta_operand;       // d[j-2] + d[j-1] after alpha, 2 d[0] for pair 0
  logic signed [15:0]     beta_result;
  logic signed [16:0]     beta_result_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beta_valid <= 1'b0;
    else
      beta_valid <= alpha_valid;
  end

  always_ff @(posedge clk) begin
    beta_stream <= alpha_stream;
    beta_gamma <= alpha_end | alpha_index >= INDEX_BITS'(4);
    beta_delta_first <= alpha_index == INDEX_BITS'(4);
    beta_end <= alpha_end;
    beta_pair <= alpha_end ? LAST_PAIR - 1'b1 : alpha_index[INDEX_BITS-1:1] - (INDEX_BITS-1)'(2);
    beta_tag <= alpha_tag;
    beta_operand <= alpha_index == INDEX_BITS'(2) ? {alpha_result, 1'b0} : alpha_result_other;
    beta_center <= alpha_even;
    beta_gamma_center <= alpha_other;
    beta_other <= beta_last[alpha_stream];
  end

  baq_lift_step #(
    .STEP (1)
  ) u_beta (
    .operand      (beta_operand),
    .center       (beta_center),
    .other        (beta_other),
    .result       (beta_result),
    .result_other (beta_result_other)
  );

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++)
      if (beta_valid && beta_stream == STREAM_BITS'(stream))
        beta_last[stream] <= beta_result;
  end

  // END-OF-LINE FLUSH
  // The last pair's gamma and delta steps run FLUSH_DELAY cycles after the end trigger, in a slot the
  // schedule leaves free, so that every index leaves the level in its own group of cycles.
  logic                   flush_valid  [FLUSH_DELAY-1];
  logic [STREAM_BITS-1:0] flush_stream [FLUSH_DELAY-1];
  logic [TAG_WIDTH-1:0]   flush_tag    [FLUSH_DELAY-1];
  logic                   flush_load;
  logic [STREAM_BITS-1:0] flush_load_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FLUSH_DELAY - 1; stage++)
        flush_valid[stage] <= 1'b0;
    end else begin
      flush_valid[0] <= alpha_valid & alpha_end;
      for (int stage = 1; stage < FLUSH_DELAY - 1; stage++)
        flush_valid[stage] <= flush_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    flush_stream[0] <= alpha_stream;
    flush_tag[0] <= alpha_tag;
    for (int stage = 1; stage < FLUSH_DELAY - 1; stage++) begin
      flush_stream[stage] <= flush_stream[stage-1];
      flush_tag[stage] <= flush_tag[stage-1];
    end
  end

  assign flush_load = flush_valid[FLUSH_DELAY-2];
  assign flush_load_stream = flush_stream[FLUSH_DELAY-2];

  // With lines back to back (END_DELAY > 0) the next line's first steps overwrite alpha_last and beta_last
  // before the flush, so the flush takes copies made at the end trigger.
  logic signed [15:0] flush_alpha;   // d[n-1] after alpha
  logic signed [15:0] flush_beta;    // s[n-1] after beta

  if (END_DELAY > 0) begin : g_end_copy
    logic signed [15:0] end_alpha [STREAMS];
    logic signed [15:0] end_beta  [STREAMS];

    always_ff @(posedge clk) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (alpha_valid && alpha_end && alpha_stream == STREAM_BITS'(stream))
          end_alpha[stream] <= alpha_result;
        if (beta_valid && beta_end && beta_stream == STREAM_BITS'(stream))
          end_beta[stream] <= beta_result;
      end
    end

    assign flush_alpha = end_alpha[flush_load_stream];
    assign flush_beta = end_beta[flush_load_stream];
  end else begin : g_end_state
    assign flush_alpha = alpha_last[flush_load_stream];
    assign flush_beta = beta_last[flush_load_stream];
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (!(flush_load && beta_valid && beta_gamma))
        else $error("baq_lift_line: flush meets a gamma step");
  end

  // GAMMA
  logic                   gamma_valid;
  logic [STREAM_BITS-1:0] gamma_stream;
  logic [INDEX_BITS-2:0]  gamma_pair;
  logic [TAG_WIDTH-1:0]   gamma_tag;
  logic signed [16:0]     gamma_operand;
  logic signed [15:0]     gamma_center;
  logic signed [15:0]     gamma_delta_center;
  logic                   gamma_delta_first;
  logic signed [15:0]     gamma_other;        // d[i-1] after gamma, read one cycle ahead
  logic signed [15:0]     gamma_result;
  logic signed [16:0]     gamma_result_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gamma_valid <= 1'b0;
    else
      gamma_valid <= (beta_valid & beta_gamma) | flush_load;
  end

  always_ff @(posedge clk) begin
    if (flush_load) begin
      gamma_stream <= flush_load_stream;
      gamma_pair <= LAST_PAIR;
      gamma_tag <= flush_tag[FLUSH_DELAY-2];
      gamma_operand <= {flush_beta, 1'b0};
      gamma_center <= flush_alpha;
      gamma_delta_center <= flush_beta;
      gamma_delta_first <= 1'b0;
      gamma_other <= gamma_last[flush_load_stream];
    end else begin
      gamma_stream <= beta_stream;
      gamma_pair <= beta_pair;
      gamma_tag <= beta_tag;
      gamma_operand <= beta_result_other;
      gamma_center <= beta_gamma_center;
      gamma_delta_center <= beta_other;
      gamma_delta_first <= beta_delta_first;
      gamma_other <= gamma_last[beta_stream];
    end
  end

  baq_lift_step #(
    .STEP (2)
  ) u_gamma (
    .operand      (gamma_operand),
    .center       (gamma_center),
    .other        (gamma_other),
    .result       (gamma_result),
    .result_other (gamma_result_other)
  );

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++)
      if (gamma_valid && gamma_stream == STREAM_BITS'(stream))
        gamma_last[stream] <= gamma_result;
  end

  // DELTA
  logic                   delta_valid;
  logic [STREAM_BITS-1:0] delta_stream;
  logic [INDEX_BITS-2:0]  delta_pair;
  logic [TAG_WIDTH-1:0]   delta_tag;
  logic signed [15:0]     delta_gamma;
  logic signed [16:0]     delta_operand;      // d[i-1] + d[i] after gamma, 2 d[0] for pair 0
  logic signed [15:0]     delta_center;
  logic signed [15:0]     delta_result;
  logic signed [16:0]     delta_result_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= gamma_valid;
  end

  always_ff @(posedge clk) begin
    delta_stream <= gamma_stream;
    delta_pair <= gamma_pair;
    delta_tag <= gamma_tag;
    delta_gamma <= gamma_result;
    delta_operand <= gamma_delta_first ? {gamma_result, 1'b0} : gamma_result_other;
    delta_center <= gamma_delta_center;
  end

  baq_lift_step #(
    .STEP (3)
  ) u_delta (
    .operand      (delta_operand),
    .center       (delta_center),
    .other        (16'sd0),
    .result       (delta_result),
    .result_other (delta_result_other)
  );

  // OUTPUTS
  assign high_valid = delta_valid;
  assign high_stream = delta_stream;
  assign high_index = delta_pair;
  assign high_value = delta_gamma;
  assign high_tag = delta_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else
      low_valid <= delta_valid;
  end

  always_ff @(posedge clk) begin
    low_stream <= delta_stream;
    low_index <= delta_pair;
    low_value <= delta_result;
    low_tag <= delta_tag;
  end

endmodule
