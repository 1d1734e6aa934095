`timescale 1ns / 1ps

module tb_peak_port;

    localparam int LANES = 8;
    localparam int HYPOTHESES = 16;
    localparam int WORDS = 512;

    logic clk = 1'b0;

    always #5 clk = !clk;

    logic srst_n = 1'b0;
    logic block_rst_n = 1'b0;
    logic scan_en = 1'b0;

    logic        sw_req_peak = 1'b0;
    logic        sw_write = 1'b0;
    logic [1:0]  sw_select = 2'd0;
    logic [9:0]  sw_index = 10'd0;
    logic [31:0] sw_wdata = 32'd0;
    logic        sw_ack;
    logic        sw_refused;
    logic [31:0] sw_rdata;

    logic [LANES-1:0]       result_valid = '0;
    logic [LANES-1:0][28:0] result_metric = '0;
    logic [LANES-1:0][9:0]  result_timing = '0;
    logic [LANES-1:0][31:0] result_inc = '0;
    logic [LANES-1:0][1:0]  result_pass = '0;
    logic [28:0]            search_meta = '0;

    logic        merge_taken;
    logic        best_valid;
    logic [5:0]  best_beam;
    logic [15:0] best_search;
    logic [3:0]  best_hyp;
    logic [9:0]  best_timing;
    logic [28:0] best_metric;
    logic [31:0] best_inc;
    logic        sweeping;

    peak_merge #(.LANES(LANES)) u_dut (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (scan_en),
        .sw_req_peak   (sw_req_peak),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (sw_ack),
        .sw_refused    (sw_refused),
        .sw_rdata      (sw_rdata),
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
        .sweeping      (sweeping)
    );

    int cycle = 0;
    int mismatches = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic void mismatch(input string what);
        mismatches++;
        if (mismatches <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, what);
        end
    endfunction

    // table model: what each word of peak_mem0 and peak_mem1 holds once every write in flight
    // has landed, and the first word that the running sweep has still to clear
    logic [63:0] table_model [2][WORDS];
    int          cleared = WORDS;

    // the sweep clears the words below its counter, and at its end the rest
    always @(negedge clk) begin
        int limit;
        if (block_rst_n === 1'b1 && sweeping !== 1'bx) begin
            limit = sweeping ? int'(u_dut.sweep_address) : WORDS;
            for (; cleared < limit; cleared++) begin
                table_model[0][cleared] = 64'd0;
                table_model[1][cleared] = 64'd0;
            end
        end
    end

    // software port, one access at a time as the bridge makes them
    int answered [2] = '{0, 0};
    int answer_worst = 0;
    int acks = 0;

    always @(negedge clk) begin
        if (sw_ack === 1'b1) begin
            acks++;
        end
    end

    task automatic sw_access(input bit write, input int memory, input int word, input bit high,
                             input logic [31:0] data, output logic [31:0] rdata);
        int start;
        int answer_at;

        @(negedge clk);
        sw_write = write;
        sw_select = 2'(memory);
        sw_index = {9'(word), high};
        sw_wdata = data;
        sw_req_peak = 1'b1;
        start = cycle;
        answer_at = -1;
        acks = 0;
        rdata = 'x;
        while (answer_at < 0 && cycle - start < 40) begin
            @(negedge clk);
            if (sw_ack === 1'b1) begin
                answer_at = cycle;
                rdata = sw_rdata;
                if (sw_refused !== 1'b0) begin
                    mismatch($sformatf("software %s of %0d.%0d refused", write ? "write" : "read", memory, word));
                end
            end
        end
        sw_req_peak = 1'b0;
        @(negedge clk);

        if (answer_at < 0) begin
            mismatch($sformatf("software %s of %0d.%0d not answered", write ? "write" : "read", memory, word));
            return;
        end
        if (acks != 1) begin
            mismatch($sformatf("%0d answers to one software access", acks));
        end
        answered[write]++;
        if (answer_at - start > answer_worst) begin
            answer_worst = answer_at - start;
        end
    endtask

    task automatic sw_write_word(input int memory, input int word, input bit high, input logic [31:0] data);
        logic [31:0] ignored;
        sw_access(1'b1, memory, word, high, data, ignored);
        if (high) begin
            table_model[memory][word][63:32] = data;
        end else begin
            table_model[memory][word][31:0] = data;
        end
    endtask

    int reads_checked = 0;

    // EXPECTED is taken when the read is issued
    task automatic sw_check_word(input int memory, input int word, input bit high, input string phase);
        logic [31:0] expected;
        logic [31:0] got;
        expected = high ? table_model[memory][word][63:32] : table_model[memory][word][31:0];
        sw_access(1'b0, memory, word, high, 32'd0, got);
        reads_checked++;
        if (got !== expected) begin
            mismatch($sformatf("%s: peak word %0d.%0d %s reads %h, expected %h", phase, memory, word,
                               high ? "high" : "low", got, expected));
        end
    endtask

    function automatic logic [31:0] random_word();
        case ($urandom_range(3))
            0: return 32'hffff_ffff;
            1: return 32'(1) << $urandom_range(31);
            default: return $urandom | 32'd1;
        endcase
    endfunction

    task automatic check_table(input string phase);
        for (int memory = 0; memory < 2; memory++) begin
            for (int word = 0; word < WORDS; word++) begin
                sw_check_word(memory, word, 1'b0, phase);
                sw_check_word(memory, word, 1'b1, phase);
            end
        end
    endtask

    // block reset, then the sweep
    int block_resets = 0;

    task automatic block_reset();
        @(negedge clk);
        srst_n = 1'b0;
        block_rst_n = 1'b0;
        cleared = 0;
        repeat ($urandom_range(4, 1)) @(negedge clk);
        block_rst_n = 1'b1;
        repeat ($urandom_range(3, 1)) @(negedge clk);
        srst_n = 1'b1;
        block_resets++;
    endtask

    // Accesses during a sweep keep clear of its counter: reads go to words that it has cleared or
    // will reach only after the answer, writes to words that it has cleared.
    int sweep_reads = 0;
    int sweep_writes = 0;

    task automatic sweep_traffic();
        int address;
        int word;
        bit write;
        while (sweeping) begin
            repeat ($urandom_range(6)) @(negedge clk);
            address = u_dut.sweep_address;
            if (!sweeping || address > 440) begin
                break;
            end
            write = $urandom_range(1);
            if (address < 40 || (!write && $urandom_range(1))) begin
                write = 1'b0;
                word = $urandom_range(WORDS - 1, address + 48);
            end else begin
                word = $urandom_range(address - 3, 0);
            end
            if (write) begin
                sw_write_word($urandom_range(1), word, $urandom_range(1), random_word());
                sweep_writes++;
            end else begin
                sw_check_word($urandom_range(1), word, $urandom_range(1), "sweep");
                sweep_reads++;
            end
        end
        while (sweeping) @(negedge clk);
    endtask

    // searches: lane results as the lanes give them, all lanes in one cycle, each pass with one
    // software access to another beam whose request comes at a chosen cycle around the pass
    int searches_run = 0;
    int passes_run = 0;
    int merge_accesses [int];

    task automatic run_pass(input int beam, input int hyp_count, input logic [15:0] number, input int pass,
                            input int offset);
        logic [63:0] entry [HYPOTHESES];
        bit          written [HYPOTHESES];
        int          hyp;
        int          memory;
        int          word;
        bit          write;
        bit          high;
        logic [31:0] data;

        for (int lane = 0; lane < LANES; lane++) begin
            result_metric[lane] = 29'($urandom);
            result_timing[lane] = 10'($urandom);
            result_inc[lane] = $urandom;
            result_pass[lane] = 2'(pass);
            hyp = pass * LANES + lane;
            written[hyp] = hyp < hyp_count;
            entry[hyp] = {number, 6'd0, result_timing[lane], 3'd0, result_metric[lane]};
        end

        // a word of another beam
        do begin
            word = $urandom_range(WORDS - 1);
        end while ((word >> 3) == beam);
        memory = $urandom_range(1);
        high = $urandom_range(1);
        write = $urandom_range(1);
        data = random_word();

        // the request is first seen OFFSET cycles after the cycle of the lane results
        fork
            begin
                repeat (7) @(negedge clk);
                result_valid = '1;
                @(negedge clk);
                result_valid = '0;
            end
            begin
                repeat (6 + offset) @(negedge clk);
                if (write) begin
                    sw_write_word(memory, word, high, data);
                end else begin
                    sw_check_word(memory, word, high, "merge");
                end
            end
        join
        merge_accesses[offset]++;
        passes_run++;

        repeat (30) @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            hyp = pass * LANES + lane;
            if (written[hyp]) begin
                table_model[hyp % 2][8 * beam + hyp / 2] = entry[hyp];
            end
        end
    endtask

    task automatic run_search(input int offset);
        int beam;
        int hyp_count;
        int passes;
        logic [15:0] number;
        int hyp;

        beam = $urandom_range(63);
        hyp_count = ($urandom_range(1) == 0) ? HYPOTHESES : $urandom_range(HYPOTHESES, 1);
        passes = (hyp_count > LANES) ? 2 : 1;
        number = 16'($urandom);
        search_meta = {2'(passes), 5'(hyp_count), number, 6'(beam)};
        for (int pass = 0; pass < passes; pass++) begin
            run_pass(beam, hyp_count, number, pass, (pass == 0) ? offset : int'($urandom_range(12)) - 4);
            repeat ($urandom_range(20, 10)) @(negedge clk);
        end
        for (hyp = 0; hyp < HYPOTHESES; hyp++) begin
            sw_check_word(hyp % 2, 8 * beam + hyp / 2, 1'b0, "search");
            sw_check_word(hyp % 2, 8 * beam + hyp / 2, 1'b1, "search");
        end
        searches_run++;
    endtask

    initial begin
        int seed;
        int searches;
        int offsets;

        seed = 1;
        searches = 300;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("searches=%d", searches));
        void'($urandom(seed));

        // first sweep, then every word written by software
        repeat (2) @(negedge clk);
        block_reset();
        while (sweeping) @(negedge clk);
        for (int memory = 0; memory < 2; memory++) begin
            for (int word = 0; word < WORDS; word++) begin
                sw_write_word(memory, word, 1'b0, random_word());
                sw_write_word(memory, word, 1'b1, random_word());
            end
        end
        check_table("filled");

        // software accesses during the sweep of a later block reset
        for (int round = 0; round < 2; round++) begin
            block_reset();
            sweep_traffic();
            check_table("after the sweep");
            for (int word = 0; word < WORDS; word++) begin
                sw_write_word($urandom_range(1), word, $urandom_range(1), random_word());
            end
        end

        // searches whose first pass meets a request at each cycle from 4 before to 8 after it in turn
        offsets = 13;
        for (int search = 0; search < searches; search++) begin
            run_search(search % offsets - 4);
        end
        check_table("after the searches");

        $display("%0d cycles, %0d block resets, %0d searches, %0d passes", cycle, block_resets, searches_run,
                 passes_run);
        $display("compared: %0d reads, %0d writes; %0d reads and %0d writes during sweeps; worst answer %0d cycles",
                 reads_checked, answered[1], sweep_reads, sweep_writes, answer_worst);
        if (mismatches != 0 || sweep_reads == 0 || sweep_writes == 0 || searches_run != searches
            || merge_accesses.num() != offsets) begin
            $display("FAIL tb_peak_port: %0d mismatches", mismatches);
            $fatal(1, "peak port check failed");
        end
        $display("PASS tb_peak_port");
        $finish;
    end

endmodule
