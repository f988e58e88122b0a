`timescale 1ns/1ps

module baq_tb_downlink_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] dl_data,
  input  logic        dl_valid,
  output logic        dl_ready,
  output logic        word_valid,
  output logic [31:0] word_data
);

  // READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_SLOW = 4;

  int          ready_mode;
  logic [15:0] lfsr;
  int          errors;
  int          words;
  int          burst;
  int          longest_burst;
  int          reset_cycles;
  logic        held_valid;             // a word was offered and not taken
  logic [31:0] held_data;

  initial begin
    dl_ready = 1'b0;
    word_valid = 1'b0;
    word_data = 32'd0;
    ready_mode = READY_HIGH;
    lfsr = 16'hACE1;
    errors = 0;
    words = 0;
    burst = 0;
    longest_burst = 0;
    reset_cycles = 0;
    held_valid = 1'b0;
    held_data = 32'd0;
  end

  function automatic void set_ready(input int mode);
    ready_mode = mode;
  endfunction

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_HIGH: dl_ready <= 1'b1;
      READY_LOW: dl_ready <= 1'b0;
      READY_TOGGLE: dl_ready <= !dl_ready;
      READY_RANDOM: dl_ready <= lfsr[0] | lfsr[3];
      READY_SLOW: dl_ready <= lfsr[0] & lfsr[3];
      default: dl_ready <= 1'b1;
    endcase
  end

  // CAPTURE
  always @(posedge clk) begin
    word_valid <= 1'b0;
    if (!rst_n) begin
      if (reset_cycles > 0 && dl_valid) begin
        errors++;
        $display("ERROR: %0t dl_valid high during core reset", $time);
      end
      reset_cycles <= reset_cycles + 1;
      held_valid <= 1'b0;
      burst <= 0;
    end else begin
      reset_cycles <= 0;

      // An offered word stays offered, unchanged, until it is taken
      if (held_valid && (!dl_valid || dl_data !== held_data)) begin
        errors++;
        $display("ERROR: %0t downlink word 0x%08h withdrawn or changed before dl_ready (now valid %b data 0x%08h)",
                 $time, held_data, dl_valid, dl_data);
      end
      held_valid <= dl_valid && !dl_ready;
      held_data <= dl_data;

      if (dl_valid && dl_ready) begin
        word_valid <= 1'b1;
        word_data <= dl_data;
        words <= words + 1;
        burst <= burst + 1;
        if (burst + 1 > longest_burst) begin
          longest_burst <= burst + 1;
        end
      end else begin
        burst <= 0;
      end
    end
  end

endmodule
