// Register-ring node with its configuration and status registers.
module baq_ring_node #(
    parameter logic [7:0]                NODE_ID        = 8'hB1,
    parameter int                        CONFIG_BYTES   = 1,
    parameter logic [CONFIG_BYTES-1:0]   CONFIG_LAST    = '1,
    parameter logic [CONFIG_BYTES*8-1:0] CONFIG_DEFAULT = '0,
    parameter int                        STATUS_BYTES   = 1
) (
    input  logic                        ring_clk,
    input  logic                        ring_rst_n,
    input  logic [7:0]                  in_data,
    input  logic                        in_valid,
    output logic [7:0]                  out_data,
    output logic                        out_valid,
    input  logic                        clk,
    input  logic                        core_rst_n,
    output logic [CONFIG_BYTES*8-1:0]   config_data,
    output logic                        config_valid,
    input  logic [STATUS_BYTES*8-1:0]   status_data,
    input  logic                        test_mode
);

    localparam logic [7:0] ID_ADDRESS     = 8'h00;
    localparam logic [7:0] FLAGS_ADDRESS  = 8'h01;
    localparam int         CONFIG_BASE    = 4;
    localparam int         STATUS_BASE    = 16;

    localparam logic [1:0] BYTE_HEADER  = 2'd0;
    localparam logic [1:0] BYTE_ADDRESS = 2'd1;
    localparam logic [1:0] BYTE_DATA    = 2'd2;

    // PARAMETER CHECKS
    if (CONFIG_BYTES < 1 || CONFIG_BASE + CONFIG_BYTES > STATUS_BASE) begin : g_config_bytes_check
        $error("CONFIG_BYTES must be 1 to 12");
    end
    if (!CONFIG_LAST[CONFIG_BYTES-1]) begin : g_config_last_check
        $error("CONFIG_LAST must mark the highest configuration byte");
    end
    if (STATUS_BYTES < 1 || STATUS_BASE + STATUS_BYTES > 256) begin : g_status_bytes_check
        $error("STATUS_BYTES must be 1 to 240");
    end

    function automatic int last_byte_of(input int index);
        int result;
        result = CONFIG_BYTES - 1;
        for (int i = CONFIG_BYTES - 1; i >= index; i--) begin
            if (CONFIG_LAST[i]) begin
                result = i;
            end
        end
        return result;
    endfunction

    logic [1:0]                  frame_position_q;
    logic                        frame_hit_q;       // hop count was zero
    logic                        frame_write_q;
    logic [7:0]                  frame_address_q;
    logic                        header_hit;
    logic                        data_byte;
    logic                        write_strobe;
    logic                        read_strobe;
    logic [7:0]                  read_value;
    logic [7:0]                  forward_data;
    logic [7:0]                  node_data_q;
    logic                        node_valid_q;
    wire  [CONFIG_BYTES*8-1:0]   ring_config;
    logic [STATUS_BYTES*8:0]     status_copy;       // configured flag above the status bytes
    wire  [STATUS_BYTES*8-1:0]   status_view;
    logic                        status_fresh;
    logic                        config_arrived;
    logic                        config_valid_q;
    logic                        ring_link_rst_n;
    logic                        core_link_rst_n;

    // FRAME TRACKING
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_position_q <= BYTE_HEADER;
        end else if (!in_valid || frame_position_q == BYTE_DATA) begin
            frame_position_q <= BYTE_HEADER;
        end else begin
            frame_position_q <= frame_position_q + 2'd1;
        end
    end

    assign header_hit = (in_data[7:5] == 3'd0);

    always_ff @(posedge ring_clk) begin
        if (in_valid && frame_position_q == BYTE_HEADER) begin
            frame_hit_q   <= header_hit;
            frame_write_q <= in_data[4];
        end
        if (in_valid && frame_position_q == BYTE_ADDRESS) begin
            frame_address_q <= in_data;
        end
    end

    assign data_byte    = in_valid && frame_position_q == BYTE_DATA;
    assign write_strobe = data_byte && frame_hit_q && frame_write_q;
    assign read_strobe  = data_byte && frame_hit_q && !frame_write_q;

    // NODE REGISTER
    // Every byte is forwarded, the header with its hop count decremented modulo 8.
    always_comb begin
        forward_data = in_data;
        if (frame_position_q == BYTE_HEADER) begin
            forward_data = {in_data[7:5] - 3'd1, in_data[4], in_data[3] | header_hit, in_data[2:0]};
        end else if (read_strobe) begin
            forward_data = read_value;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            node_valid_q <= 1'b0;
        end else begin
            node_valid_q <= in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        node_data_q <= forward_data;
    end

    assign out_data  = node_data_q;
    assign out_valid = node_valid_q;

    // CONFIGURATION REGISTERS
    // Bytes below the last byte of a register are written to a shadow and committed
    // together with the last byte, so the core never sees a half-written value.
    for (genvar i = 0; i < CONFIG_BYTES; i++) begin : g_config
        localparam int LAST_BYTE = last_byte_of(i);

        logic [7:0] value_q;
        logic       byte_write;

        assign byte_write = write_strobe && frame_address_q == 8'(CONFIG_BASE + i);
        assign ring_config[i*8 +: 8] = value_q;

        if (CONFIG_LAST[i]) begin : g_direct
            always_ff @(posedge ring_clk or negedge ring_rst_n) begin
                if (!ring_rst_n) begin
                    value_q <= CONFIG_DEFAULT[i*8 +: 8];
                end else if (byte_write) begin
                    value_q <= in_data;
                end
            end
        end else begin : g_shadowed
            logic [7:0] shadow_q;
            logic       commit;

            assign commit = write_strobe && frame_address_q == 8'(CONFIG_BASE + LAST_BYTE);

            always_ff @(posedge ring_clk or negedge ring_rst_n) begin
                if (!ring_rst_n) begin
                    shadow_q <= CONFIG_DEFAULT[i*8 +: 8];
                end else if (byte_write) begin
                    shadow_q <= in_data;
                end
            end

            always_ff @(posedge ring_clk or negedge ring_rst_n) begin
                if (!ring_rst_n) begin
                    value_q <= CONFIG_DEFAULT[i*8 +: 8];
                end else if (commit) begin
                    value_q <= shadow_q;
                end
            end
        end
    end

    // STATUS SNAPSHOT
    // A read of the first status byte freezes all higher status bytes until the next such read,
    // so every multi-byte status register read upwards from 0x10 is consistent.
    assign status_view[7:0] = status_copy[7:0];

    if (STATUS_BYTES > 1) begin : g_snapshot
        logic [STATUS_BYTES*8-1:8] snapshot_q;

        always_ff @(posedge ring_clk or negedge ring_rst_n) begin
            if (!ring_rst_n) begin
                snapshot_q <= '0;
            end else if (read_strobe && frame_address_q == 8'(STATUS_BASE)) begin
                snapshot_q <= status_copy[STATUS_BYTES*8-1:8];
            end
        end

        assign status_view[STATUS_BYTES*8-1:8] = snapshot_q;
    end

    // READ MULTIPLEXER
    always_comb begin
        read_value = 8'd0;
        if (frame_address_q == ID_ADDRESS) begin
            read_value = NODE_ID;
        end
        if (frame_address_q == FLAGS_ADDRESS) begin
            read_value = {6'd0, status_copy[STATUS_BYTES*8] && status_fresh, status_fresh};
        end
        for (int i = 0; i < CONFIG_BYTES; i++) begin
            if (frame_address_q == 8'(CONFIG_BASE + i)) begin
                read_value = ring_config[i*8 +: 8];
            end
        end
        for (int i = 0; i < STATUS_BYTES; i++) begin
            if (frame_address_q == 8'(STATUS_BASE + i)) begin
                read_value = status_view[i*8 +: 8];
            end
        end
    end

    // HANDSHAKE RESETS
    // Either reset clears the handshakes on both sides at once. A request or acknowledge left
    // over from before a one-sided reset would otherwise let the source reload its word while
    // the destination is still capturing it.
    baq_sync #(
        .RESET_SYNC (1)
    ) u_ring_link_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n & core_rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (ring_link_rst_n)
    );

    baq_sync #(
        .RESET_SYNC (1)
    ) u_core_link_reset (
        .clk       (clk),
        .rst_n     (ring_rst_n & core_rst_n),
        .test_mode (test_mode),
        .d         (1'b1),
        .q         (core_link_rst_n)
    );

    // CONFIGURATION TO CORE
    baq_handshake #(
        .WIDTH       (CONFIG_BYTES * 8),
        .RESET_VALUE (CONFIG_DEFAULT)
    ) u_config_transfer (
        .src_clk        (ring_clk),
        .src_rst_n      (ring_link_rst_n),
        .src_data       (ring_config),
        .dst_clk        (clk),
        .dst_rst_n      (core_link_rst_n),
        .dst_data_rst_n (core_rst_n),
        .dst_data       (config_data),
        .dst_valid      (config_arrived),
        .dst_fresh      ()
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_valid_q <= 1'b0;
        end else if (config_arrived) begin
            config_valid_q <= 1'b1;
        end
    end

    assign config_valid = config_valid_q;

    // STATUS TO RING
    baq_handshake #(
        .WIDTH (STATUS_BYTES * 8 + 1)
    ) u_status_transfer (
        .src_clk        (clk),
        .src_rst_n      (core_link_rst_n),
        .src_data       ({config_valid_q, status_data}),
        .dst_clk        (ring_clk),
        .dst_rst_n      (ring_link_rst_n),
        .dst_data_rst_n (ring_rst_n),
        .dst_data       (status_copy),
        .dst_valid      (),
        .dst_fresh      (status_fresh)
    );

endmodule
