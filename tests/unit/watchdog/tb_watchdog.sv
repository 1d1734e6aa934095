`timescale 1ns / 1fs

module tb_watchdog;

    localparam real SAMPLE_PERIOD = 32.552;
    localparam int TRIALS = 240;

    logic        clk = 1'b0;
    logic        block_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        srst_n = 1'b1;
    logic        enable = 1'b0;
    logic        push_valid = 1'b0;
    logic [5:0]  push_beam = 6'd21;
    logic        queue_full;
    logic [3:0]  queue_count;
    logic        lookup_valid;
    logic [5:0]  lookup_beam;
    logic        lookup_done = 1'b0;
    logic [23:0] lookup_freq = 24'h35A9C1;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic        tune_ack = 1'b0;
    logic [1:0]  arm;
    logic [1:0]  filled = 2'b00;
    logic [1:0]  arm_echo = 2'b00;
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

    real core_period = 6.25;
    int errors = 0;

    always begin
        #(core_period / 2.0);
        clk = ~clk;
    end

    scheduler dut (.*);

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0.3f ns core_clk %0.4f ns: %s", $realtime, core_period, text);
    endtask

    // lookup, receiver and grant echo
    // No capture ever fills, so a grant stays open until the watchdog withdraws it.
    always @(posedge clk) begin
        lookup_done <= lookup_valid && !lookup_done;
    end

    always @(posedge clk) begin
        if (tune_req && !tune_ack) begin
            tune_ack <= #1 1'b1;
        end else if (!tune_req && tune_ack) begin
            tune_ack <= #1 1'b0;
        end
    end

    always @(arm) begin
        arm_echo <= #100 arm;
    end

    // heartbeat of a running smp_clk
    // A change that the first synchronizer register resolves late is modelled by holding it back
    // until just after the next core edge, so that register takes it one edge later. The phase
    // has a fraction of a picosecond, so no change falls on a core edge.
    logic skip_request = 1'b0;
    logic narrow_request = 1'b0;
    logic skip_done = 1'b0;
    real  narrow_phase = 0.0;
    real  last_rise = 0.0;
    int   late_changes = 0;
    event heartbeat_changed;

    always @(posedge clk) begin
        last_rise = $realtime;
    end

    // A skip request drops the next change. A narrow request waits for a change that comes less
    // than narrow_phase after a core edge, resolves it late, drops the next and resolves the one
    // after early, which gives the narrowest span that a lost edge can leave.
    initial begin
        real change_time;
        logic late;
        logic skip_next;
        logic early_next;
        change_time = 1.0007;
        skip_next = 1'b0;
        early_next = 1'b0;
        forever begin
            #(change_time - $realtime);
            change_time += SAMPLE_PERIOD;
            if (skip_request || skip_next) begin
                skip_request = 1'b0;
                skip_next = 1'b0;
                skip_done = 1'b1;
                continue;
            end
            late = ($urandom_range(1, 0) == 1);
            if (early_next) begin
                late = 1'b0;
                early_next = 1'b0;
            end else if (narrow_request && ($realtime - last_rise < narrow_phase)) begin
                late = 1'b1;
                narrow_request = 1'b0;
                skip_next = 1'b1;
                early_next = 1'b1;
            end
            if (late) begin
                @(posedge clk);
                #0.1;
                late_changes++;
            end
            heartbeat = ~heartbeat;
            ->heartbeat_changed;
        end
    end

    // monitor, on the falling edge where the scheduler's registers are settled
    logic checking = 1'b0;
    logic sync_before = 1'b0;
    logic lost_before = 1'b0;
    logic span_skipped = 1'b0;
    logic span_withdrawn = 1'b0;
    logic span_discarded = 1'b0;
    logic span_granted = 1'b0;
    logic grant_open = 1'b0;
    int   cycle = 0;
    int   change_cycle = 0;
    int   seen_changes = 0;
    int   running_spans = 0;
    int   running_low = 99;
    int   running_high = 0;
    int   lost_spans = 0;
    int   lost_low = 99;
    int   lost_high = 0;
    int   caught = 0;
    event lost_span_closed;

    always @(posedge arm[0] or posedge arm[1]) begin
        grant_open = 1'b1;
    end

    always @(negedge clk) begin
        cycle++;
        if (!block_rst_n) begin
            checking = 1'b0;
            seen_changes = 0;
            span_skipped = 1'b0;
            span_withdrawn = 1'b0;
            span_discarded = 1'b0;
            grant_open = 1'b0;
        end

        if (skip_done) begin
            skip_done = 1'b0;
            span_skipped = 1'b1;
            span_granted = grant_open;
        end

        // withdrawals
        if (checking && dut.heartbeat_lost && !lost_before) begin
            if (span_skipped) begin
                span_withdrawn = 1'b1;
            end else begin
                fail("running smp_clk withdrawn");
            end
        end
        if (discard) begin
            grant_open = 1'b0;
            span_discarded = 1'b1;
        end
        lost_before = dut.heartbeat_lost;

        // spans between heartbeat changes as the scheduler sees them
        if (block_rst_n && (dut.heartbeat_sync != sync_before)) begin
            int spacing;
            spacing = cycle - change_cycle;
            change_cycle = cycle;
            seen_changes++;
            if (checking && span_skipped) begin
                lost_spans++;
                lost_low = (spacing < lost_low) ? spacing : lost_low;
                lost_high = (spacing > lost_high) ? spacing : lost_high;
                if (span_withdrawn && (span_discarded || !span_granted)) begin
                    caught++;
                end else if (span_withdrawn) begin
                    fail("single lost edge withdrawn without a discard");
                end else begin
                    fail($sformatf("single lost edge unseen, heartbeat changes %0d core cycles apart", spacing));
                end
                ->lost_span_closed;
            end else if (checking) begin
                running_spans++;
                running_low = (spacing < running_low) ? spacing : running_low;
                running_high = (spacing > running_high) ? spacing : running_high;
            end
            span_skipped = 1'b0;
            span_withdrawn = 1'b0;
            span_discarded = 1'b0;
            checking = (seen_changes >= 2);
        end
        sync_before = dut.heartbeat_sync;
    end

    // one core period: a grant opened, then single lost edges between runs of a few sample
    // periods, every other one in the narrow phase
    task automatic run_case(input real period);
        real ratio;
        int late_first;
        int widest;
        int narrowest;
        int errors_first;
        ratio = SAMPLE_PERIOD / period;
        widest = $ceil(ratio) + 1;
        narrowest = $floor(2.0 * ratio) - 1;
        narrow_phase = period * (1.0 - (2.0 * ratio - $floor(2.0 * ratio)));
        errors_first = errors;

        block_rst_n = 1'b0;
        enable = 1'b0;
        core_period = period;
        #300;
        @(negedge clk);
        block_rst_n = 1'b1;
        running_spans = 0;
        running_low = 99;
        running_high = 0;
        lost_spans = 0;
        lost_low = 99;
        lost_high = 0;
        caught = 0;
        late_first = late_changes;

        @(negedge clk);
        push_valid = 1'b1;
        @(negedge clk);
        push_valid = 1'b0;
        enable = 1'b1;

        for (int trial = 0; trial < TRIALS; trial++) begin
            fork
                wait (grant_open && checking);
                begin
                    #5us;
                    fail("no grant");
                end
            join_any
            disable fork;
            repeat ($urandom_range(10, 3)) begin
                @(heartbeat_changed);
            end
            if (trial % 2 == 0) begin
                skip_request = 1'b1;
            end else begin
                narrow_request = 1'b1;
            end
            @(lost_span_closed);
        end

        // the bounds of the seen spacing must have been reached, or the case proves nothing
        if (running_high != widest) begin
            fail($sformatf("running changes at most %0d core cycles apart, the widest case of %0d not reached",
                running_high, widest));
        end
        if (lost_low != narrowest) begin
            fail($sformatf("changes around a lost edge at least %0d core cycles apart, the narrowest case of %0d not reached",
                lost_low, narrowest));
        end
        $display("core_clk %0.4f ns (ratio %0.3f): %0d running changes %0d to %0d cycles apart, %0d lost edges %0d to %0d cycles apart, %0d withdrawn, %0d changes resolved late, %0d errors",
            period, ratio, running_spans, running_low, running_high, lost_spans, lost_low, lost_high, caught,
            late_changes - late_first, errors - errors_first);
    endtask

    initial begin
        real period;
        real periods [$];
        if ($value$plusargs("period_ns=%f", period)) begin
            periods = '{period};
        end else begin
            // ratios 6.0 and 4.5 rounded inward, 160 MHz and two slower periods
            periods = '{5.43, 6.25, 6.6, 7.0, 7.23};
        end
        foreach (periods[index]) begin
            run_case(periods[index]);
        end
        if (errors == 0) begin
            $display("PASS tb_watchdog: %0d core periods, %0d single lost edges each", periods.size(), TRIALS);
        end else begin
            $fatal(1, "FAIL tb_watchdog: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL tb_watchdog: watchdog");
    end

endmodule
