// Output buffer that holds one lane's coded stream in a circular SRAM buffer until the merger reads it.
module baq_out_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] cs_data,
    input  logic        cs_valid,
    input  logic        cs_last,
    output logic        cs_credit,
    output logic        segment_ready,
    output logic [6:0]  segment_length,
    output logic        segment_first,
    output logic        segment_last,
    output logic [3:0]  segment_seq,
    input  logic        segment_take,
    input  logic [6:0]  take_length,
    input  logic        take_last,
    input  logic        read_request,
    output logic        write_full,
    output logic [31:0] read_data,
    output logic        read_valid,
    output logic        tile_end_full
);

    logic        stream_clk;
    logic        stream_valid_q;
    logic [31:0] stream_data_q;
    logic        stream_last_q;

    logic [3:0][31:0] queue_data;
    logic [3:0]       queue_last;
    logic [1:0]  queue_head_q;
    logic [1:0]  queue_tail_q;
    logic [2:0]  queue_count_q;

    logic        sram_read;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [31:0] sram_read_data;

    logic [8:0]  write_pointer_q;        // one bit above the address tells full from empty
    logic [8:0]  segment_pointer_q;      // first word not yet given to a segment
    logic [7:0]  read_pointer_q;

    logic [3:0][7:0] tile_end_position;  // address of each buffered cs_last word
    logic [1:0]  tile_end_head_q;
    logic [1:0]  tile_end_tail_q;
    logic [2:0]  tile_end_count_q;
    logic        tile_end_push;
    logic        tile_end_pop;

    logic [8:0]  words_available;
    logic [7:0]  tile_end_distance;
    logic        tile_end_near;
    logic        segment_ready_q;
    logic [6:0]  segment_length_q;
    logic        segment_first_q;
    logic        segment_last_q;
    logic [3:0]  segment_seq_q;

    logic        read_done_q;
    logic        capture_clk;
    logic [31:0] read_data_q;
    logic        read_valid_q;
    logic        credit_q;

    // STREAM INPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid_q <= 1'b0;
        end else begin
            stream_valid_q <= cs_valid;
        end
    end

    baq_clock_gate u_stream_gate (
        .CLK  (clk),
        .GATE (cs_valid),
        .SCE  (scan_en),
        .GCLK (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        stream_data_q <= cs_data;
        stream_last_q <= cs_last;
    end

    // WRITE QUEUE
    // The merger's reads take the SRAM port first and a queued word is written in any cycle
    // without a read. The merger issues no read while the queue is full, so the port frees up
    // one cycle later, and with at most one lane word every other cycle the queue never overflows.
    for (genvar k = 0; k < 4; k++) begin : g_queue
        logic        entry_clk;
        logic [31:0] data_q;
        logic        last_q;

        baq_clock_gate u_entry_gate (
            .CLK  (clk),
            .GATE (stream_valid_q && queue_tail_q == 2'(k)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= stream_data_q;
            last_q <= stream_last_q;
        end

        assign queue_data[k] = data_q;
        assign queue_last[k] = last_q;
    end

    assign sram_read  = read_request;
    assign sram_write = !read_request && queue_count_q != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head_q  <= '0;
            queue_tail_q  <= '0;
            queue_count_q <= '0;
        end else begin
            if (stream_valid_q) begin
                queue_tail_q <= queue_tail_q + 2'd1;
            end
            if (sram_write) begin
                queue_head_q <= queue_head_q + 2'd1;
            end
            queue_count_q <= queue_count_q + 3'(stream_valid_q) - 3'(sram_write);
        end
    end

    assign write_full = queue_count_q[2];

    // SRAM
    assign sram_address = sram_read ? read_pointer_q : write_pointer_q[7:0];

    baq_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (sram_read || sram_write),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (queue_data[queue_head_q]),
        .bit_mask   (32'hFFFF_FFFF),
        .read_data  (sram_read_data)
    );

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q   <= '0;
            read_pointer_q    <= '0;
            segment_pointer_q <= '0;
        end else begin
            if (sram_write) begin
                write_pointer_q <= write_pointer_q + 9'd1;
            end
            if (sram_read) begin
                read_pointer_q <= read_pointer_q + 8'd1;
            end
            if (segment_take) begin
                segment_pointer_q <= segment_pointer_q + 9'(take_length);
            end
        end
    end

    // TILE ENDS
    assign tile_end_push = sram_write && queue_last[queue_head_q];
    assign tile_end_pop  = segment_take && take_last;

    for (genvar k = 0; k < 4; k++) begin : g_tile_end
        logic       entry_clk;
        logic [7:0] position_q;

        baq_clock_gate u_entry_gate (
            .CLK  (clk),
            .GATE (tile_end_push && tile_end_tail_q == 2'(k)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            position_q <= write_pointer_q[7:0];
        end

        assign tile_end_position[k] = position_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_end_head_q  <= '0;
            tile_end_tail_q  <= '0;
            tile_end_count_q <= '0;
        end else begin
            if (tile_end_push) begin
                tile_end_tail_q <= tile_end_tail_q + 2'd1;
            end
            if (tile_end_pop) begin
                tile_end_head_q <= tile_end_head_q + 2'd1;
            end
            tile_end_count_q <= tile_end_count_q + 3'(tile_end_push) - 3'(tile_end_pop);
        end
    end

    assign tile_end_full = tile_end_count_q[2];

    // SEGMENT OFFER
    // Registered, so it shows a take two cycles late. The merger leaves the lane alone meanwhile.
    assign words_available   = write_pointer_q - segment_pointer_q;
    assign tile_end_distance = tile_end_position[tile_end_head_q] - segment_pointer_q[7:0];
    assign tile_end_near     = tile_end_count_q != 3'd0 && tile_end_distance[7:6] == 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_ready_q <= 1'b0;
            segment_first_q <= 1'b1;
            segment_seq_q   <= '0;
        end else begin
            segment_ready_q <= tile_end_count_q != 3'd0 || words_available[8:6] != 3'd0;
            if (segment_take) begin
                segment_first_q <= take_last;
                segment_seq_q   <= segment_seq_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        segment_length_q <= tile_end_near ? 7'(tile_end_distance[5:0]) + 7'd1 : 7'd64;
        segment_last_q   <= tile_end_near;
    end

    assign segment_ready  = segment_ready_q;
    assign segment_length = segment_length_q;
    assign segment_first  = segment_first_q;
    assign segment_last   = segment_last_q;
    assign segment_seq    = segment_seq_q;

    // READ CAPTURE AND CREDITS
    // Read data is captured straight from the SRAM pins in the cycle after the read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done_q  <= 1'b0;
            read_valid_q <= 1'b0;
            credit_q     <= 1'b0;
        end else begin
            read_done_q  <= sram_read;
            read_valid_q <= read_done_q;
            credit_q     <= sram_read;
        end
    end

    baq_clock_gate u_capture_gate (
        .CLK  (clk),
        .GATE (read_done_q),
        .SCE  (scan_en),
        .GCLK (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data_q <= sram_read_data;
    end

    assign read_data  = read_data_q;
    assign read_valid = read_valid_q;
    assign cs_credit  = credit_q;

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(stream_valid_q && queue_count_q[2] && !sram_write));
            assert (!(tile_end_push && tile_end_count_q[2] && !tile_end_pop));
            assert (!(sram_read && !segment_take && read_pointer_q == segment_pointer_q[7:0]));
        end
    end

endmodule
