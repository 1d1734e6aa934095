`timescale 1ns / 1ps

module tb_lane;

    localparam int LANES = 2;
    localparam int MAX_PASSES = 4;
    localparam int MAX_SEARCHES = 16;

    logic clk = 1'b0;
    logic arst_n = 1'b0;
    logic srst_n = 1'b0;

    always #4 clk = !clk;

    // capture buffers, written through port A
    logic [3:0]  a_enable = 4'd0;
    logic [8:0]  a_address = 9'd0;
    logic [31:0] a_wdata = 32'd0;
    logic [3:0]  cap_b_enable;
    logic [8:0]  cap_b_address;
    logic [31:0] cap_b_rdata [4];

    for (genvar m = 0; m < 4; m++) begin : memory
        sram_2p_512x32 u_cap_mem (
            .a_clk     (clk),
            .a_enable  (a_enable[m]),
            .a_write   (1'b1),
            .a_address (a_address),
            .a_wdata   (a_wdata),
            .a_rdata   (),
            .b_clk     (clk),
            .b_enable  (cap_b_enable[m]),
            .b_write   (1'b0),
            .b_address (cap_b_address),
            .b_wdata   (32'd0),
            .b_rdata   (cap_b_rdata[m])
        );
    end

    logic        read_start = 1'b0;
    logic        read_buffer = 1'b0;
    logic [9:0]  read_first = 10'd0;
    logic [10:0] read_count = 11'd0;
    logic [1:0]  read_passes = 2'd0;
    logic        read_busy;
    logic        smp_valid;
    logic        smp_first;
    logic        smp_last;
    logic [1:0]  smp_pass;
    logic [15:0] smp_i;
    logic [15:0] smp_q;

    capture_reader u_reader (
        .clk           (clk),
        .arst_n        (arst_n),
        .srst_n        (srst_n),
        .read_start    (read_start),
        .read_buffer   (read_buffer),
        .read_first    (read_first),
        .read_count    (read_count),
        .read_passes   (read_passes),
        .read_busy     (read_busy),
        .cap_b_enable  (cap_b_enable),
        .cap_b_address (cap_b_address),
        .cap_b_rdata0  (cap_b_rdata[0]),
        .cap_b_rdata1  (cap_b_rdata[1]),
        .cap_b_rdata2  (cap_b_rdata[2]),
        .cap_b_rdata3  (cap_b_rdata[3]),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q)
    );

    logic [LANES-1:0] lane_load = '0;
    logic [31:0]      lane_inc = 32'd0;
    logic [63:0]      lane_taps = 64'd0;
    logic [9:0]       window_start = 10'd0;
    logic [LANES-1:0] result_valid;
    logic [31:0]      result_metric [LANES];
    logic [9:0]       result_timing [LANES];
    logic [31:0]      result_inc [LANES];
    logic [1:0]       result_pass [LANES];

    for (genvar l = 0; l < LANES; l++) begin : lanes
        lane u_lane (
            .clk           (clk),
            .arst_n        (arst_n),
            .scan_en       (1'b0),
            .load          (lane_load[l]),
            .load_inc      (lane_inc),
            .taps          (lane_taps),
            .smp_valid     (smp_valid),
            .smp_first     (smp_first),
            .smp_last      (smp_last),
            .smp_pass      (smp_pass),
            .smp_i         (smp_i),
            .smp_q         (smp_q),
            .window_start  (window_start),
            .result_valid  (result_valid[l]),
            .result_metric (result_metric[l]),
            .result_timing (result_timing[l]),
            .result_inc    (result_inc[l]),
            .result_pass   (result_pass[l])
        );
    end

    // cases from lane_cases.py
    logic [31:0] capture0 [1024];
    logic [31:0] capture1 [1024];
    logic [31:0] words [4096];
    int          search_count;
    int          search_base [MAX_SEARCHES];
    int          passes_of [MAX_SEARCHES];
    int          current = -1;
    bit          results_allowed = 1'b0;
    int          results_seen [MAX_PASSES];
    int          passed = 0;
    int          failed = 0;

    function automatic int result_word(int search, int pass_number, int lane_number, int field);
        return search_base[search] + 6 + 3 * (pass_number * LANES + lane_number) + field;
    endfunction

    // results: every lane in the same cycle, each against the model
    always @(posedge clk) begin
        if (result_valid != '0) begin
            if (!results_allowed || current < 0) begin
                $display("FAIL result_valid %b outside a search", result_valid);
                failed++;
            end else if (result_valid != '1) begin
                $display("FAIL search %0d: lanes %b give results in different cycles", current, result_valid);
                failed++;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    int pass_number;
                    logic [31:0] inc;
                    logic [31:0] metric;
                    logic [31:0] timing;

                    pass_number = int'(result_pass[l]);
                    inc = words[result_word(current, pass_number, l, 0)];
                    metric = words[result_word(current, pass_number, l, 1)];
                    timing = words[result_word(current, pass_number, l, 2)];
                    if (pass_number != results_seen[l] || result_inc[l] != inc || result_metric[l] != metric
                        || 32'(result_timing[l]) != timing) begin
                        $display("FAIL search %0d pass %0d lane %0d: got metric %0d timing %0d inc %h, expected pass %0d metric %0d timing %0d inc %h",
                                 current, pass_number, l, result_metric[l], result_timing[l], result_inc[l],
                                 results_seen[l], metric, timing, inc);
                        failed++;
                    end else begin
                        passed++;
                    end
                    results_seen[l]++;
                end
            end
        end
    end

    // the reader sends every pass back to back
    int sample_run = 0;
    always @(posedge clk) begin
        if (smp_valid) begin
            sample_run <= sample_run + 1;
        end else begin
            sample_run <= 0;
        end
    end

    task automatic load_lanes(int search, int pass_number);
        for (int l = 0; l < LANES; l++) begin
            @(negedge clk);
            lane_load = LANES'(1) << l;
            lane_inc = words[result_word(search, pass_number, l, 0)];
        end
        @(negedge clk);
        lane_load = '0;
    endtask

    task automatic run_search(int search, int abort_after);
        int base;
        int passes;
        int length;
        int samples;

        base = search_base[search];
        passes = passes_of[search];
        length = int'(words[base + 2]);
        current = search;
        for (int l = 0; l < LANES; l++) begin
            results_seen[l] = 0;
        end

        @(negedge clk);
        lane_taps = {words[base + 5], words[base + 4]};
        window_start = 10'(words[base + 1]);
        load_lanes(search, 0);

        @(negedge clk);
        read_start = 1'b1;
        read_buffer = words[base][0];
        read_first = 10'(words[base + 1]);
        read_count = 11'(length + 31);
        read_passes = 2'(words[base + 3]);
        results_allowed = 1'b1;
        @(negedge clk);
        read_start = 1'b0;

        if (abort_after > 0) begin
            repeat (abort_after) @(negedge clk);
            #1;
            results_allowed = 1'b0;
            arst_n = 1'b0;
            @(posedge clk);
            #1;
            srst_n = 1'b0;
            repeat (4) @(posedge clk);
            #1;
            arst_n = 1'b1;
            srst_n = 1'b1;
            repeat (20) @(negedge clk);
            if (read_busy || smp_valid || cap_b_enable != 4'd0) begin
                $display("FAIL search %0d: reader still active after the core reset", search);
                failed++;
            end
            current = -1;
            return;
        end

        // next increments once the lanes have taken the first sample of the pass
        for (int p = 1; p < passes; p++) begin
            do @(negedge clk); while (!(smp_valid && smp_first && smp_pass == 2'(p - 1)));
            load_lanes(search, p);
        end

        samples = passes * (length + 31);
        do @(negedge clk); while (!(smp_valid && smp_last && smp_pass == 2'(passes - 1)));
        if (sample_run + 1 != samples) begin
            $display("FAIL search %0d: %0d samples in one run, expected %0d", search, sample_run + 1, samples);
            failed++;
        end
        repeat (16) @(negedge clk);
        if (read_busy) begin
            $display("FAIL search %0d: read_busy still high", search);
            failed++;
        end
        for (int l = 0; l < LANES; l++) begin
            if (results_seen[l] != passes) begin
                $display("FAIL search %0d lane %0d: %0d results, expected %0d", search, l, results_seen[l], passes);
                failed++;
            end
        end
        results_allowed = 1'b0;
        current = -1;
    endtask

    initial begin
        string folder;
        int index;

        if (!$value$plusargs("cases=%s", folder)) begin
            $fatal(1, "no +cases=FOLDER");
        end
        $readmemh({folder, "/capture0.hex"}, capture0);
        $readmemh({folder, "/capture1.hex"}, capture1);
        $readmemh({folder, "/searches.hex"}, words);
        search_count = int'(words[0]);
        index = 1;
        for (int s = 0; s < search_count; s++) begin
            search_base[s] = index;
            passes_of[s] = (words[index + 3] == 0) ? MAX_PASSES : int'(words[index + 3]);
            index += 6 + 3 * LANES * passes_of[s];
        end

        repeat (4) @(posedge clk);
        #1;
        arst_n = 1'b1;
        srst_n = 1'b1;

        // fill both buffers: buffer k is cap_mem 2k and 2k + 1
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int n = 0; n < 1024; n++) begin
                @(negedge clk);
                a_enable = 4'd1 << (2 * buffer + n / 512);
                a_address = 9'(n % 512);
                a_wdata = (buffer == 0) ? capture0[n] : capture1[n];
            end
        end
        @(negedge clk);
        a_enable = 4'd0;

        for (int s = 0; s < search_count; s++) begin
            run_search(s, 0);
            repeat (s % 3) @(negedge clk);
        end

        // core reset in the middle of a search, then the same search again
        run_search(0, 700);
        run_search(0, 0);
        run_search(1, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "lane testbench failed");
        end
        $finish;
    end

endmodule
