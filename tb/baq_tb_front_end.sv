`timescale 1ns/1ps

module baq_tb_front_end #(
  parameter int MAX_TILES = 32
) (
  input  logic        clk,
  output logic [15:0] fe_data,
  output logic        fe_valid,
  output logic        fe_tile_start
);

  localparam int TILE_SAMPLES = 1024;

  logic [16:0] samples [0:MAX_TILES*TILE_SAMPLES-1];  // bit 16 marks a word the file did not fill
  int          loaded_tiles;
  int          tile_starts;                            // tile starts sent since the last clear
  int          start_cycle [0:4*MAX_TILES-1];          // cycle of each tile start
  int          cycle;
  logic        noise;                                  // drive junk on the idle cycles
  int          overrun_sample;                         // sample followed by a second valid, -1 for none

  initial begin
    fe_data = 16'd0;
    fe_valid = 1'b0;
    fe_tile_start = 1'b0;
    loaded_tiles = 0;
    tile_starts = 0;
    cycle = 0;
    noise = 1'b0;
    overrun_sample = -1;
    for (int i = 0; i < 4 * MAX_TILES; i++) begin
      start_cycle[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load a case's samples and return the number of whole tiles found
  function automatic int load(input string file_name);
    int count;
    for (int i = 0; i < MAX_TILES * TILE_SAMPLES; i++) begin
      samples[i] = 17'h1_0000;
    end
    $readmemh(file_name, samples);
    count = 0;
    while (count < MAX_TILES * TILE_SAMPLES && !samples[count][16]) begin
      count++;
    end
    loaded_tiles = count / TILE_SAMPLES;
    return loaded_tiles;
  endfunction

  function automatic void clear_starts();
    tile_starts = 0;
  endfunction

  // One sample every two cycles, the first of each tile with a tile start.
  // A short tile stops after its given number of samples. With noise on, the
  // idle cycles carry inverted data and now and then a tile start without
  // valid, and the overrun sample is followed by a second valid at once.
  task automatic play_tile(input int tile, input int count);
    logic [15:0] sample;
    for (int k = 0; k < count; k++) begin
      sample = samples[(tile % (loaded_tiles > 0 ? loaded_tiles : 1)) * TILE_SAMPLES + k][15:0];
      fe_valid <= 1'b1;
      fe_tile_start <= (k == 0);
      fe_data <= sample;
      if (k == 0) begin
        if (tile_starts < 4 * MAX_TILES) begin
          start_cycle[tile_starts] = cycle;
        end
        tile_starts++;
      end
      @(posedge clk);
      fe_valid <= (k == overrun_sample);
      fe_tile_start <= noise && k % 97 == 5 && k != overrun_sample;
      fe_data <= noise || k == overrun_sample ? ~sample : 16'd0;
      @(posedge clk);
    end
    fe_valid <= 1'b0;
    fe_tile_start <= 1'b0;
    fe_data <= 16'd0;
  endtask

  // A lone tile start for one cycle, driven from a rising edge. It is not
  // counted in tile_starts.
  task automatic pulse_start();
    fe_valid <= 1'b1;
    fe_tile_start <= 1'b1;
    fe_data <= 16'd0;
    @(posedge clk);
    fe_valid <= 1'b0;
    fe_tile_start <= 1'b0;
  endtask

  task automatic play(input int first_tile, input int tiles);
    for (int n = first_tile; n < first_tile + tiles; n++) begin
      play_tile(n, TILE_SAMPLES);
    end
  endtask

endmodule
