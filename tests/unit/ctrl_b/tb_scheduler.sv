`timescale 1ns / 1ps

module tb_scheduler;

    localparam int REQUESTS = 64;

    logic        clk = 1'b0;
    logic        block_rst_n;
    logic        scan_en = 1'b0;
    logic        srst_n = 1'b1;
    logic        enable = 1'b0;
    // limit 7, the WATCHDOG value for 160 MHz
    logic [2:0]  watchdog_extra = 3'd1;
    logic        push_valid = 1'b0;
    logic [5:0]  push_beam = 6'd0;
    logic        queue_full;
    logic [3:0]  queue_count;
    logic        lookup_valid;
    logic [5:0]  lookup_beam;
    logic        lookup_done = 1'b0;
    logic [23:0] lookup_freq = 24'd0;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic        tune_ack = 1'b0;
    logic [1:0]  arm;
    logic [1:0]  filled = 2'b00;
    logic [1:0]  arm_echo;
    logic        heartbeat = 1'b0;
    logic        resumed = 1'b0;
    logic        search_valid;
    logic        search_buffer;
    logic [5:0]  search_beam;
    logic [15:0] search_number;
    logic        search_take = 1'b0;
    logic        report_push = 1'b0;
    logic [1:0]  buffer0_state;
    logic [1:0]  buffer1_state;
    logic        searching;
    logic        tuning;
    logic [15:0] next_search;
    logic [15:0] dropped_count;
    logic [15:0] dropped_last;
    logic        discard;
    logic        busy;

    int errors = 0;
    logic [5:0] pushed [REQUESTS];
    int pushes = 0;
    int taken = 0;
    int reports = 0;
    int drops = 0;
    int last_dropped = -1;
    logic search_open = 1'b0;
    logic [15:0] open_number;
    logic [1:0] open_buffer;
    logic abort_search = 1'b0;

    always #3.125 clk = ~clk;

    // the reset starts with an edge, which registers behind clock gates need to see it
    initial block_rst_n = 1'b0;

    // sample side: the heartbeat of a 32.552 ns clock that pauses for 12 to 40 core cycles now and
    // then, the grant echoed about three sample edges late, and now and then a restart
    logic heartbeat_hold = 1'b0;

    always #32.552 begin
        if (!heartbeat_hold) begin
            heartbeat = ~heartbeat;
        end
    end

    always @(arm) begin
        arm_echo <= #90 arm;
    end

    initial begin
        forever begin
            repeat ($urandom_range(300, 900)) begin
                @(negedge clk);
            end
            heartbeat_hold = 1'b1;
            repeat ($urandom_range(12, 40)) begin
                @(negedge clk);
            end
            heartbeat_hold = 1'b0;
        end
    end

    initial begin
        forever begin
            repeat ($urandom_range(500, 1500)) begin
                @(negedge clk);
            end
            resumed = 1'b1;
            @(negedge clk);
            resumed = 1'b0;
        end
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL tb_scheduler: watchdog");
    end

    scheduler dut (.*);

    function automatic logic [23:0] freq_of(input logic [5:0] beam);
        return {beam, 18'h2A5C3} ^ {18'd0, beam};
    endfunction

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t %s", $time, text);
    endtask

    task automatic push_request(input logic [5:0] beam);
        @(negedge clk);
        push_valid = 1'b1;
        push_beam = beam;
        if (!queue_full) begin
            pushed[pushes] = beam;
            pushes++;
        end
        @(negedge clk);
        push_valid = 1'b0;
    endtask

    // frequency lookup
    initial begin
        forever begin
            @(posedge clk);
            if (lookup_valid) begin
                logic [5:0] beam;
                beam = lookup_beam;
                repeat ($urandom_range(1, 6)) begin
                    @(negedge clk);
                    if (lookup_beam !== beam) begin
                        fail("lookup_beam changed during the lookup");
                    end
                end
                @(negedge clk);
                lookup_done = 1'b1;
                lookup_freq = freq_of(beam);
                @(negedge clk);
                lookup_done = 1'b0;
                lookup_freq = 24'hXXXXXX;
                if (lookup_valid) begin
                    fail("lookup_valid held after lookup_done");
                end
            end
        end
    end

    // receiver
    initial begin
        forever begin
            @(posedge tune_req);
            #1;
            repeat ($urandom_range(2, 12)) begin
                @(negedge clk);
            end
            #1.3;
            tune_ack = 1'b1;
            @(negedge tune_req);
            repeat ($urandom_range(0, 10)) begin
                @(negedge clk);
            end
            #2.1;
            tune_ack = 1'b0;
        end
    end

    // tune handshake rules
    logic [5:0]  tune_beam_held;
    logic [23:0] tune_freq_held;
    logic        tune_req_before = 1'b0;
    int          ack_edges = 0;
    int          repeated_tunes = 0;
    logic [5:0]  last_tune_beam = 6'd0;

    always @(posedge clk) begin
        if (tune_req && !tune_req_before) begin
            tune_beam_held = tune_beam;
            tune_freq_held = tune_freq;
            if (tune_ack) begin
                fail("tune_req rose with tune_ack still high");
            end
            if (arm != 2'b00) begin
                fail("tune_req rose during a capture");
            end
            if ((buffer0_state == 2'd1) || (buffer1_state == 2'd1)) begin
                repeated_tunes++;
                if (tune_beam !== last_tune_beam) begin
                    fail($sformatf("repeated tune for beam %0d after beam %0d", tune_beam, last_tune_beam));
                end
            end
            last_tune_beam = tune_beam;
            if (tune_freq !== freq_of(tune_beam)) begin
                fail($sformatf("tune_freq %h for beam %0d", tune_freq, tune_beam));
            end
        end
        if (tune_req && ((tune_beam !== tune_beam_held) || (tune_freq !== tune_freq_held))) begin
            fail("tune_beam or tune_freq changed under tune_req");
        end
        if (!tune_req && tune_req_before && (ack_edges < 4)) begin
            fail($sformatf("tune_req fell %0d edges after tune_ack", ack_edges));
        end
        if (tune_ack && tune_req) begin
            ack_edges++;
        end else begin
            ack_edges = 0;
        end
        tune_req_before = tune_req;
    end

    // capture side, with a slow fall of filled on buffer 1
    for (genvar k = 0; k < 2; k++) begin : g_capture
        initial begin
            forever begin
                @(posedge arm[k]);
                repeat ($urandom_range(20, 80)) begin
                    @(negedge clk);
                end
                #0.7;
                if (arm[k]) begin
                    filled[k] = 1'b1;
                    @(negedge arm[k]);
                end
                repeat ((k == 1) ? $urandom_range(2, 400) : 2) begin
                    @(negedge clk);
                end
                #1.1;
                filled[k] = 1'b0;
            end
        end
    end

    always @(posedge arm[0] or posedge arm[1]) begin
        if ((arm & filled) != 2'b00) begin
            fail("arm rose with filled high");
        end
    end

    always @(posedge clk) begin
        if (arm == 2'b11) begin
            fail("both buffers granted");
        end
    end

    // discards: one cycle each, of a granted buffer, and each followed by one repeated tune
    int discards = 0;
    logic discard_before = 1'b0;

    always @(posedge clk) begin
        if (discard) begin
            discards++;
            if (discard_before) begin
                fail("discard high in two cycles in a row");
            end
            if ((buffer0_state != 2'd1) && (buffer1_state != 2'd1)) begin
                fail("discard with no buffer granted");
            end
        end
        discard_before = discard;
    end

    // coverage of the corner cases
    int stale_pushes = 0;
    int filled_waits = 0;
    int both_full = 0;

    always @(posedge clk) begin
        if (report_push && !srst_n) begin
            stale_pushes++;
        end
        if ((buffer1_state == 2'd0) && filled[1] && buffer0_state[1] && !tuning && (queue_count != 4'd0)) begin
            filled_waits++;
        end
        if ((buffer0_state == 2'd2) && (buffer1_state == 2'd2)) begin
            both_full++;
        end
    end

    // search control and history
    initial begin
        forever begin
            @(negedge clk);
            if (search_valid && !search_open && srst_n && block_rst_n) begin
                repeat (($urandom_range(0, 2) == 0) ? $urandom_range(50, 150) : $urandom_range(0, 3)) begin
                    @(negedge clk);
                end
                if (!search_valid || !srst_n) begin
                    continue;
                end
                if (search_number != taken[15:0]) begin
                    fail($sformatf("search %0d offered, %0d expected", search_number, taken));
                end
                if (search_beam !== pushed[search_number]) begin
                    fail($sformatf("search %0d has beam %0d", search_number, search_beam));
                end
                open_number = search_number;
                open_buffer = {1'b0, search_buffer};
                search_take = 1'b1;
                @(negedge clk);
                search_take = 1'b0;
                search_open = 1'b1;
                taken++;
                for (int wait_cycle = 0; wait_cycle < 60; wait_cycle++) begin
                    @(negedge clk);
                    if (abort_search) begin
                        break;
                    end
                end
                if (!abort_search) begin
                    report_push = 1'b1;
                    @(negedge clk);
                    report_push = 1'b0;
                    reports++;
                end
                search_open = 1'b0;
                wait (!abort_search);
            end
        end
    end

    // core reset while a search runs
    task automatic core_reset;
        @(posedge search_open);
        repeat ($urandom_range(2, 30)) begin
            @(negedge clk);
        end
        abort_search = 1'b1;
        srst_n = 1'b0;
        drops++;
        last_dropped = open_number;
        repeat (2) begin
            @(negedge clk);
        end
        srst_n = 1'b1;
        abort_search = 1'b0;
        @(negedge clk);
        if (dropped_count != drops[15:0]) begin
            fail($sformatf("dropped count %0d, %0d expected", dropped_count, drops));
        end
        if (dropped_last != last_dropped[15:0]) begin
            fail($sformatf("dropped number %0d, %0d expected", dropped_last, last_dropped));
        end
    endtask

    initial begin
        repeat (3) begin
            @(negedge clk);
        end
        block_rst_n = 1'b1;

        // queue fills while disabled
        for (int n = 0; n < 9; n++) begin
            push_request(6'(n * 7 + 3));
        end
        if (!queue_full || (queue_count != 4'd8)) begin
            fail($sformatf("queue count %0d after nine pushes", queue_count));
        end
        repeat (50) begin
            @(negedge clk);
        end
        if (lookup_valid || tune_req || (next_search != 16'd0)) begin
            fail("request popped while disabled");
        end

        enable = 1'b1;
        fork
            begin
                for (int n = pushes; n < REQUESTS; n++) begin
                    wait (!queue_full);
                    push_request(6'($urandom_range(0, 63)));
                    repeat ($urandom_range(0, 40)) begin
                        @(negedge clk);
                    end
                end
            end
            begin
                repeat (600) begin
                    @(negedge clk);
                end
                core_reset();
                repeat (900) begin
                    @(negedge clk);
                end
                core_reset();
            end
        join

        // a report pushed in the first cycle of a core reset frees its buffer without a drop
        @(posedge search_open);
        wait (report_push);
        srst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        srst_n = 1'b1;

        fork
            begin
                wait ((reports + drops == REQUESTS) && !busy);
            end
            begin
                repeat (40000) begin
                    @(negedge clk);
                end
                fail("timeout");
            end
        join_any
        disable fork;

        repeat (10) begin
            @(negedge clk);
        end
        if (next_search != 16'(REQUESTS)) begin
            fail($sformatf("next search %0d", next_search));
        end
        if (dropped_count != drops[15:0]) begin
            fail($sformatf("dropped count %0d at the end, %0d expected", dropped_count, drops));
        end
        if ((buffer0_state != 2'd0) || (buffer1_state != 2'd0) || busy || tuning || searching) begin
            fail("not idle at the end");
        end
        if (discards != repeated_tunes) begin
            fail($sformatf("%0d discards, %0d repeated tunes", discards, repeated_tunes));
        end
        if ((stale_pushes == 0) || (filled_waits == 0) || (both_full == 0) || (repeated_tunes == 0)) begin
            fail($sformatf("corner cases not reached: %0d stale pushes, %0d filled waits, %0d both full, %0d repeated tunes",
                stale_pushes, filled_waits, both_full, repeated_tunes));
        end
        if (errors == 0) begin
            $display("PASS tb_scheduler: %0d searches, %0d reports, %0d dropped, %0d filled waits, %0d both full, %0d repeated tunes",
                taken, reports, drops, filled_waits, both_full, repeated_tunes);
        end else begin
            $fatal(1, "FAIL tb_scheduler: %0d errors", errors);
        end
        $finish;
    end

endmodule
