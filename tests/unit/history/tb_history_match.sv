`timescale 1ns / 1ps

module tb_history_match;

    logic clk = 1'b0;

    always #3.125 clk = !clk;

    logic        srst_n = 1'b0;
    logic        block_rst_n = 1'b0;

    logic        sw_req_hist = 1'b0;
    logic        sw_write = 1'b0;
    logic [1:0]  sw_select = 2'd0;
    logic [9:0]  sw_index = 10'd0;
    logic [31:0] sw_wdata = 32'd0;
    logic [2:0]  filter_shift = 3'd0;
    logic        best_valid = 1'b0;
    logic [5:0]  best_beam = 6'd0;
    logic [15:0] best_search = 16'd0;
    logic [3:0]  best_hyp = 4'd0;
    logic [9:0]  best_timing = 10'd0;
    logic [28:0] best_metric = 29'd0;
    logic [31:0] best_inc = 32'd0;
    logic        report_ready = 1'b0;

    typedef struct packed {
        logic        ack;
        logic        refused;
        logic [31:0] rdata;
    } answer_t;

    typedef struct packed {
        logic        valid;
        logic [63:0] data;
        logic        push;
    } report_t;

    typedef struct packed {
        logic        ack;
        logic        refused;
        logic [31:0] rdata;
        logic        report_valid;
        logic [63:0] report_data;
        logic        report_push;
        logic        sweeping;
    } ports_t;

    ports_t unit;
    ports_t release_unit;
    logic   unit_ready;

    history u_history (
        .clk          (clk),
        .srst_n       (srst_n),
        .block_rst_n  (block_rst_n),
        .sw_req_hist  (sw_req_hist),
        .sw_write     (sw_write),
        .sw_select    (sw_select),
        .sw_index     (sw_index),
        .sw_wdata     (sw_wdata),
        .sw_ack       (unit.ack),
        .sw_refused   (unit.refused),
        .sw_rdata     (unit.rdata),
        .filter_shift (filter_shift),
        .best_valid   (best_valid),
        .best_beam    (best_beam),
        .best_search  (best_search),
        .best_hyp     (best_hyp),
        .best_timing  (best_timing),
        .best_metric  (best_metric),
        .best_inc     (best_inc),
        .report_valid (unit.report_valid),
        .report_data  (unit.report_data),
        .report_ready (unit_ready),
        .report_push  (unit.report_push),
        .sweeping     (unit.sweeping)
    );

    history_release u_release (
        .clk          (clk),
        .srst_n       (srst_n),
        .block_rst_n  (block_rst_n),
        .sw_req_hist  (sw_req_hist),
        .sw_write     (sw_write),
        .sw_select    (sw_select),
        .sw_index     (sw_index),
        .sw_wdata     (sw_wdata),
        .sw_ack       (release_unit.ack),
        .sw_refused   (release_unit.refused),
        .sw_rdata     (release_unit.rdata),
        .filter_shift (filter_shift),
        .best_valid   (best_valid),
        .best_beam    (best_beam),
        .best_search  (best_search),
        .best_hyp     (best_hyp),
        .best_timing  (best_timing),
        .best_metric  (best_metric),
        .best_inc     (best_inc),
        .report_valid (release_unit.report_valid),
        .report_data  (release_unit.report_data),
        .report_ready (report_ready),
        .report_push  (release_unit.report_push),
        .sweeping     (release_unit.sweeping)
    );

    // latency of each stream against release 3.0, in core cycles
    int report_offset = 0;
    int sweep_offset = 0;
    int answer_offset = 0;
    int searches = 600;

    localparam int HISTORY = 64;

    answer_t answer_history [HISTORY];
    report_t report_history [HISTORY];
    logic    sweep_history [HISTORY];
    logic    ready_history [HISTORY];

    int cycles = 0;
    int compared = 0;
    int mismatches = 0;
    logic request_read = 1'b0;

    function automatic answer_t answer_of(ports_t sample, logic read);
        answer_t answer;
        answer.ack = sample.ack;
        answer.refused = sample.ack & sample.refused;
        answer.rdata = (sample.ack & !sample.refused & read) ? sample.rdata : 32'd0;
        return answer;
    endfunction

    function automatic report_t report_of(ports_t sample);
        report_t report;
        report.valid = sample.report_valid;
        report.data = sample.report_valid ? sample.report_data : 64'd0;
        report.push = sample.report_push;
        return report;
    endfunction

    function automatic string answer_text(answer_t answer);
        return $sformatf("ack %b refused %b rdata %h", answer.ack, answer.refused, answer.rdata);
    endfunction

    function automatic string report_text(report_t report);
        return $sformatf("valid %b data %h push %b", report.valid, report.data, report.push);
    endfunction

    task automatic mismatch(string stream, string expected, string got);
        mismatches++;
        if (mismatches <= 10) begin
            $display("FAIL cycle %0d: %s, release 3.0 %s, unit %s", cycles, stream, expected, got);
        end
    endtask

    // the unit's report_ready follows the release's by the report offset
    always_comb begin
        if (report_offset == 0) begin
            unit_ready = report_ready;
        end else begin
            unit_ready = (cycles >= report_offset) ? ready_history[(cycles - report_offset) % HISTORY] : 1'b0;
        end
    end

    // every stream, every cycle, after the first block reset; inputs change on the falling
    // edge and outputs are taken just before the rising one
    logic compare_on = 1'b0;

    always @(posedge clk) begin
        answer_t release_answer;
        answer_t unit_answer;
        report_t release_report;
        report_t unit_report;

        release_answer = answer_of(release_unit, request_read);
        unit_answer = answer_of(unit, request_read);
        release_report = report_of(release_unit);
        unit_report = report_of(unit);
        answer_history[cycles % HISTORY] = release_answer;
        report_history[cycles % HISTORY] = release_report;
        sweep_history[cycles % HISTORY] = release_unit.sweeping;

        if (compare_on) begin
            compared++;
            if (cycles >= answer_offset && unit_answer !== answer_history[(cycles - answer_offset) % HISTORY]) begin
                mismatch("software answer", answer_text(answer_history[(cycles - answer_offset) % HISTORY]),
                         answer_text(unit_answer));
            end
            if (cycles >= report_offset && unit_report !== report_history[(cycles - report_offset) % HISTORY]) begin
                mismatch("report", report_text(report_history[(cycles - report_offset) % HISTORY]),
                         report_text(unit_report));
            end
            if (cycles >= sweep_offset && unit.sweeping !== sweep_history[(cycles - sweep_offset) % HISTORY]) begin
                mismatch("sweeping", $sformatf("%b", sweep_history[(cycles - sweep_offset) % HISTORY]),
                         $sformatf("%b", unit.sweeping));
            end
        end
        cycles++;
    end

    // each process that draws numbers has its own seed from +seed
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
    end

    task automatic seed_process(int stream);
        #0;
        process::self().srandom(seed * 16 + stream);
    endtask

    // report_ready in runs of several duties
    int ready_odds = 2;

    initial begin
        seed_process(1);
        forever begin
            @(negedge clk);
            if ($urandom_range(199) == 0) begin
                ready_odds = $urandom_range(4, 1);
            end
            report_ready = ($urandom_range(ready_odds - 1) == 0);
            ready_history[cycles % HISTORY] = report_ready;
        end
    end

    // each copy is busy from best_valid to its report's push, or to a core reset
    bit unit_busy = 1'b0;
    bit release_busy = 1'b0;

    always @(posedge clk) begin
        if (!srst_n) begin
            unit_busy <= 1'b0;
            release_busy <= 1'b0;
        end else begin
            if (best_valid) begin
                unit_busy <= 1'b1;
                release_busy <= 1'b1;
            end
            if (unit.report_push) begin
                unit_busy <= 1'b0;
            end
            if (release_unit.report_push) begin
                release_busy <= 1'b0;
            end
        end
    end

    int core_resets = 0;
    int block_resets = 0;
    int updates_cut = 0;
    int reports = 0;
    int reads = 0;
    int writes = 0;
    int refusals = 0;
    int answers_in_update = 0;
    int first_updates = 0;
    int saturated_counts = 0;
    int shifts_seen [8];
    bit done = 1'b0;

    // cycles from best_valid to report_valid, the shortest being an update without software
    int unit_started = -1;
    int release_started = -1;
    int unit_fastest = 1000000;
    int release_fastest = 1000000;
    logic unit_valid_before = 1'b0;
    logic release_valid_before = 1'b0;

    always @(posedge clk) begin
        if (best_valid && srst_n) begin
            unit_started = cycles;
            release_started = cycles;
        end
        if (!srst_n) begin
            unit_started = -1;
            release_started = -1;
        end
        if (unit.report_valid && !unit_valid_before && unit_started >= 0) begin
            unit_fastest = (cycles - unit_started < unit_fastest) ? cycles - unit_started : unit_fastest;
            unit_started = -1;
        end
        if (release_unit.report_valid && !release_valid_before && release_started >= 0) begin
            release_fastest = (cycles - release_started < release_fastest) ? cycles - release_started : release_fastest;
            release_started = -1;
        end
        unit_valid_before = unit.report_valid;
        release_valid_before = release_unit.report_valid;
    end

    always @(posedge clk) begin
        if (release_unit.report_push) begin
            reports++;
        end
        if (release_unit.ack && release_busy) begin
            answers_in_update++;
        end
    end

    // resets: a block reset first, then rare core resets and rarer block resets
    int core_reset_odds = 2500;
    int block_reset_odds = 60000;

    task automatic block_reset();
        @(negedge clk);
        block_rst_n = 1'b0;
        srst_n = 1'b0;
        repeat ($urandom_range(4, 2)) @(negedge clk);
        block_rst_n = 1'b1;
        repeat ($urandom_range(3, 2)) @(negedge clk);
        srst_n = 1'b1;
        block_resets++;
    endtask

    initial begin
        void'($value$plusargs("report_offset=%d", report_offset));
        void'($value$plusargs("sweep_offset=%d", sweep_offset));
        void'($value$plusargs("answer_offset=%d", answer_offset));
        void'($value$plusargs("searches=%d", searches));
        seed_process(2);
        block_reset();
        compare_on = 1'b1;
        while (!done) begin
            @(negedge clk);
            if ($urandom_range(core_reset_odds - 1) == 0) begin
                if (release_busy) begin
                    updates_cut++;
                end
                srst_n = 1'b0;
                repeat ($urandom_range(4, 1)) @(negedge clk);
                srst_n = 1'b1;
                core_resets++;
            end else if ($urandom_range(block_reset_odds - 1) == 0) begin
                block_reset();
            end
        end
    end

    // searches: beams from a small set for long filter histories, or from all 64
    int beam_set = 64;

    function automatic logic [5:0] random_beam();
        case ($urandom_range(9))
            0: return 6'd0;
            1: return 6'd63;
            default: return 6'($urandom_range(beam_set - 1));
        endcase
    endfunction

    function automatic logic [28:0] random_metric();
        case ($urandom_range(7))
            0: return 29'd0;
            1: return 29'h1FFF_FFFF;
            2: return 29'($urandom_range(15));
            default: return 29'($urandom);
        endcase
    endfunction

    function automatic logic [31:0] random_inc();
        case ($urandom_range(7))
            0: return 32'h8000_0000;
            1: return 32'h7FFF_FFFF;
            2: return 32'hFFFF_FFFF;
            3: return 32'd0;
            default: return $urandom;
        endcase
    endfunction

    initial begin
        seed_process(3);
        forever begin
            @(negedge clk);
            filter_shift = ($urandom_range(9) == 0) ? 3'($urandom) : filter_shift;
        end
    end

    initial begin
        seed_process(4);
        wait (compare_on);
        for (int search = 0; search < searches; search++) begin
            if (search % 50 == 0) begin
                beam_set = ($urandom_range(1) == 0) ? 8 : 64;
            end
            @(negedge clk);
            while (!srst_n || unit_busy || release_busy || unit.report_push || release_unit.report_push) begin
                @(negedge clk);
            end
            repeat ($urandom_range(3) == 0 ? $urandom_range(40) : 0) @(negedge clk);
            if (!srst_n || unit_busy || release_busy) begin
                continue;
            end
            best_beam = random_beam();
            best_search = 16'($urandom);
            best_hyp = 4'($urandom);
            best_timing = 10'($urandom);
            best_metric = random_metric();
            best_inc = random_inc();
            best_valid = 1'b1;
            @(negedge clk);
            best_valid = 1'b0;
        end
        while (unit_busy || release_busy) begin
            @(negedge clk);
        end
        readback();
        repeat (HISTORY) @(negedge clk);
        conclude();
    end

    // inside the unit: which updates were first ones and which shifts the filters took
    always @(posedge clk) begin
        if (u_release.count_return) begin
            for (int m = 0; m < 3; m++) begin
                if (u_release.old_count[m] == 16'd0) begin
                    first_updates++;
                end
                if (u_release.old_count[m] == 16'hFFFF) begin
                    saturated_counts++;
                end
            end
        end
        if (u_release.state_return) begin
            shifts_seen[u_release.shift]++;
        end
    end

    // software: random accesses, many of them to the words of the beam under update
    bit software_on = 1'b1;

    task automatic software_access(logic write, logic [1:0] memory, logic [9:0] index, logic [31:0] data);
        bit unit_acked;
        bit release_acked;

        @(negedge clk);
        sw_write = write;
        sw_select = memory;
        sw_index = index;
        sw_wdata = data;
        request_read = !write;
        sw_req_hist = 1'b1;
        unit_acked = 1'b0;
        release_acked = 1'b0;
        while (!(unit_acked && release_acked)) begin
            @(negedge clk);
            unit_acked |= unit.ack;
            release_acked |= release_unit.ack;
            if (release_unit.ack && release_unit.refused) begin
                refusals++;
            end
        end
        sw_req_hist = 1'b0;
        sw_write = 1'($urandom);
        sw_index = 10'($urandom);
        if (write) begin
            writes++;
        end else begin
            reads++;
        end
    endtask

    function automatic logic [9:0] random_index();
        logic [5:0] beam;
        beam = ($urandom_range(1) && !$isunknown(u_release.beam)) ? u_release.beam : 6'($urandom);
        case ($urandom_range(5))
            0, 1: return {1'b0, beam, 2'd0, 1'($urandom)};
            2, 3: return {1'b0, beam, 2'd1, 1'($urandom)};
            4: return {1'b1, 9'($urandom)};
            default: return 10'($urandom);
        endcase
    endfunction

    function automatic logic [31:0] random_data(logic [9:0] index);
        case ($urandom_range(7))
            0: return 32'd0;
            1: return 32'hFFFF_FFFF;
            2, 3: return index[0] ? 32'hFFFF_0000 | $urandom_range(3) : $urandom;
            4: return index[0] ? 32'h8000_0000 : 32'd0;
            default: return $urandom;
        endcase
    endfunction

    initial begin
        logic [9:0] index;

        seed_process(5);
        wait (compare_on);
        while (software_on) begin
            repeat ($urandom_range(3) == 0 ? $urandom_range(60) : $urandom_range(6)) @(negedge clk);
            if (!software_on) begin
                break;
            end
            index = random_index();
            software_access($urandom_range(2) == 0, 2'($urandom_range(3)), index, random_data(index));
        end
    end

    // every word of every memory read back at the end
    task automatic readback();
        software_on = 1'b0;
        repeat (80) @(negedge clk);
        for (int memory = 0; memory < 3; memory++) begin
            for (int index = 0; index < 512; index++) begin
                software_access(1'b0, 2'(memory), 10'(index), 32'd0);
            end
        end
    endtask

    task automatic conclude();
        done = 1'b1;
        $display("%0d cycles compared, %0d mismatches; offsets: report %0d, sweeping %0d, software answer %0d",
                 compared, mismatches, report_offset, sweep_offset, answer_offset);
        $display("%0d reports, %0d software reads, %0d writes, %0d refused, %0d answers during an update",
                 reports, reads, writes, refusals, answers_in_update);
        $display("%0d core resets (%0d during an update), %0d block resets, %0d first updates, %0d saturated counts",
                 core_resets, updates_cut, block_resets, first_updates, saturated_counts);
        $display("fewest cycles from best_valid to report_valid: release 3.0 %0d, unit %0d", release_fastest, unit_fastest);
        $display("filter shifts 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", shifts_seen[0], shifts_seen[1],
                 shifts_seen[2], shifts_seen[3], shifts_seen[4], shifts_seen[5], shifts_seen[6], shifts_seen[7]);
        if (mismatches != 0 || reports < searches / 2) begin
            $error("FAIL tb_history_match: %0d mismatches, %0d reports", mismatches, reports);
        end else begin
            $display("PASS tb_history_match");
        end
        $finish;
    endtask

    initial begin
        #20ms;
        $error("FAIL tb_history_match: no end after %0d cycles", cycles);
        $finish;
    end

endmodule
