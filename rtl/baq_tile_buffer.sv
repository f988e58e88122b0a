// Two ping-pong tiles in four single-port banks, with range, azimuth and coder ports.
module baq_tile_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Range writes, one complex coefficient (half word)
  input  logic        wr_valid,
  input  logic        wr_pair,
  input  logic [3:0]  wr_line,
  input  logic [5:0]  wr_col,
  input  logic [23:0] wr_data,

  input  logic        proc_pair,

  // Azimuth read and write-back on the processing pair
  input  logic        az_rd_valid,
  input  logic [3:0]  az_rd_line,
  input  logic [4:0]  az_rd_cp,
  output logic [47:0] az_rd_data,
  input  logic        az_wr_valid,
  input  logic [3:0]  az_wr_line,
  input  logic [4:0]  az_wr_cp,
  input  logic [47:0] az_wr_data,

  // Coder double read on the processing pair
  input  logic        cd_rd_valid,
  input  logic [3:0]  cd_rd_line,
  input  logic [3:0]  cd_rd_m,
  output logic [95:0] cd_rd_data
);

  // REQUESTS PER BANK
  // Bank = {pair, (line ^ column pair) & 1}, address = {line, column pair / 2}.
  // Requests are combined with AND-OR muxes, so each bank must see at most one per cycle.
  logic [3:0] range_write;
  logic [3:0] azimuth_read;
  logic [3:0] azimuth_write;
  logic [3:0] coder_read;
  logic       range_bank;
  logic       azimuth_read_bank;
  logic       azimuth_write_bank;

  assign range_bank = wr_line[0] ^ wr_col[1];
  assign azimuth_read_bank = az_rd_line[0] ^ az_rd_cp[0];
  assign azimuth_write_bank = az_wr_line[0] ^ az_wr_cp[0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    localparam logic PAIR = bank[1];
    localparam logic SIDE = bank[0];
    assign range_write[bank] = wr_valid & (wr_pair == PAIR) & (range_bank == SIDE);
    assign azimuth_read[bank] = az_rd_valid & (proc_pair == PAIR) & (azimuth_read_bank == SIDE);
    assign azimuth_write[bank] = az_wr_valid & (proc_pair == PAIR) & (azimuth_write_bank == SIDE);
    assign coder_read[bank] = cd_rd_valid & (proc_pair == PAIR);
  end

  // BANKS
  logic [47:0] range_word;
  logic [47:0] range_mask;
  logic [47:0] read_capture [4];   // flops straight on each bank's read data

  assign range_word = {wr_data, wr_data};
  assign range_mask = wr_col[0] ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  logic        bank_enable     [4];
  logic        bank_write      [4];
  logic [7:0]  bank_address    [4];
  logic [47:0] bank_write_data [4];
  logic [47:0] bank_mask       [4];
  logic [47:0] bank_read_data  [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = range_write[bank] | azimuth_read[bank] | azimuth_write[bank] | coder_read[bank];
    assign bank_write[bank] = range_write[bank] | azimuth_write[bank];
    assign bank_address[bank] = ({8{range_write[bank]}} & {wr_line, wr_col[5:2]})
                              | ({8{azimuth_read[bank]}} & {az_rd_line, az_rd_cp[4:1]})
                              | ({8{azimuth_write[bank]}} & {az_wr_line, az_wr_cp[4:1]})
                              | ({8{coder_read[bank]}} & {cd_rd_line, cd_rd_m});
    assign bank_write_data[bank] = range_write[bank] ? range_word : az_wr_data;
    assign bank_mask[bank] = range_write[bank] ? range_mask : {48{1'b1}};

    always_ff @(posedge clk)
      read_capture[bank] <= bank_read_data[bank];

    always @(posedge clk) begin
      if (rst_n)
        assert (!((range_write[bank] & (azimuth_read[bank] | azimuth_write[bank] | coder_read[bank]))
                  | (azimuth_read[bank] & (azimuth_write[bank] | coder_read[bank]))
                  | (azimuth_write[bank] & coder_read[bank])))
          else $error("baq_tile_buffer: bank %0d gets two requests in one cycle", bank);
    end
  end

  baq_sram_256x48 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .bit_mask   (bank_mask[0]),
    .read_data  (bank_read_data[0])
  );

  baq_sram_256x48 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .bit_mask   (bank_mask[1]),
    .read_data  (bank_read_data[1])
  );

  baq_sram_256x48 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .bit_mask   (bank_mask[2]),
    .read_data  (bank_read_data[2])
  );

  baq_sram_256x48 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .bit_mask   (bank_mask[3]),
    .read_data  (bank_read_data[3])
  );

  // READ RETURN
  // The bank choice of a read follows its data through the SRAM and the capture flops.
  logic [1:0] azimuth_bank_issue;
  logic [1:0] azimuth_bank_return;
  logic [1:0] coder_bank_issue;      // bank of word 2m
  logic [1:0] coder_bank_return;

  always_ff @(posedge clk) begin
    azimuth_bank_issue <= {proc_pair, azimuth_read_bank};
    azimuth_bank_return <= azimuth_bank_issue;
    coder_bank_issue <= {proc_pair, cd_rd_line[0]};
    coder_bank_return <= coder_bank_issue;
  end

  assign az_rd_data = read_capture[azimuth_bank_return];
  assign cd_rd_data = {read_capture[{coder_bank_return[1], ~coder_bank_return[0]}],
                       read_capture[coder_bank_return]};

endmodule
