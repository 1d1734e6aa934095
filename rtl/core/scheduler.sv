module scheduler (
    input  logic        clk,
    input  logic        block_rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [2:0]  watchdog_extra,

    input  logic        push_valid,
    input  logic [5:0]  push_beam,
    output logic        queue_full,
    output logic [3:0]  queue_count,

    output logic        lookup_valid,
    output logic [5:0]  lookup_beam,
    input  logic        lookup_done,
    input  logic [23:0] lookup_freq,

    output logic        tune_req,
    output logic [5:0]  tune_beam,
    output logic [23:0] tune_freq,
    input  logic        tune_ack,

    output logic [1:0]  arm,
    input  logic [1:0]  filled,
    input  logic [1:0]  arm_echo,
    input  logic        heartbeat,
    input  logic        resumed,

    output logic        search_valid,
    output logic        search_buffer,
    output logic [5:0]  search_beam,
    output logic [15:0] search_number,
    input  logic        search_take,
    input  logic        report_push,

    output logic [1:0]  buffer0_state,
    output logic [1:0]  buffer1_state,
    output logic        searching,
    output logic        tuning,
    output logic [15:0] next_search,
    output logic [15:0] dropped_count,
    output logic [15:0] dropped_last,
    output logic        discard,
    output logic        busy
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] GRANTED = 2'd1;
    localparam logic [1:0] FULL = 2'd2;
    localparam logic [1:0] SEARCHING = 2'd3;

    // Withdraw after six quiet core cycles plus the CTRL field, whose value depends on the core
    // clock (reset and clock-stop specification, Watchdog limit). The count stops at the limit.
    // A limit lowered below the count withdraws at once rather than waiting for the count to wrap.
    localparam logic [3:0] QUIET_BASE = 4'd6;

    typedef enum logic [2:0] {
        TUNE_IDLE,
        TUNE_LOOKUP,
        TUNE_SETUP,
        TUNE_REQUEST,
        TUNE_HOLD,
        TUNE_RELEASE
    } tune_step_t;

    tune_step_t  tune_step;
    logic        ack_sync;
    logic [1:0]  filled_sync;
    logic [1:0]  echo_sync;
    logic        heartbeat_sync;
    logic        heartbeat_seen;
    logic [3:0]  quiet_cycles;
    logic [3:0]  quiet_limit;
    logic        heartbeat_lost;
    logic        queue_empty;
    logic [5:0]  head_beam;
    logic        pop;
    logic        pop_buffer;
    logic        target_buffer;
    logic [1:0]  buffer_state [2];
    logic [5:0]  buffer_beam [2];
    logic [15:0] buffer_number [2];
    logic [1:0]  ready;
    logic [1:0]  granted;
    logic [1:0]  full;
    logic [1:0]  withdrawn;
    logic [1:0]  withdraw;
    logic        repeat_tune;
    logic        searching_buffer;
    logic        drop;

    // crossings
    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (tune_ack),
        .q     (ack_sync)
    );

    sync_bit u_filled0_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (filled[0]),
        .q     (filled_sync[0])
    );

    sync_bit u_filled1_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (filled[1]),
        .q     (filled_sync[1])
    );

    sync_bit u_echo0_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (arm_echo[0]),
        .q     (echo_sync[0])
    );

    sync_bit u_echo1_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (arm_echo[1]),
        .q     (echo_sync[1])
    );

    sync_bit u_heartbeat_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (heartbeat),
        .q     (heartbeat_sync)
    );

    // sample clock watchdog
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            heartbeat_seen <= 1'b0;
            quiet_cycles <= 4'd0;
        end else begin
            heartbeat_seen <= heartbeat_sync;
            if (heartbeat_sync != heartbeat_seen) begin
                quiet_cycles <= 4'd0;
            end else if (!heartbeat_lost) begin
                quiet_cycles <= quiet_cycles + 4'd1;
            end
        end
    end

    assign quiet_limit = QUIET_BASE + {1'b0, watchdog_extra};
    assign heartbeat_lost = (quiet_cycles >= quiet_limit);

    // request queue
    request_queue u_queue (
        .clk         (clk),
        .block_rst_n (block_rst_n),
        .push        (push_valid),
        .push_beam   (push_beam),
        .pop         (pop),
        .head_beam   (head_beam),
        .count       (queue_count),
        .full        (queue_full),
        .empty       (queue_empty)
    );

    // buffer summary
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            ready[k] = (buffer_state[k] == FREE) && !filled_sync[k];
            granted[k] = (buffer_state[k] == GRANTED);
            full[k] = (buffer_state[k] == FULL);
            withdraw[k] = granted[k] && !withdrawn[k] && (heartbeat_lost || resumed);
        end
    end

    assign discard = withdraw[0] || withdraw[1];

    // a withdrawn grant is tuned again once the sample side has dropped it
    assign repeat_tune = granted[target_buffer] && withdrawn[target_buffer] && !arm[target_buffer]
        && !echo_sync[target_buffer] && !filled_sync[target_buffer];

    assign searching = (buffer_state[0] == SEARCHING) || (buffer_state[1] == SEARCHING);
    assign searching_buffer = (buffer_state[1] == SEARCHING);
    assign buffer0_state = buffer_state[0];
    assign buffer1_state = buffer_state[1];

    // pop only with no capture open and the previous tune handshake closed
    assign pop = enable
        && !queue_empty
        && (tune_step == TUNE_IDLE)
        && !(granted[0] || granted[1])
        && (ready[0] || ready[1]);
    assign pop_buffer = !ready[0];

    // search offer, oldest full buffer first, where the last pop filled the newest
    assign search_valid = (full[0] || full[1]) && !searching;
    assign search_buffer = (full[0] && full[1]) ? !target_buffer : full[1];
    assign search_beam = buffer_beam[search_buffer];
    assign search_number = buffer_number[search_buffer];

    // a report pushed in the first cycle of a core reset still frees its buffer without a drop
    assign drop = searching && !srst_n && !report_push;

    assign lookup_valid = (tune_step == TUNE_LOOKUP);
    assign lookup_beam = tune_beam;
    assign tuning = (tune_step != TUNE_IDLE);
    assign busy = !queue_empty || tuning || (buffer_state[0] != FREE) || (buffer_state[1] != FREE);

    // tune handshake
    // Banks that load on an enable have their clock gates here rather than from synthesis, whose
    // gates behind the root gate the equivalence check does not prove.
    logic freq_take;
    logic tune_clk;
    logic freq_clk;

    assign freq_take = (tune_step == TUNE_LOOKUP) && lookup_done;

    clock_gate u_tune_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (tune_clk)
    );

    always_ff @(posedge tune_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            tune_beam <= 6'd0;
            target_buffer <= 1'b0;
            next_search <= 16'd0;
        end else begin
            tune_beam <= head_beam;
            target_buffer <= pop_buffer;
            next_search <= next_search + 16'd1;
        end
    end

    clock_gate u_freq_gate (
        .clk         (clk),
        .enable      (freq_take),
        .test_enable (scan_en),
        .gated_clk   (freq_clk)
    );

    always_ff @(posedge freq_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            tune_freq <= 24'd0;
        end else begin
            tune_freq <= lookup_freq;
        end
    end

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            tune_step <= TUNE_IDLE;
            tune_req <= 1'b0;
        end else begin
            case (tune_step)
                TUNE_IDLE: begin
                    if (pop) begin
                        tune_step <= TUNE_LOOKUP;
                    end else if (repeat_tune) begin
                        tune_step <= TUNE_SETUP;
                    end
                end
                TUNE_LOOKUP: begin
                    if (lookup_done) begin
                        tune_step <= TUNE_SETUP;
                    end
                end
                // tune_freq settles a cycle ahead of tune_req because the receiver reads it asynchronously
                TUNE_SETUP: begin
                    tune_req <= 1'b1;
                    tune_step <= TUNE_REQUEST;
                end
                TUNE_REQUEST: begin
                    if (ack_sync) begin
                        tune_step <= TUNE_HOLD;
                    end
                end
                TUNE_HOLD: begin
                    tune_req <= 1'b0;
                    tune_step <= TUNE_RELEASE;
                end
                TUNE_RELEASE: begin
                    if (!ack_sync) begin
                        tune_step <= TUNE_IDLE;
                    end
                end
                default: begin
                    tune_step <= TUNE_IDLE;
                end
            endcase
        end
    end

    // buffer table
    logic [1:0] buffer_clk;

    for (genvar k = 0; k < 2; k++) begin : g_buffer
        clock_gate u_gate (
            .clk         (clk),
            .enable      (pop && (pop_buffer == 1'(k))),
            .test_enable (scan_en),
            .gated_clk   (buffer_clk[k])
        );

        always_ff @(posedge buffer_clk[k] or negedge block_rst_n) begin
            if (!block_rst_n) begin
                buffer_beam[k] <= 6'd0;
                buffer_number[k] <= 16'd0;
            end else begin
                buffer_beam[k] <= head_beam;
                buffer_number[k] <= next_search;
            end
        end
    end

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            for (int k = 0; k < 2; k++) begin
                buffer_state[k] <= FREE;
            end
            arm <= 2'b00;
            withdrawn <= 2'b00;
        end else begin
            for (int k = 0; k < 2; k++) begin
                case (buffer_state[k])
                    FREE: begin
                        if ((tune_step == TUNE_HOLD) && (target_buffer == k[0])) begin
                            buffer_state[k] <= GRANTED;
                            arm[k] <= 1'b1;
                        end
                    end
                    // A withdrawn grant stays high until its echo is seen, so that the sample
                    // side sees it fall even when the grant reached it only through a clock stop.
                    GRANTED: begin
                        if (withdraw[k]) begin
                            withdrawn[k] <= 1'b1;
                        end else if (!withdrawn[k] && filled_sync[k]) begin
                            buffer_state[k] <= FULL;
                            arm[k] <= 1'b0;
                        end else if (withdrawn[k] && arm[k] && echo_sync[k]) begin
                            arm[k] <= 1'b0;
                        end else if (withdrawn[k] && (tune_step == TUNE_HOLD) && (target_buffer == k[0])) begin
                            arm[k] <= 1'b1;
                            withdrawn[k] <= 1'b0;
                        end
                    end
                    FULL: begin
                        if (search_take && (search_buffer == k[0])) begin
                            buffer_state[k] <= SEARCHING;
                        end
                    end
                    default: begin
                        if (report_push || !srst_n) begin
                            buffer_state[k] <= FREE;
                        end
                    end
                endcase
            end
        end
    end

    // a repeated tune is always for the buffer of the last pop
    always_ff @(posedge clk) begin
        if (block_rst_n && (tune_step == TUNE_IDLE) && !pop && repeat_tune) begin
            assert (buffer_beam[target_buffer] == tune_beam);
        end
    end

    // dropped searches
    logic drop_clk;

    clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (drop),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            dropped_count <= 16'd0;
            dropped_last <= 16'd0;
        end else begin
            dropped_count <= dropped_count + 16'd1;
            dropped_last <= buffer_number[searching_buffer];
        end
    end

endmodule
