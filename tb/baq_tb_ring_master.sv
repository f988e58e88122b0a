`timescale 1ns/1ps

module baq_tb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int NODES = 5;
  localparam int TIMEOUT = 40;        // ring cycles from sending to return

  // FRAME QUEUES
  logic [7:0]  send_bytes [$];
  logic [23:0] expect_frame [$];
  logic [23:0] expect_mask [$];
  int          expect_queued [$];     // ring cycle the frame goes out, at the latest
  int          expect_ticket [$];

  logic [7:0]  read_data [int];
  int          check_ticket [$];
  logic [7:0]  check_value [$];
  logic [7:0]  check_mask [$];
  string       check_what [$];
  int          issued;
  int          returned;
  int          ring_cycle;
  int          errors;
  int          frames_checked;
  logic [23:0] frame;
  int          frame_bytes;
  int          frame_start;
  logic        reset_seen;

  initial begin
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
    issued = 0;
    returned = 0;
    ring_cycle = 0;
    errors = 0;
    frames_checked = 0;
    frame = 24'd0;
    frame_bytes = 0;
    frame_start = 0;
    reset_seen = 1'b0;
  end

  function automatic logic [7:0] header(input int hop, input logic write);
    logic [2:0] hop_bits;
    hop_bits = 3'(hop);
    return {hop_bits, write, 1'b0, 3'b000};
  endfunction

  // Queue one frame and return its ticket. The frame leaves on the next
  // free ring cycles, directly after any frame queued before it.
  function automatic int queue_frame(input int hop, input logic write, input logic [7:0] address,
                                     input logic [7:0] data);
    logic [7:0]  head;
    logic [7:0]  back;
    logic        answered;
    logic [23:0] mask;
    head = header(hop, write);
    answered = (hop < NODES);
    back = {3'(hop - NODES), write, answered, 3'b000};
    mask = (write || !answered) ? 24'hFF_FFFF : 24'hFF_FF00;
    expect_queued.push_back(ring_cycle + send_bytes.size());
    send_bytes.push_back(head);
    send_bytes.push_back(address);
    send_bytes.push_back(data);
    expect_frame.push_back({back, address, data});
    expect_mask.push_back(mask);
    expect_ticket.push_back(issued);
    issued++;
    return issued - 1;
  endfunction

  // A frame that the ring must drop whole: nothing of it may come back
  function automatic void send_lost(input int hop, input logic write, input logic [7:0] address,
                                    input logic [7:0] data);
    send_bytes.push_back(header(hop, write));
    send_bytes.push_back(address);
    send_bytes.push_back(data);
  endfunction

  task automatic wait_ticket(input int ticket);
    while (returned <= ticket) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic write(input int hop, input logic [7:0] address, input logic [7:0] data);
    int ticket;
    ticket = queue_frame(hop, 1'b1, address, data);
    wait_ticket(ticket);
  endtask

  // Reads queued back to back and compared once they have all returned
  function automatic void queue_expect(input int hop, input logic [7:0] address, input logic [7:0] value,
                                       input logic [7:0] mask, input string what);
    check_ticket.push_back(queue_frame(hop, 1'b0, address, 8'h00));
    check_value.push_back(value);
    check_mask.push_back(mask);
    check_what.push_back($sformatf("node %0d address 0x%02h (%s)", hop, address, what));
  endfunction

  task automatic check_queued();
    logic [7:0] data;
    wait_idle();
    while (check_ticket.size() != 0) begin
      data = read_data.exists(check_ticket[0]) ? read_data[check_ticket[0]] : 8'h00;
      if ((data & check_mask[0]) !== (check_value[0] & check_mask[0])) begin
        errors++;
        $display("ERROR: %0t ring %s: read 0x%02h, expected 0x%02h (mask 0x%02h)", $time, check_what[0], data,
                 check_value[0], check_mask[0]);
      end
      void'(check_ticket.pop_front());
      void'(check_value.pop_front());
      void'(check_mask.pop_front());
      void'(check_what.pop_front());
    end
  endtask

  task automatic wait_idle();
    while (send_bytes.size() != 0 || expect_frame.size() != 0) begin
      @(posedge ring_clk);
    end
  endtask

  // Frames in the ring when its reset is asserted are lost, so every
  // outstanding frame is written off and no longer expected.
  function automatic void forget_outstanding();
    send_bytes.delete();
    while (expect_frame.size() != 0) begin
      void'(expect_frame.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_queued.pop_front());
      void'(expect_ticket.pop_front());
      returned++;
    end
  endfunction

  // DRIVER
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (send_bytes.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_bytes.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
    end
  end

  // MONITOR
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_seen && ring_out_valid) begin
        errors++;
        $display("ERROR: %0t ring_out_valid high during ring reset", $time);
      end
      reset_seen <= 1'b1;
      frame_bytes <= 0;
    end else if (ring_out_valid) begin
      if (frame_bytes == 2) begin
        check_frame({frame[15:0], ring_out_data});
        frame_bytes <= 0;
      end else begin
        frame <= {frame[15:0], ring_out_data};
        frame_bytes <= frame_bytes + 1;
        if (frame_bytes == 0) begin
          frame_start <= ring_cycle;
        end
      end
    end else if (frame_bytes != 0) begin
      errors++;
      $display("ERROR: %0t ring_out gave a frame cut short after %0d bytes (0x%0h) from ring cycle %0d", $time,
               frame_bytes, frame_bytes == 1 ? {8'h00, frame[7:0]} : frame[15:0], frame_start);
      frame_bytes <= 0;
    end
  end

  // Frames return in the order they were sent
  function automatic void check_frame(input logic [23:0] got);
    logic [23:0] want;
    logic [23:0] mask;
    int          ticket;
    if (expect_frame.size() == 0) begin
      errors++;
      $display("ERROR: %0t ring frame 0x%06h came back but none was outstanding", $time, got);
      return;
    end
    want = expect_frame.pop_front();
    mask = expect_mask.pop_front();
    void'(expect_queued.pop_front());
    ticket = expect_ticket.pop_front();
    read_data[ticket] = got[7:0];
    returned++;
    frames_checked++;
    if ((got & mask) !== (want & mask)) begin
      errors++;
      $display("ERROR: %0t ring frame returned 0x%06h, expected 0x%06h (mask 0x%06h)", $time, got, want, mask);
    end
  endfunction

  // TIMEOUT
  always @(posedge ring_clk) begin
    if (expect_queued.size() != 0 && ring_cycle - expect_queued[0] > TIMEOUT) begin
      errors++;
      $display("ERROR: %0t ring frame 0x%06h did not come back", $time, expect_frame[0]);
      forget_outstanding();
    end
  end

endmodule
