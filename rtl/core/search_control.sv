module search_control #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             arst_n,
    input  logic             srst_n,
    input  logic             block_rst_n,
    input  logic             scan_en,

    input  logic             sw_req_search,
    input  logic             sw_write,
    input  logic [1:0]       sw_select,
    input  logic [9:0]       sw_index,
    input  logic [31:0]      sw_wdata,
    output logic             sw_ack,
    output logic             sw_refused,
    output logic [31:0]      sw_rdata,

    input  logic             search_valid,
    input  logic             search_buffer,
    input  logic [5:0]       search_beam,
    input  logic [15:0]      search_number,
    output logic             search_take,

    input  logic             lookup_valid,
    input  logic [5:0]       lookup_beam,
    output logic             lookup_done,
    output logic [23:0]      lookup_freq,

    output logic             read_start,
    output logic             read_buffer,
    output logic [9:0]       read_first,
    output logic [10:0]      read_count,
    output logic [1:0]       read_passes,
    input  logic             read_busy,
    input  logic             smp_first,
    input  logic [1:0]       smp_pass,

    output logic [63:0]      lane_taps,
    output logic [9:0]       window_start,
    output logic [LANES-1:0] lane_load,
    output logic [31:0]      lane_inc,

    output logic [28:0]      search_meta,
    input  logic             merge_taken,
    input  logic             report_push
);

    localparam int HYPOTHESES = 16;
    localparam int LANE_BITS = $clog2(LANES);

    typedef enum logic [1:0] {
        SEARCH_IDLE,
        SEARCH_WAIT,
        SEARCH_RUN,
        SEARCH_DONE
    } search_state_t;

    typedef enum logic [1:0] {
        FETCH_EMPTY,
        FETCH_RUN,
        FETCH_READY
    } fetch_state_t;

    // memories
    logic        uw_enable;
    logic        uw_write;
    logic [7:0]  uw_address;
    logic [31:0] uw_rdata;
    logic        hyp_enable;
    logic        hyp_write;
    logic [8:0]  hyp_address;
    logic        hyp_write_high;
    logic [63:0] hyp_rdata;
    logic [31:0] table_wdata;

    sram_1p_256x32 u_uw_mem (
        .clk     (clk),
        .enable  (uw_enable),
        .write   (uw_write),
        .address (uw_address),
        .wdata   (table_wdata),
        .mask    (32'hFFFF_FFFF),
        .rdata   (uw_rdata)
    );

    sram_1p_512x64 u_hyp_mem (
        .clk     (clk),
        .enable  (hyp_enable),
        .write   (hyp_write),
        .address (hyp_address),
        .wdata   ({table_wdata, table_wdata}),
        .mask    ({{32{hyp_write_high}}, {32{!hyp_write_high}}}),
        .rdata   (hyp_rdata)
    );

    // software port
    logic        sw_grant;
    logic        sw_uw;
    logic        sw_hyp;
    logic        sw_table_write;
    logic        sw_grant_next;
    logic        sw_hyp_next;
    logic        sw_read_hyp;
    logic        sw_read_high;
    logic [3:0]  sw_read_flight;
    logic        sw_answer_load;
    logic [31:0] sw_answer;

    // Software always waits for its forced slot here, so that no signal of the
    // asynchronously reset search sequence can steer a software write. The slot comes after four
    // cycles, so that the slowest table read answers within the bridge's timeout at 128 MHz.
    sw_port_arbiter #(
        .READ_LATENCY (5),
        .KEEP_CYCLES  (4)
    ) u_sw_port (
        .clk          (clk),
        .block_rst_n  (block_rst_n),
        .srst_n       (srst_n),
        .sw_req       (sw_req_search),
        .sw_write     (sw_write),
        .unit_request (1'b1),
        .grant        (sw_grant),
        .grant_next   (sw_grant_next),
        .sw_ack       (sw_ack),
        .sw_refused   (sw_refused)
    );

    assign sw_uw = sw_grant & (sw_select == 2'd0);
    assign sw_hyp = sw_grant & (sw_select == 2'd1);
    assign sw_hyp_next = sw_grant_next & (sw_select == 2'd1);
    assign sw_table_write = (sw_uw | sw_hyp) & sw_write;

    // Banks that load on an enable have their clock gates here rather than from synthesis, whose
    // gates behind the root gate the equivalence check does not prove.
    logic sw_clk;

    clock_gate u_sw_gate (
        .clk         (clk),
        .enable      (sw_grant),
        .test_enable (scan_en),
        .gated_clk   (sw_clk)
    );

    always_ff @(posedge sw_clk) begin
        sw_read_hyp <= sw_select[0];
        sw_read_high <= sw_index[0];
        table_wdata <= sw_wdata;
        hyp_write_high <= sw_index[0];
    end

    // The read answer is registered here, since it crosses the core to the bridge. uw_mem's word
    // is in its read register on the third edge after the grant, hyp_mem's on the fourth.
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            sw_read_flight <= 4'd0;
        end else begin
            sw_read_flight <= {sw_read_flight[2:0], sw_grant & !sw_write};
        end
    end

    assign sw_answer_load = sw_read_hyp ? sw_read_flight[3] : sw_read_flight[2];

    logic answer_clk;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (sw_answer_load),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        sw_answer <= !sw_read_hyp ? uw_rdata : sw_read_high ? hyp_rdata[63:32] : hyp_rdata[31:0];
    end

    assign sw_rdata = sw_answer;

    // tune frequency lookup
    logic       lookup_pending;
    logic       lookup_accept;
    logic       lookup_grant;
    logic [1:0] lookup_flight;

    assign lookup_accept = lookup_valid & !lookup_pending & !(|lookup_flight) & !lookup_done;
    assign lookup_grant = lookup_pending & !sw_uw;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            lookup_pending <= 1'b0;
            lookup_flight <= 2'b00;
            lookup_done <= 1'b0;
        end else begin
            if (lookup_accept) begin
                lookup_pending <= 1'b1;
            end else if (lookup_grant) begin
                lookup_pending <= 1'b0;
            end
            lookup_flight <= {lookup_flight[0], lookup_grant};
            lookup_done <= lookup_flight[1];
        end
    end

    assign lookup_freq = uw_rdata[23:0];

    // search and fetch state
    search_state_t search_state;
    fetch_state_t  fetch_state;
    logic [5:0]    fetch_beam;
    logic [15:0]   meta_number;
    logic          next_valid;
    logic [5:0]    next_beam;

    logic [2:0]    uw_step;
    logic [2:0]    uw_flight_valid;
    logic [1:0]    uw_flight_word [3];
    logic [4:0]    load_hyp;
    logic          load_second;
    logic [4:0]    load_end;
    logic [4:0]    load_base;
    logic [3:0]    hyp_flight_valid;
    logic [LANE_BITS-1:0] hyp_flight_lane [4];
    logic [3:0]    hyp_flight_high;

    logic [63:0]   taps;
    logic [31:0]   taps_low;
    logic [31:0]   taps_high;
    logic [9:0]    window;
    logic [10:0]   count_length;
    logic [1:0]    count_pending;
    logic [10:0]   count;
    logic [10:0]   window_limit;
    logic [4:0]    hyp_count;
    logic          two_passes;
    logic [1:0]    passes;

    logic          take;
    logic          fetch_match;
    logic          start;
    logic          lanes_free;
    logic          fetch_restart;
    logic          fetch_hint;
    logic          fetch_begin;
    logic [5:0]    fetch_target;
    logic          fetch_complete;
    logic          uw_issue;
    logic          hyp_reading;
    logic          hyp_reuse;
    logic          hyp_issue;
    logic          hyp_read;
    logic          pass_load;

    // decisions
    assign take = (search_state == SEARCH_IDLE) & search_valid;
    assign fetch_match = (fetch_state != FETCH_EMPTY) & (fetch_beam == search_beam);
    assign start = !read_busy & (fetch_state == FETCH_READY) & ((take & fetch_match) | (search_state == SEARCH_WAIT));
    assign lanes_free = (search_state == SEARCH_IDLE) | (search_state == SEARCH_DONE);

    // a software write to either table makes a fetch read it again, unless the
    // search that the fetch serves has been taken already
    assign fetch_restart = !take & lanes_free & sw_table_write & (fetch_state != FETCH_EMPTY);
    assign fetch_hint = !take & lanes_free & !fetch_restart & (fetch_state == FETCH_EMPTY) & next_valid;
    assign fetch_begin = (take & !fetch_match) | fetch_restart | fetch_hint;
    assign fetch_target = take ? search_beam : fetch_restart ? fetch_beam : next_beam;

    assign fetch_complete = (uw_step == 3'd4) & (load_hyp >= load_end) & !(|uw_flight_valid) & !(|hyp_flight_valid)
        & !(|count_pending);

    assign uw_issue = (fetch_state == FETCH_RUN) & (uw_step < 3'd4) & !fetch_begin & !sw_uw & !lookup_grant;

    // One hypothesis a cycle goes to the lanes. A read of hyp_mem brings two, and every read
    // leaves the port idle for a cycle, so an odd hypothesis that directly follows its even
    // partner takes the partner's word from the read register instead of reading again. No table
    // read goes out in the cycle before a software access either. A fetch that begins drops the
    // hypothesis issued with it, so fetch_begin only clears the flight and the count, which keeps
    // the late take off the read enable.
    assign hyp_reading = hyp_enable & !hyp_write;
    assign hyp_reuse = load_hyp[0] & hyp_flight_valid[0];
    assign hyp_issue = (load_hyp < load_end) & (hyp_reuse | (!sw_hyp_next & !sw_hyp & !hyp_reading));
    assign hyp_read = hyp_issue & !hyp_reuse;

    // increments of the second pass, once the lanes have taken the first pass's own
    assign pass_load = (search_state == SEARCH_RUN) & smp_first & (smp_pass == 2'd0) & two_passes;
    assign load_base = load_second ? 5'(LANES) : 5'd0;
    assign load_end = load_second ? 5'(HYPOTHESES) : 5'(LANES);

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            search_state <= SEARCH_IDLE;
            fetch_state <= FETCH_EMPTY;
            next_valid <= 1'b0;
            read_start <= 1'b0;
            uw_step <= 3'd4;
            uw_flight_valid <= 3'b000;
            load_hyp <= 5'(HYPOTHESES);
            load_second <= 1'b1;
            hyp_flight_valid <= 4'b0000;
            count_pending <= 2'b00;
            lane_load <= '0;
        end else begin
            read_start <= start;

            case (search_state)
                SEARCH_IDLE: begin
                    if (take) begin
                        search_state <= start ? SEARCH_RUN : SEARCH_WAIT;
                    end
                end
                SEARCH_WAIT: begin
                    if (start) begin
                        search_state <= SEARCH_RUN;
                    end
                end
                SEARCH_RUN: begin
                    if (merge_taken) begin
                        search_state <= SEARCH_DONE;
                    end
                end
                default: begin
                    if (report_push) begin
                        search_state <= SEARCH_IDLE;
                    end
                end
            endcase

            if (fetch_begin) begin
                fetch_state <= FETCH_RUN;
            end else if (start) begin
                fetch_state <= FETCH_EMPTY;
            end else if ((fetch_state == FETCH_RUN) & fetch_complete) begin
                fetch_state <= FETCH_READY;
            end

            if (lookup_accept) begin
                next_valid <= 1'b1;
            end else if (fetch_hint) begin
                next_valid <= 1'b0;
            end

            // beam table reads
            if (fetch_begin) begin
                uw_step <= 3'd0;
            end else if (uw_issue) begin
                uw_step <= uw_step + 3'd1;
            end
            uw_flight_valid <= fetch_begin ? 3'b000 : {uw_flight_valid[1:0], uw_issue};

            // the count takes two more stages after the settings word
            if (fetch_begin) begin
                count_pending <= 2'b00;
            end else begin
                count_pending <= {count_pending[0], uw_flight_valid[2] & (uw_flight_word[2] == 2'd2)};
            end

            // hypothesis reads and lane loads
            if (fetch_begin) begin
                load_hyp <= 5'd0;
                load_second <= 1'b0;
            end else if (pass_load) begin
                load_hyp <= 5'(LANES);
                load_second <= 1'b1;
            end else if (hyp_issue) begin
                load_hyp <= load_hyp + 5'd1;
            end
            hyp_flight_valid <= fetch_begin ? 4'b0000 : {hyp_flight_valid[2:0], hyp_issue};

            for (int lane = 0; lane < LANES; lane++) begin
                lane_load[lane] <= hyp_flight_valid[3] & (hyp_flight_lane[3] == LANE_BITS'(lane));
            end
        end
    end

    // data registers of the sequence
    logic take_clk;
    logic inc_clk;

    clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always_ff @(posedge take_clk) begin
        meta_number <= search_number;
        read_buffer <= search_buffer;
    end

    clock_gate u_inc_gate (
        .clk         (clk),
        .enable      (hyp_flight_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (inc_clk)
    );

    always_ff @(posedge inc_clk) begin
        lane_inc <= hyp_flight_high[3] ? hyp_rdata[63:32] : hyp_rdata[31:0];
    end

    always_ff @(posedge clk) begin
        if (fetch_begin) begin
            fetch_beam <= fetch_target;
        end

        if (lookup_accept) begin
            next_beam <= lookup_beam;
        end

        uw_flight_word[0] <= uw_step[1:0];
        uw_flight_word[1] <= uw_flight_word[0];
        uw_flight_word[2] <= uw_flight_word[1];

        hyp_flight_lane[0] <= LANE_BITS'(load_hyp - load_base);
        hyp_flight_lane[1] <= hyp_flight_lane[0];
        hyp_flight_lane[2] <= hyp_flight_lane[1];
        hyp_flight_lane[3] <= hyp_flight_lane[2];
        hyp_flight_high <= {hyp_flight_high[2:0], load_hyp[0]};
    end

    // beam settings, clipped so that the last correlation ends at sample 1023;
    // a WINDOW_START above 992 is taken as 992
    logic [9:0]  window_read;
    logic [9:0]  window_clipped;
    logic [9:0]  length_read;
    logic [4:0]  hyp_count_read;
    logic [4:0]  hyp_count_clipped;

    assign window_read = uw_rdata[9:0];
    assign length_read = uw_rdata[25:16];
    assign hyp_count_read = uw_rdata[28:24];
    assign window_clipped = (window_read > 10'd992) ? 10'd992 : window_read;
    assign hyp_count_clipped = (hyp_count_read == 5'd0) ? 5'd1 : (hyp_count_read > 5'd16) ? 5'd16 : hyp_count_read;

    // one gate for each of the first three words
    logic [2:0] word_clk;

    for (genvar word = 0; word < 3; word++) begin : g_word
        clock_gate u_gate (
            .clk         (clk),
            .enable      (uw_flight_valid[2] & (uw_flight_word[2] == 2'(word))),
            .test_enable (scan_en),
            .gated_clk   (word_clk[word])
        );
    end

    always_ff @(posedge word_clk[0]) begin
        taps_low <= uw_rdata;
    end

    always_ff @(posedge word_clk[1]) begin
        taps_high <= uw_rdata;
    end

    assign taps = {taps_high, taps_low};

    always_ff @(posedge word_clk[2]) begin
        window <= window_clipped;
        count_length <= (length_read == 10'd0) ? 11'd32 : {1'b0, length_read} + 11'd31;
    end

    // count stages: 1024 - WINDOW_START, then the smaller of that and the length
    always_ff @(posedge clk) begin
        if (uw_flight_valid[2] & (uw_flight_word[2] == 2'd3)) begin
            hyp_count <= hyp_count_clipped;
            two_passes <= hyp_count_clipped > 5'(LANES);
        end

        if (count_pending[0]) begin
            window_limit <= 11'd1024 - {1'b0, window};
        end

        if (count_pending[1]) begin
            count <= (count_length < window_limit) ? count_length : window_limit;
        end
    end

    assign passes = two_passes ? 2'd2 : 2'd1;

    // memory inputs
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            uw_enable <= 1'b0;
            uw_write <= 1'b0;
            hyp_enable <= 1'b0;
            hyp_write <= 1'b0;
        end else begin
            uw_enable <= sw_uw | lookup_grant | uw_issue;
            uw_write <= sw_uw & sw_write;
            hyp_enable <= sw_hyp | hyp_read;
            hyp_write <= sw_hyp & sw_write;
        end
    end

    always_ff @(posedge clk) begin
        if (sw_uw) begin
            uw_address <= sw_index[7:0];
        end else if (lookup_grant) begin
            // next_beam holds the beam of the lookup until lookup_done
            uw_address <= {next_beam, 2'd3};
        end else begin
            uw_address <= {fetch_beam, uw_step[1:0]};
        end

        if (sw_hyp) begin
            hyp_address <= sw_index[9:1];
        end else begin
            hyp_address <= {fetch_beam, load_hyp[3:1]};
        end
    end

    // search_take enters the block-reset group through two registers on the
    // synchronous reset
    logic [1:0] take_sync;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            take_sync <= 2'b00;
        end else begin
            take_sync <= {take_sync[0], take};
        end
    end

    assign search_take = take_sync[1];

    // outputs
    assign read_first = window;
    assign read_count = count;
    assign read_passes = passes;
    assign lane_taps = taps;
    assign window_start = window;
    assign search_meta = {passes, hyp_count, meta_number, fetch_beam};

    // checks
    second_pass_loaded: assert property (@(posedge clk) disable iff (!srst_n)
        smp_first & (smp_pass == 2'd1) |-> (load_hyp >= load_end) & !(|hyp_flight_valid) & !(|lane_load));

    // the announced grant finds hyp_mem free
    software_slot_free: assert property (@(posedge clk) disable iff (!srst_n)
        sw_hyp |-> !hyp_read & !hyp_reading);

endmodule
