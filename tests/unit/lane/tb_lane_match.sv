`timescale 1ns / 1ps

module tb_lane_match;

    logic clk = 1'b0;
    logic arst_n = 1'b0;

    always #4 clk = !clk;

    logic        scan_en = 1'b0;
    logic        load = 1'b0;
    logic [31:0] load_inc = 32'd0;
    logic [63:0] taps = 64'd0;
    logic        smp_valid = 1'b0;
    logic        smp_first = 1'b0;
    logic        smp_last = 1'b0;
    logic [1:0]  smp_pass = 2'd0;
    logic [15:0] smp_i = 16'd0;
    logic [15:0] smp_q = 16'd0;
    logic [9:0]  window_start = 10'd0;

    typedef struct packed {
        logic        valid;
        logic [28:0] metric;
        logic [9:0]  timing;
        logic [31:0] inc;
        logic [1:0]  pass;
    } result_t;

    result_t gated;
    result_t release_result;

    lane u_lane (
        .clk           (clk),
        .arst_n        (arst_n),
        .scan_en       (scan_en),
        .load          (load),
        .load_inc      (load_inc),
        .taps          (taps),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .window_start  (window_start),
        .result_valid  (gated.valid),
        .result_metric (gated.metric),
        .result_timing (gated.timing),
        .result_inc    (gated.inc),
        .result_pass   (gated.pass)
    );

    lane_release u_release (
        .clk           (clk),
        .arst_n        (arst_n),
        .load          (load),
        .load_inc      (load_inc),
        .taps          (taps),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .window_start  (window_start),
        .result_valid  (release_result.valid),
        .result_metric (release_result.metric),
        .result_timing (release_result.timing),
        .result_inc    (release_result.inc),
        .result_pass   (release_result.pass)
    );

    int cycles = 0;
    int mismatches = 0;
    int results = 0;
    int distinct_results = 0;
    int gated_edges = 0;
    int idle_cycles = 0;
    int idle_edges = 0;
    int resets = 0;
    int passes_run = 0;

    // every output, every cycle
    always @(negedge clk) begin
        cycles++;
        if (gated !== release_result) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("FAIL cycle %0d: gated lane valid %b metric %h timing %h inc %h pass %h, release valid %b metric %h timing %h inc %h pass %h",
                         cycles, gated.valid, gated.metric, gated.timing, gated.inc, gated.pass,
                         release_result.valid, release_result.metric, release_result.timing,
                         release_result.inc, release_result.pass);
            end
        end
        if (gated.valid === 1'b1 && release_result.valid === 1'b1) begin
            results++;
            if (^release_result !== 1'bx && release_result.metric != 29'd0) begin
                distinct_results++;
            end
        end
    end

    // idle: no load, no sample and no scan shift, and the seven-cycle drain after the last sample over
    int  since_sample = 100;
    bit  idle_window = 1'b0;

    always @(posedge clk) begin
        since_sample <= smp_valid ? 1 : (since_sample < 100 ? since_sample + 1 : since_sample);
    end

    always @(negedge clk) begin
        #2;
        idle_window = arst_n && !load && !smp_valid && !scan_en && since_sample >= 8;
        if (idle_window) begin
            idle_cycles++;
        end
    end

    always @(posedge u_lane.datapath_clk) begin
        gated_edges++;
        if (idle_window) begin
            idle_edges++;
            if (idle_edges <= 10) begin
                $display("FAIL cycle %0d: gated clock edge while the lane is idle", cycles);
            end
        end
    end

    // random loads, taps, window starts and scan pulses in every cycle, passes or not
    int load_odds = 16;
    int taps_odds = 40;
    int scan_odds = 300;

    function automatic logic [15:0] random_sample();
        logic [11:0] value;
        case ($urandom_range(9))
            0: value = 12'h800;
            1: value = 12'h7ff;
            2: value = 12'h000;
            default: value = 12'($urandom);
        endcase
        return {{4{value[11]}}, value};
    endfunction

    task automatic step_controls();
        load = ($urandom_range(load_odds - 1) == 0);
        load_inc = $urandom;
        if ($urandom_range(taps_odds - 1) == 0) begin
            taps = {$urandom, $urandom};
        end
        if ($urandom_range(taps_odds - 1) == 0) begin
            window_start = 10'($urandom);
        end
        scan_en = ($urandom_range(scan_odds - 1) == 0);
    endtask

    task automatic idle(int length);
        repeat (length) begin
            @(negedge clk);
            step_controls();
            smp_valid = 1'b0;
            smp_first = 1'b0;
            smp_last = 1'b0;
            smp_i = 16'($urandom);
            smp_q = 16'($urandom);
        end
    endtask

    task automatic core_reset();
        @(negedge clk);
        arst_n = 1'b0;
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_last = 1'b0;
        load = 1'b0;
        repeat ($urandom_range(3, 1)) @(negedge clk);
        arst_n = 1'b1;
        resets++;
    endtask

    // a pass may break off for a core reset; a gap or an orphan sample breaks the protocol
    // on purpose, for the assertions
    int gap_at = -1;
    int orphan_at = -1;

    task automatic run_pass(int pass_number, int length, bit constant);
        int cut;
        logic [15:0] held_i;
        logic [15:0] held_q;

        cut = ($urandom_range(30) == 0) ? $urandom_range(length + 8) : -1;
        held_i = random_sample();
        held_q = random_sample();
        for (int k = 0; k < length; k++) begin
            if (k == cut) begin
                core_reset();
                return;
            end
            @(negedge clk);
            step_controls();
            smp_valid = 1'b1;
            smp_first = (k == 0);
            smp_last = (k == length - 1);
            smp_pass = 2'(pass_number);
            smp_i = constant ? held_i : random_sample();
            smp_q = constant ? held_q : random_sample();
            if (passes_run == gap_at && k == length / 2) begin
                smp_valid = 1'b0;
            end
        end
        passes_run++;
        if (cut >= length) begin
            idle(cut - length);
            core_reset();
        end
    endtask

    task automatic run_search();
        int passes;
        int length;

        passes = $urandom_range(4, 1);
        case ($urandom_range(9))
            0: length = $urandom_range(31, 1);
            1: length = $urandom_range(1055, 200);
            default: length = $urandom_range(100, 32);
        endcase
        idle($urandom_range(3));
        for (int p = 0; p < passes; p++) begin
            if (passes_run == orphan_at) begin
                @(negedge clk);
                smp_valid = 1'b1;
                smp_first = 1'b0;
                smp_last = 1'b0;
            end
            run_pass(p, length, $urandom_range(7) == 0);
            if ($urandom_range(3) == 0) begin
                idle($urandom_range(12));
            end
        end
        case ($urandom_range(5))
            0: idle(0);
            1: idle($urandom_range(300, 40));
            default: idle($urandom_range(20, 1));
        endcase
    endtask

    initial begin
        int seed;
        int searches;

        seed = 1;
        searches = 300;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("searches=%d", searches));
        void'($value$plusargs("gap_at=%d", gap_at));
        void'($value$plusargs("orphan_at=%d", orphan_at));
        void'($urandom(seed));

        repeat (3) @(negedge clk);
        arst_n = 1'b1;
        idle(10);

        // quiet phase first: a load and a pass with nothing else changing
        load_odds = 1000000;
        taps_odds = 1000000;
        scan_odds = 1000000;
        run_search();
        load_odds = 16;
        taps_odds = 40;
        scan_odds = 300;

        for (int s = 0; s < searches; s++) begin
            run_search();
        end
        idle(20);

        $display("%0d cycles, %0d passes, %0d core resets, %0d results (%0d with a nonzero metric)",
                 cycles, passes_run, resets, results, distinct_results);
        $display("gated clock edges %0d of %0d cycles; %0d idle cycles with %0d gated edges",
                 gated_edges, cycles, idle_cycles, idle_edges);
        if (mismatches != 0 || idle_edges != 0 || distinct_results == 0 || idle_cycles == 0) begin
            $display("0 passed, 1 failed");
            $display("FAIL tb_lane_match: %0d mismatching cycles, %0d idle gated edges", mismatches, idle_edges);
            $fatal(1, "lane match failed");
        end
        $display("1 passed, 0 failed");
        $display("PASS tb_lane_match");
        $finish;
    end

endmodule
