`timescale 1ns / 1fs

module tb_watchdog;

    localparam real SAMPLE_PERIOD = 32.552;
    localparam int TRIALS = 240;

    logic        clk = 1'b0;
    logic        block_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        srst_n = 1'b1;
    logic        enable = 1'b0;
    logic [2:0]  watchdog_extra = 3'd0;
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
    logic limit_case = 1'b0;
    logic [2:0] case_field = 3'd0;
    int kind_errors [string];

    always begin
        #(core_period / 2.0);
        clk = ~clk;
    end

    scheduler dut (.*);

    // The first 100 errors of each kind, the text before its first comma, are printed in every case
    // of period and WATCHDOG, which bounds the log and keeps every kind in it.
    task automatic fail(input string text);
        string kind;
        kind = text;
        for (int index = 0; index < text.len(); index++) begin
            if (text[index] == ",") begin
                kind = text.substr(0, index - 1);
                break;
            end
        end
        errors++;
        kind_errors[kind]++;
        if (kind_errors[kind] <= 100) begin
            $display("ERROR %0.3f ns core_clk %0.4f ns WATCHDOG %0d: %s", $realtime, core_period, case_field, text);
        end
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
    // until just after the next core edge, so that register takes it one edge later. Every core
    // edge lies on a grid of 50 fs and the changes lie 13 fs off it, so no change falls on an edge.
    logic skip_request = 1'b0;
    logic hold_heartbeat = 1'b0;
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
        change_time = 1.000713;
        skip_next = 1'b0;
        early_next = 1'b0;
        forever begin
            #(change_time - $realtime);
            change_time += SAMPLE_PERIOD;
            if (hold_heartbeat) begin
                continue;
            end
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
        if (checking && !limit_case && dut.heartbeat_lost && !lost_before) begin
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
        if (block_rst_n && !limit_case && (dut.heartbeat_sync != sync_before)) begin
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

    // one core period and WATCHDOG value: a grant opened, then single lost edges between runs of a
    // few sample periods, every other one in the narrow phase
    task automatic run_case(input real period, input logic [2:0] field);
        real ratio;
        int late_first;
        int widest;
        int narrowest;
        int errors_first;
        kind_errors.delete();
        ratio = SAMPLE_PERIOD / period;
        widest = $ceil(ratio) + 1;
        narrowest = $floor(2.0 * ratio) - 1;
        narrow_phase = period * (1.0 - (2.0 * ratio - $floor(2.0 * ratio)));
        errors_first = errors;

        block_rst_n = 1'b0;
        enable = 1'b0;
        core_period = period;
        case_field = field;
        watchdog_extra = field;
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
        $display("core_clk %0.4f ns (ratio %0.3f) WATCHDOG %0d (limit %0d): %0d running changes %0d to %0d cycles apart, %0d lost edges %0d to %0d cycles apart, %0d withdrawn, %0d changes resolved late, %0d errors",
            period, ratio, field, 6 + field, running_spans, running_low, running_high, lost_spans, lost_low, lost_high,
            caught, late_changes - late_first, errors - errors_first);
    endtask

    // A change of the field while the grant is open, with the heartbeat held: a limit lowered
    // below the quiet count must trip the watchdog in the same cycle, and a raised one must let
    // the count go on to the new limit.
    task automatic limit_change();
        int first_errors;
        int cycles;
        first_errors = errors;
        kind_errors.delete();
        limit_case = 1'b1;
        block_rst_n = 1'b0;
        enable = 1'b0;
        case_field = 3'd4;
        watchdog_extra = 3'd4;
        #300;
        @(negedge clk);
        block_rst_n = 1'b1;
        @(negedge clk);
        push_valid = 1'b1;
        @(negedge clk);
        push_valid = 1'b0;
        enable = 1'b1;
        fork
            wait (grant_open);
            begin
                #5us;
                fail("limit change, no grant");
            end
        join_any
        disable fork;

        hold_heartbeat = 1'b1;
        fork
            begin
                do begin
                    @(negedge clk);
                end while (dut.quiet_cycles != 4'd8);
            end
            begin
                #1us;
                fail("limit change, quiet count never reached 8");
            end
        join_any
        disable fork;
        if (dut.heartbeat_lost || discard) begin
            fail("limit change, tripped at a count of 8 with a limit of 10");
        end
        watchdog_extra = 3'd0;
        #0.1;
        if (!dut.heartbeat_lost || !discard) begin
            fail("limit change, a limit lowered to 6 below a count of 8 did not trip at once");
        end
        @(negedge clk);

        // the count stops at the limit, and a raised limit lets it count on
        repeat (3) begin
            @(negedge clk);
        end
        if (!dut.heartbeat_lost || (dut.quiet_cycles > 4'd8)) begin
            fail($sformatf("limit change, count %0d and lost %b after the lowered limit", dut.quiet_cycles,
                dut.heartbeat_lost));
        end
        watchdog_extra = 3'd7;
        #0.1;
        if (dut.heartbeat_lost) begin
            fail("limit change, a limit raised to 13 still lost at once");
        end
        cycles = 0;
        while (!dut.heartbeat_lost && (cycles < 20)) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles != 13 - 8) begin
            fail($sformatf("limit change, lost %0d cycles after the limit was raised from a count of 8 to 13", cycles));
        end
        hold_heartbeat = 1'b0;
        limit_case = 1'b0;
        $display("limit change at core_clk %0.4f ns: limit 10 lowered to 6 at a count of 8, then raised to 13 and lost again %0d cycles later, %0d errors",
            core_period, cycles, errors - first_errors);
    endtask

    // WATCHDOG values 0 and 1 where their limit holds: 128 MHz takes 0, 160 and 184.3 MHz
    // (5.4259 ns) take 1, and the periods between 138.2 and 153.6 MHz take either. +period_ns
    // picks one period, and +watchdog_extra runs every period once with that value.
    initial begin
        real period;
        int field;
        real periods [$];
        logic [7:0] fields [$];
        int cases;
        periods = '{5.4259, 5.43, 6.25, 6.6, 7.0, 7.23, 7.8125};
        fields = '{8'b0000_0010, 8'b0000_0010, 8'b0000_0010, 8'b0000_0011, 8'b0000_0011, 8'b0000_0011,
                   8'b0000_0001};
        if ($value$plusargs("period_ns=%f", period)) begin
            int found;
            found = -1;
            foreach (periods[index]) begin
                if (periods[index] == period) begin
                    found = index;
                end
            end
            fields = '{(found < 0) ? 8'b0000_0000 : fields[found]};
            periods = '{period};
        end
        if ($value$plusargs("watchdog_extra=%d", field)) begin
            if ((field < 0) || (field > 7)) begin
                $fatal(1, "FAIL tb_watchdog: WATCHDOG %0d is not 0 to 7", field);
            end
            foreach (fields[index]) begin
                fields[index] = 8'(1 << field);
            end
        end
        cases = 0;
        foreach (fields[index]) begin
            cases += $countones(fields[index]);
        end
        $display("tb_watchdog: %0d cases of core period and WATCHDOG", cases);
        cases = 0;
        foreach (periods[index]) begin
            if (fields[index] == 8'd0) begin
                $fatal(1, "FAIL tb_watchdog: no WATCHDOG value known for %0.4f ns, give +watchdog_extra", periods[index]);
            end
            for (int value = 0; value < 8; value++) begin
                if (fields[index][value]) begin
                    run_case(periods[index], 3'(value));
                    cases++;
                end
            end
        end
        limit_change();
        if (errors == 0) begin
            $display("PASS tb_watchdog: %0d cases of core period and WATCHDOG, %0d single lost edges each, limit change",
                cases, TRIALS);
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
