`timescale 1ns / 1ps

`ifndef SEARCH_PATH_LANES
`define SEARCH_PATH_LANES 8
`endif

module tb_search_path;

    parameter int LANES = `SEARCH_PATH_LANES;
    parameter int READ_DELAY = 5;
    parameter int LANE_DELAY = 11;
    parameter int READY_PERCENT = 70;

    // the units manual, section Software memory port: a unit answers within 12 core cycles
    localparam int SW_LIMIT = 12;

    logic clk = 1'b0;
    logic arst_n = 1'b0;
    logic srst_n = 1'b0;
    logic block_rst_n = 1'b0;

    always #4 clk = ~clk;

    // software port
    logic        sw_req_search = 1'b0;
    logic        sw_req_peak = 1'b0;
    logic        sw_req_hist = 1'b0;
    logic        sw_write = 1'b0;
    logic [1:0]  sw_select = 2'd0;
    logic [9:0]  sw_index = 10'd0;
    logic [31:0] sw_wdata = 32'd0;
    logic [2:0]  sw_ack;
    logic [2:0]  sw_refused;
    logic [31:0] sw_rdata [3];

    // scheduler side
    logic        search_valid = 1'b0;
    logic        search_buffer = 1'b0;
    logic [5:0]  search_beam = 6'd0;
    logic [15:0] search_number = 16'd0;
    logic        search_take;
    logic        lookup_valid = 1'b0;
    logic [5:0]  lookup_beam = 6'd0;
    logic        lookup_done;
    logic [23:0] lookup_freq;

    // reader and lanes
    logic             read_start;
    logic             read_buffer;
    logic [9:0]       read_first;
    logic [10:0]      read_count;
    logic [1:0]       read_passes;
    logic             read_busy = 1'b0;
    logic             smp_valid = 1'b0;
    logic             smp_first = 1'b0;
    logic             smp_last = 1'b0;
    logic [1:0]       smp_pass = 2'd0;
    logic [63:0]      lane_taps;
    logic [9:0]       window_start;
    logic [LANES-1:0] lane_load;
    logic [31:0]      lane_inc;

    // the metric must be exactly as wide as the port, since a wider packed bus would reach
    // peak merge flattened and put each lane's metric partly into its neighbour's field
    logic [LANES-1:0]       result_valid = '0;
    logic [LANES-1:0][28:0] result_metric = '0;
    logic [LANES-1:0][9:0]  result_timing = '0;
    logic [LANES-1:0][31:0] result_inc = '0;
    logic [LANES-1:0][1:0]  result_pass = '0;

    logic [28:0] search_meta;
    logic        merge_taken;
    logic        best_valid;
    logic [5:0]  best_beam;
    logic [15:0] best_search;
    logic [3:0]  best_hyp;
    logic [9:0]  best_timing;
    logic [28:0] best_metric;
    logic [31:0] best_inc;
    logic [2:0]  filter_shift = 3'd3;
    logic        report_valid;
    logic [63:0] report_data;
    logic        report_ready = 1'b0;
    logic        report_push;
    logic        peak_sweeping;
    logic        hist_sweeping;

    search_control #(.LANES(LANES)) u_search (
        .clk           (clk),
        .arst_n        (arst_n),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (1'b0),
        .sw_req_search (sw_req_search),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (sw_ack[0]),
        .sw_refused    (sw_refused[0]),
        .sw_rdata      (sw_rdata[0]),
        .search_valid  (search_valid),
        .search_buffer (search_buffer),
        .search_beam   (search_beam),
        .search_number (search_number),
        .search_take   (search_take),
        .lookup_valid  (lookup_valid),
        .lookup_beam   (lookup_beam),
        .lookup_done   (lookup_done),
        .lookup_freq   (lookup_freq),
        .read_start    (read_start),
        .read_buffer   (read_buffer),
        .read_first    (read_first),
        .read_count    (read_count),
        .read_passes   (read_passes),
        .read_busy     (read_busy),
        .smp_first     (smp_first),
        .smp_pass      (smp_pass),
        .lane_taps     (lane_taps),
        .window_start  (window_start),
        .lane_load     (lane_load),
        .lane_inc      (lane_inc),
        .search_meta   (search_meta),
        .merge_taken   (merge_taken),
        .report_push   (report_push)
    );

    peak_merge #(.LANES(LANES)) u_peak (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (1'b0),
        .sw_req_peak   (sw_req_peak),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (sw_ack[1]),
        .sw_refused    (sw_refused[1]),
        .sw_rdata      (sw_rdata[1]),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (merge_taken),
        .best_valid    (best_valid),
        .best_beam     (best_beam),
        .best_search   (best_search),
        .best_hyp      (best_hyp),
        .best_timing   (best_timing),
        .best_metric   (best_metric),
        .best_inc      (best_inc),
        .sweeping      (peak_sweeping)
    );

    history u_history (
        .clk          (clk),
        .srst_n       (srst_n),
        .block_rst_n  (block_rst_n),
        .sw_req_hist  (sw_req_hist),
        .sw_write     (sw_write),
        .sw_select    (sw_select),
        .sw_index     (sw_index),
        .sw_wdata     (sw_wdata),
        .sw_ack       (sw_ack[2]),
        .sw_refused   (sw_refused[2]),
        .sw_rdata     (sw_rdata[2]),
        .filter_shift (filter_shift),
        .best_valid   (best_valid),
        .best_beam    (best_beam),
        .best_search  (best_search),
        .best_hyp     (best_hyp),
        .best_timing  (best_timing),
        .best_metric  (best_metric),
        .best_inc     (best_inc),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (report_ready),
        .report_push  (report_push),
        .sweeping     (hist_sweeping)
    );

    integer log_file;
    int     errors = 0;
    int     cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors++;
        $fdisplay(log_file, "ERROR %0d %s", cycle, text);
        $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    task automatic step(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // software master
    int  sw_worst [3] = '{0, 0, 0};
    bit  sw_busy = 1'b0;

    task automatic sw_access(input int unit, input bit write, input int select, input int index,
                             input logic [31:0] data, output logic [31:0] rdata, output bit refused);
        int waited;
        while (sw_busy) step(1);
        sw_busy = 1'b1;
        step(1);
        sw_write = write;
        sw_select = 2'(select);
        sw_index = 10'(index);
        sw_wdata = data;
        sw_req_search = unit == 0;
        sw_req_peak = unit == 1;
        sw_req_hist = unit == 2;
        waited = 0;
        do begin
            step(1);
            waited++;
        end while (!sw_ack[unit] && waited < 100);
        if (!sw_ack[unit]) begin
            fail($sformatf("software access to unit %0d not answered", unit));
        end
        rdata = sw_rdata[unit];
        refused = sw_refused[unit];
        if (srst_n && waited > sw_worst[unit]) begin
            sw_worst[unit] = waited;
        end
        sw_req_search = 1'b0;
        sw_req_peak = 1'b0;
        sw_req_hist = 1'b0;
        sw_busy = 1'b0;
    endtask

    // reset checks
    always @(posedge clk) begin
        if (srst_n && block_rst_n) begin
            if (sw_ack !== 3'b000 && sw_ack !== 3'b001 && sw_ack !== 3'b010 && sw_ack !== 3'b100) begin
                fail("two software answers at once");
            end
        end
    end

    // reader model: passes back to back, READ_DELAY edges behind read_start;
    // a core reset ends the passes and results in flight
    int reading_search = -1;
    int generation = 0;

    always @(posedge clk) begin
        if (arst_n && read_start === 1'b1) begin
            reading_search <= reading_search + 1;
            $fdisplay(log_file, "READ %0d %0d %0d %0d %0d %016h %0d %08h", reading_search + 1, read_buffer, read_first,
                      read_count, read_passes, lane_taps, window_start, search_meta);
            fork
                run_reader(int'(read_count), int'(read_passes), generation);
            join_none
        end
    end

    task automatic run_reader(input int count, input int passes, input int owner);
        read_busy = 1'b1;
        step(READ_DELAY - 1);
        for (int pass = 0; pass < passes; pass++) begin
            for (int sample = 0; sample < count; sample++) begin
                if (owner != generation) begin
                    break;
                end
                smp_valid = 1'b1;
                smp_first = sample == 0;
                smp_last = sample == count - 1;
                smp_pass = 2'(pass);
                step(1);
            end
        end
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_last = 1'b0;
        read_busy = 1'b0;
    endtask

    // lane model: next increment loaded by lane_load, taken on smp_first
    logic [31:0] inc_next [LANES];
    logic [31:0] inc_pass [LANES];
    logic [41:0] planted [4096];

    always @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (arst_n && lane_load[lane] === 1'b1) begin
                inc_next[lane] <= lane_inc;
            end
        end
        if (smp_valid && smp_first) begin
            if (lane_load !== '0) begin
                fail("lane load in the cycle of smp_first");
            end
            for (int lane = 0; lane < LANES; lane++) begin
                inc_pass[lane] <= inc_next[lane];
                $fdisplay(log_file, "INC %0d %0d %0d %08h", reading_search, smp_pass, lane, inc_next[lane]);
            end
        end
        if (smp_valid && smp_last) begin
            fork
                give_results(reading_search, int'(smp_pass), inc_pass, generation);
            join_none
        end
    end

    task automatic give_results(input int search, input int pass, input logic [31:0] incs [LANES], input int owner);
        step(LANE_DELAY);
        if (owner != generation) begin
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            int hyp;
            hyp = pass * LANES + lane;
            result_valid[lane] = 1'b1;
            result_pass[lane] = 2'(pass);
            result_inc[lane] = incs[lane];
            if (hyp < 16) begin
                if (planted[search * 16 + hyp][31:29] != 3'd0) begin
                    fail($sformatf("planted metric of search %0d hypothesis %0d is wider than 29 bits", search, hyp));
                end
                result_metric[lane] = planted[search * 16 + hyp][28:0];
                result_timing[lane] = planted[search * 16 + hyp][41:32];
            end else begin
                result_metric[lane] = 29'h1FFF_FFFF;
                result_timing[lane] = 10'h3FF;
            end
        end
        step(1);
        result_valid = '0;
    endtask

    // search fields stay put from the take until the last pass is merged
    logic        meta_hold = 1'b0;
    logic [28:0] meta_seen;

    always @(posedge clk) begin
        if (srst_n && search_take === 1'b1) begin
            meta_hold <= 1'b1;
        end
        if (srst_n && merge_taken === 1'b1) begin
            meta_hold <= 1'b0;
        end
        if (arst_n && read_start === 1'b1) begin
            meta_seen <= search_meta;
        end else if (meta_hold && smp_valid && search_meta !== meta_seen) begin
            fail("search_meta changed during a search");
        end
    end

    // report sink
    int reports = 0;
    int offered = 0;
    int dropped = 0;
    int idle_cycle = 0;
    bit idle_seen = 1'b0;
    int offer_cycle [256];
    bit ready_random = 1'b1;

    int start_count = 0;

    always @(posedge clk) begin
        if (arst_n && read_start === 1'b1) begin
            start_count <= start_count + 1;
        end
        if (srst_n && report_valid === 1'b1 && report_ready) begin
            $fdisplay(log_file, "REPORT %016h %0d", report_data, cycle - offer_cycle[report_data[63:48]]);
            reports <= reports + 1;
        end
        if (arst_n && read_start === 1'b1) begin
            $fdisplay(log_file, "START %0d %0d", reading_search + 1, cycle - idle_cycle);
        end
    end

    // start latency counts from the first cycle in which search control is
    // idle with a search offered
    always @(posedge clk) begin
        if (search_valid && u_search.search_state == 2'd0 && !idle_seen) begin
            idle_seen <= 1'b1;
            idle_cycle <= cycle;
        end
        if (read_start === 1'b1 || !arst_n) begin
            idle_seen <= 1'b0;
        end
    end

    always @(negedge clk) begin
        report_ready <= ready_random ? ($urandom_range(99) < READY_PERCENT) : 1'b1;
    end

    // command stream
    logic [63:0] command [4096];
    logic [31:0] read_word;
    bit          refused;

    task automatic background_reads(input int count);
        logic [31:0] value;
        bit          no;
        for (int n = 0; n < count; n++) begin
            int unit;
            unit = 1 + $urandom_range(1);
            if (unit == 1) begin
                sw_access(1, 1'b0, $urandom_range(1), $urandom_range(1023), 32'd0, value, no);
            end else begin
                sw_access(2, 1'b0, $urandom_range(2), $urandom_range(511), 32'd0, value, no);
            end
        end
    endtask

    task automatic wait_reports();
        int guard;
        guard = 0;
        while (reports < offered - dropped && guard < 200000) begin
            background_reads(1);
            guard++;
        end
        if (reports < offered - dropped) begin
            fail("reports missing");
        end
    endtask

    task automatic dump();
        logic [31:0] low;
        logic [31:0] high;
        for (int m = 0; m < 2; m++) begin
            for (int word = 0; word < 512; word++) begin
                sw_access(1, 1'b0, m, 2 * word, 32'd0, low, refused);
                sw_access(1, 1'b0, m, 2 * word + 1, 32'd0, high, refused);
                $fdisplay(log_file, "PEAK %0d %0d %08h%08h", m, word, high, low);
            end
        end
        for (int m = 0; m < 3; m++) begin
            for (int word = 0; word < 256; word++) begin
                sw_access(2, 1'b0, m, 2 * word, 32'd0, low, refused);
                sw_access(2, 1'b0, m, 2 * word + 1, 32'd0, high, refused);
                $fdisplay(log_file, "HIST %0d %0d %08h%08h", m, word, high, low);
            end
        end
    endtask

    task automatic core_reset(input int length);
        logic [31:0] value;
        bit          no;
        if (offered - int'(search_valid) - reports - dropped > 0) begin
            dropped++;
        end
        generation++;
        meta_hold = 1'b0;
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_last = 1'b0;
        read_busy = 1'b0;
        result_valid = '0;
        arst_n = 1'b0;
        step(1);
        srst_n = 1'b0;
        fork
            begin
                step(2);
                sw_access(2, 1'b0, 0, 0, 32'd0, value, no);
                if (!no) begin
                    fail("access during core reset not refused");
                end
            end
        join_none
        step(length);
        arst_n = 1'b1;
        srst_n = 1'b1;
        step(2);
    endtask

    initial begin
        int pc;
        int searches;
        string run_dir;

        if (!$value$plusargs("run_dir=%s", run_dir)) begin
            run_dir = ".";
        end
        log_file = $fopen({run_dir, "/sim.log"}, "w");
        $readmemh({run_dir, "/commands.hex"}, command);
        $readmemh({run_dir, "/planted.hex"}, planted);

        step(6);
        block_rst_n = 1'b1;
        arst_n = 1'b1;
        srst_n = 1'b1;
        step(1);
        if (peak_sweeping !== 1'b1 || hist_sweeping !== 1'b1) begin
            fail("no sweep after the block reset");
        end

        pc = 0;
        searches = 0;
        while (command[pc][63:60] != 4'hF) begin
            logic [63:0] word;
            word = command[pc];
            case (word[63:60])
                4'h1: begin
                    sw_access(int'(word[57:56]), 1'b1, int'(word[53:52]), int'(word[49:40]), word[31:0], read_word, refused);
                end
                4'h2: begin
                    step(1);
                    lookup_valid = 1'b1;
                    lookup_beam = word[5:0];
                    do step(1); while (!lookup_done);
                    $fdisplay(log_file, "LOOKUP %0d %06h", word[5:0], lookup_freq);
                    lookup_valid = 1'b0;
                end
                4'h3: begin
                    while (search_valid) step(1);
                    search_valid = 1'b1;
                    search_beam = word[5:0];
                    search_number = word[31:16];
                    search_buffer = word[16];
                    offer_cycle[offered] = cycle;
                    offered++;
                    fork
                        begin
                            do step(1); while (!search_take);
                            search_valid = 1'b0;
                        end
                    join_none
                end
                4'h4: begin
                    wait_reports();
                end
                4'h5: begin
                    step(int'(word[31:0]));
                end
                4'h6: begin
                    while (peak_sweeping || hist_sweeping) step(1);
                    dump();
                end
                4'h7: begin
                    filter_shift = word[2:0];
                end
                4'h8: begin
                    core_reset(int'(word[31:0]));
                end
                4'h9: begin
                    while (peak_sweeping || hist_sweeping) step(1);
                end
                4'hA: begin
                    ready_random = word[0];
                end
                4'hB: begin
                    sw_access(int'(word[57:56]), 1'b0, int'(word[53:52]), int'(word[49:40]), 32'd0, read_word, refused);
                    if (read_word !== word[31:0] || refused) begin
                        fail($sformatf("software read of unit %0d memory %0d index %0d gave %08h, expected %08h",
                                       word[57:56], word[53:52], word[49:40], read_word, word[31:0]));
                    end
                end
                4'hC: begin
                    while (start_count <= int'(word[39:32])) step(1);
                    step(int'(word[31:0]));
                end
                default: begin
                    fail("unknown command");
                end
            endcase
            pc++;
        end

        $fdisplay(log_file, "SWMAX %0d %0d %0d", sw_worst[0], sw_worst[1], sw_worst[2]);
        for (int unit = 0; unit < 3; unit++) begin
            if (sw_worst[unit] > SW_LIMIT) begin
                fail($sformatf("software answer of unit %0d took %0d cycles", unit, sw_worst[unit]));
            end
        end
        $fdisplay(log_file, "END %0d", errors);
        $fclose(log_file);
        $display("tb_search_path finished, %0d errors", errors);
        $finish;
    end

endmodule
