// Lane tile schedule: sample acceptance, tile numbering, processing sequence, windows and status.
module baq_tile_control #(
    parameter int CODER_WIDTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // samples after the port register
    input  logic [15:0] fe_data,
    input  logic        fe_valid,
    input  logic        fe_tile_start,

    // configuration from the ring node
    input  logic        configured,
    input  logic        config_enable,
    input  logic [7:0]  config_floor,

    // range lifting
    output logic        range_valid,
    output logic        range_first,
    output logic        range_pair,
    output logic [15:0] range_data,
    input  logic        range_done,
    input  logic        range_done_pair,

    // azimuth lifting and tile buffer
    output logic        proc_pair,
    output logic        azimuth_start,
    output logic        azimuth_abandoned,
    input  logic        azimuth_done,

    // statistics and allocation
    output logic        stats_clear,
    output logic        stats_close,
    output logic [7:0]  demand_floor,
    input  logic        demand_valid,
    input  logic [15:0] demand,
    output logic        report_valid,
    input  logic        budget_valid,
    input  logic        budget_skip,
    input  logic [8:0]  budget_words,
    input  logic        alloc_ready,
    output logic        alloc_start,
    output logic [8:0]  alloc_budget,
    output logic [6:0]  pass_limit,
    input  logic        alloc_done,

    // coder
    output logic        coder_start,
    output logic        window_end,
    output logic [15:0] tile_number,
    output logic [15:0] tile_demand,
    output logic [8:0]  tile_budget,
    output logic [11:0] cycles_left,
    output logic [7:0]  cut_count,
    output logic [7:0]  dropped_count,
    input  logic        coder_busy,
    input  logic        tile_coded,
    input  logic        tile_cut,
    input  logic        tile_dropped,

    // status bytes 0x10 to 0x1A
    output logic [87:0] status
);

    localparam int SAMPLE_INTERVAL = 16 / CODER_WIDTH;
    localparam int TILE_PERIOD     = 16384 / CODER_WIDTH;
    localparam int PASS_CYCLES     = 128 / CODER_WIDTH + 2;    // one subband pass and its turnaround
    localparam int PASS_MAX        = 80;
    localparam int FIRST_LEFT      = TILE_PERIOD - 2;          // cycles_left one cycle after a tile start

    if (CODER_WIDTH != 8 && CODER_WIDTH != 4) begin : g_width_check
        $error("CODER_WIDTH must be 4 or 8");
    end

    // SAMPLE ACCEPTANCE
    // A valid closer than the sample interval to an accepted sample is an overrun and is ignored.
    logic [15:0]           tile_count;
    logic                  receiving;
    logic                  receive_pair;
    logic [10:0]           sample_count;
    logic [1:0]            guard;              // cycles left in which a valid is an overrun
    logic                  running;
    logic [7:0]            overrun_count;

    logic                  start_seen;
    logic                  overrun;
    logic                  start_accept;
    logic                  start_refused;
    logic                  sample_accept;
    logic                  short_tile;

    assign overrun       = fe_valid && guard != 2'd0;
    assign start_seen    = fe_valid && fe_tile_start;
    assign start_accept  = start_seen && !overrun && configured && config_enable;
    assign start_refused = start_seen && !overrun && configured && !config_enable;
    assign sample_accept = start_accept
                        || (fe_valid && !fe_tile_start && !overrun && receiving && sample_count != 11'd1024);
    assign short_tile    = (start_accept || start_refused) && receiving && sample_count != 11'd1024;

    assign range_valid = sample_accept;
    assign range_first = start_accept;
    assign range_pair  = start_accept ? !receive_pair : receive_pair;
    assign range_data  = fe_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_count    <= '0;
            receiving     <= 1'b0;
            receive_pair  <= 1'b1;
            sample_count  <= '0;
            guard         <= '0;
            running       <= 1'b0;
            overrun_count <= '0;
        end else begin
            if (start_seen) begin
                tile_count <= tile_count + 16'd1;
            end
            if (start_accept) begin
                receiving    <= 1'b1;
                receive_pair <= !receive_pair;
                sample_count <= 11'd1;
                running      <= 1'b1;
            end else if (start_refused) begin
                receiving    <= 1'b0;
                running      <= 1'b0;
            end else if (sample_accept) begin
                sample_count <= sample_count + 11'd1;
            end
            if (sample_accept) begin
                guard <= 2'(SAMPLE_INTERVAL - 1);
            end else if (guard != 2'd0) begin
                guard <= guard - 2'd1;
            end
            if (overrun) begin
                overrun_count <= overrun_count + 8'd1;
            end
        end
    end

    // PAIR CONTENTS
    // A pair is full from the last sample of its tile until its processing starts. A range done
    // for a pair that is not full belongs to a tile that a later tile start has replaced.
    logic [1:0]            pair_full;
    logic [15:0]           pair_number [2];
    logic [7:0]            pair_floor [2];
    logic                  tile_complete;
    logic                  process_start;

    assign tile_complete = sample_accept && !start_accept && sample_count == 11'd1023;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_full <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (start_accept && range_pair == 1'(p)) begin
                    pair_full[p] <= 1'b0;
                end else if (tile_complete && receive_pair == 1'(p)) begin
                    pair_full[p] <= 1'b1;
                end else if (process_start && range_done_pair == 1'(p)) begin
                    pair_full[p] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_accept) begin
            pair_number[range_pair] <= tile_count;
            pair_floor[range_pair]  <= config_floor;
        end
    end

    // WINDOW
    // The coder of a tile stops when the tile start after next reuses its pair, or TILE_PERIOD
    // cycles after the next tile start. window_left counts down to the second event, and
    // pass_quotient and pass_remainder track floor((window_left - 1) / PASS_CYCLES) alongside.
    logic                  latest_pair;
    logic                  window_armed;
    logic [12:0]           window_left;
    logic [6:0]            pass_quotient;
    logic [5:0]            pass_remainder;
    logic                  period_end;

    assign latest_pair = receive_pair;
    assign period_end  = window_armed && window_left == 13'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_armed   <= 1'b0;
            window_left    <= '0;
            pass_quotient  <= '0;
            pass_remainder <= '0;
        end else if (start_accept) begin
            window_armed   <= 1'b1;
            window_left    <= 13'(TILE_PERIOD - 1);
            pass_quotient  <= 7'(FIRST_LEFT / PASS_CYCLES);
            pass_remainder <= 6'(FIRST_LEFT % PASS_CYCLES);
        end else if (window_armed) begin
            window_armed <= window_left != 13'd0;
            window_left  <= window_left - 13'd1;
            if (pass_remainder == 6'd0) begin
                pass_remainder <= 6'(PASS_CYCLES - 1);
                pass_quotient  <= pass_quotient - 7'd1;
            end else begin
                pass_remainder <= pass_remainder - 6'd1;
            end
        end
    end

    // PROCESSING SEQUENCE
    // The azimuth pass has no stop, so when its tile is given up the lane masks its requests
    // to the tile buffer until the next start; the pair is being refilled by then.
    typedef enum logic [2:0] {
        FRONT_IDLE,
        FRONT_AZIMUTH,
        FRONT_DEMAND,
        FRONT_BUDGET,
        FRONT_ALLOCATE
    } front_state_t;

    front_state_t          front_state;
    logic                  front_pair;
    logic                  front_end;          // the front tile's window is over
    logic                  coder_pair;
    logic                  coder_end;
    logic                  budget_pending;
    logic                  successor;          // a later tile has started on the other pair
    logic [15:0]           report_demand;
    logic [15:0]           last_budget;        // {6'd0, skip, words}

    // A tile start accepted in this cycle counts in every decision of this cycle: it takes a pair
    // that is being reused (its tile is dropped, not processed), and for the front tile it is the
    // successor's start, whose window the registers below take only at the next edge.
    logic                  reused;             // the finished pair is reused by this cycle's start
    logic                  successor_start;    // this cycle's start is the front tile's successor
    logic [12:0]           left_now;           // window_left, with this cycle's start
    logic [6:0]            quotient_now;       // pass_quotient, with this cycle's start

    assign reused          = start_accept && range_pair == range_done_pair;
    assign successor_start = start_accept && range_pair != front_pair;
    assign successor       = latest_pair != front_pair || successor_start;
    assign left_now        = successor_start ? 13'(TILE_PERIOD) : window_left;
    assign quotient_now    = successor_start ? 7'((TILE_PERIOD - 1) / PASS_CYCLES) : pass_quotient;
    assign process_start   = range_done && pair_full[range_done_pair] && !reused;
    assign front_end     = front_state != FRONT_IDLE
                        && ((start_accept && range_pair == front_pair) || (period_end && latest_pair != front_pair));
    assign coder_end     = coder_busy
                        && ((start_accept && range_pair == coder_pair) || (period_end && latest_pair != coder_pair));

    assign azimuth_start  = process_start;
    assign stats_clear    = process_start;
    assign stats_close    = azimuth_done && front_state == FRONT_AZIMUTH && !front_end;
    assign report_valid   = demand_valid && front_state == FRONT_DEMAND && !front_end;
    assign alloc_start    = front_state == FRONT_BUDGET && (budget_pending || (budget_valid && !budget_skip))
                         && alloc_ready && !front_end;
    assign alloc_budget   = budget_pending ? tile_budget : budget_words;
    assign tile_budget    = last_budget[8:0];
    assign tile_demand    = report_demand;
    assign pass_limit     = (!successor || quotient_now >= 7'(PASS_MAX)) ? 7'(PASS_MAX) : quotient_now;
    assign coder_start    = alloc_done && front_state == FRONT_ALLOCATE && !front_end;
    assign window_end     = coder_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_state    <= FRONT_IDLE;
            front_pair     <= 1'b0;
            proc_pair      <= 1'b0;
            coder_pair     <= 1'b0;
            budget_pending <= 1'b0;
            azimuth_abandoned <= 1'b0;
        end else begin
            if (process_start) begin
                azimuth_abandoned <= 1'b0;
            end else if (front_end && front_state == FRONT_AZIMUTH) begin
                azimuth_abandoned <= 1'b1;
            end
            if (process_start) begin
                front_state <= FRONT_AZIMUTH;
                front_pair  <= range_done_pair;
                proc_pair   <= range_done_pair;
            end else if (front_end) begin
                front_state <= FRONT_IDLE;
            end else begin
                case (front_state)
                    FRONT_AZIMUTH:  if (azimuth_done) front_state <= FRONT_DEMAND;
                    FRONT_DEMAND:   if (demand_valid) front_state <= FRONT_BUDGET;
                    FRONT_BUDGET:   if (budget_valid && budget_skip) front_state <= FRONT_IDLE;
                                    else if (alloc_start) front_state <= FRONT_ALLOCATE;
                    FRONT_ALLOCATE: if (alloc_done) front_state <= FRONT_IDLE;
                    default:        front_state <= FRONT_IDLE;
                endcase
            end
            if (coder_start) begin
                coder_pair <= front_pair;
            end
            if (front_state != FRONT_BUDGET || alloc_start) begin
                budget_pending <= 1'b0;
            end else if (budget_valid && !budget_skip) begin
                budget_pending <= 1'b1;
            end
        end
    end

    // TILE FIELDS
    // Held for the header, which the coder sends in the first cycles after its start. The last
    // demand and budget of the status bytes serve the header as well.
    always_ff @(posedge clk) begin
        if (process_start) begin
            tile_number  <= pair_number[range_done_pair];
            demand_floor <= pair_floor[range_done_pair];
        end
        if (alloc_start) begin
            cycles_left <= successor ? 12'(left_now - 13'd1) : 12'd4095;
        end
    end

    // STATUS COUNTERS
    logic [7:0]            coded_count;
    logic [2:0]            dropped_events;

    assign dropped_events = 3'(short_tile)
                          + 3'(front_end)
                          + 3'(start_accept && pair_full[range_pair])
                          + 3'(front_state == FRONT_BUDGET && budget_valid && budget_skip && !front_end)
                          + 3'(tile_dropped);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coded_count   <= '0;
            cut_count     <= '0;
            dropped_count <= '0;
            report_demand <= '0;
            last_budget   <= '0;
        end else begin
            coded_count   <= coded_count + 8'(tile_coded);
            cut_count     <= cut_count + 8'(tile_cut);
            dropped_count <= dropped_count + 8'(dropped_events);
            if (report_valid) begin
                report_demand <= demand;
            end
            if (front_state == FRONT_BUDGET && budget_valid && !front_end) begin
                last_budget <= {6'd0, budget_skip, budget_words};
            end
        end
    end

    assign status = {6'd0, running, configured,
                     last_budget[15:8], last_budget[7:0],
                     report_demand[15:8], report_demand[7:0],
                     overrun_count, dropped_count, cut_count, coded_count,
                     tile_count[15:8], tile_count[7:0]};

endmodule
