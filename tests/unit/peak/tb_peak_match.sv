`timescale 1ns / 1ps

module tb_peak_match;

    localparam int LANES = 8;
    localparam int HYPOTHESES = 16;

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

    logic [LANES-1:0]       result_valid = '0;
    logic [LANES-1:0][28:0] result_metric = '0;
    logic [LANES-1:0][9:0]  result_timing = '0;
    logic [LANES-1:0][31:0] result_inc = '0;
    logic [LANES-1:0][1:0]  result_pass = '0;
    logic [28:0]            search_meta = '0;

    typedef struct packed {
        logic [5:0]  beam;
        logic [15:0] search;
        logic [3:0]  hyp;
        logic [9:0]  timing;
        logic [28:0] metric;
        logic [31:0] inc;
    } best_t;

    typedef struct packed {
        logic        ack;
        logic        refused;
        logic [31:0] rdata;
        logic        merge_taken;
        logic        best_valid;
        best_t       best;
        logic        sweeping;
    } outputs_t;

    outputs_t head;
    outputs_t previous;

    peak_merge #(.LANES(LANES)) u_head (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (scan_en),
        .sw_req_peak   (sw_req_peak),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (head.ack),
        .sw_refused    (head.refused),
        .sw_rdata      (head.rdata),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (head.merge_taken),
        .best_valid    (head.best_valid),
        .best_beam     (head.best.beam),
        .best_search   (head.best.search),
        .best_hyp      (head.best.hyp),
        .best_timing   (head.best.timing),
        .best_metric   (head.best.metric),
        .best_inc      (head.best.inc),
        .sweeping      (head.sweeping)
    );

    peak_merge_release #(.LANES(LANES)) u_release (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (scan_en),
        .sw_req_peak   (sw_req_peak),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (previous.ack),
        .sw_refused    (previous.refused),
        .sw_rdata      (previous.rdata),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (previous.merge_taken),
        .best_valid    (previous.best_valid),
        .best_beam     (previous.best.beam),
        .best_search   (previous.best.search),
        .best_hyp      (previous.best.hyp),
        .best_timing   (previous.best.timing),
        .best_metric   (previous.best.metric),
        .best_inc      (previous.best.inc),
        .sweeping      (previous.sweeping)
    );

    // latency of each stream against release 3.0, in core cycles
    localparam int BEST_OFFSET = 0;
    localparam int MERGE_OFFSET = 0;
    localparam int SWEEP_OFFSET = 0;
    localparam int REFUSAL_OFFSET = 0;
    localparam int WRITE_OFFSET = 1;
    localparam int READ_OFFSET = 2;
    // an answer within 12 core cycles of the request
    localparam int ANSWER_LIMIT = 11;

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

    // event streams: cycle and value of each event of either unit, compared in order
    typedef struct {
        int           at;
        logic [127:0] value;
    } event_t;

    event_t head_best [$];
    event_t previous_best [$];
    event_t head_merge [$];
    event_t previous_merge [$];
    event_t head_sweep [$];
    event_t previous_sweep [$];
    int     compared_best = 0;
    int     compared_merge = 0;
    int     compared_sweep = 0;
    int     sweep_reads = 0;
    int     sweep_reads_total = 0;

    function automatic void compare_streams(string name, ref event_t head_events [$], ref event_t previous_events [$],
                                            input int offset, ref int compared);
        event_t head_event;
        event_t previous_event;
        while (head_events.size() > 0 && previous_events.size() > 0) begin
            head_event = head_events.pop_front();
            previous_event = previous_events.pop_front();
            compared++;
            if (head_event.value !== previous_event.value || head_event.at - previous_event.at != offset) begin
                mismatch($sformatf("%s: cycle %0d value %h, release 3.0 cycle %0d value %h, offset %0d expected",
                                   name, head_event.at, head_event.value, previous_event.at, previous_event.value, offset));
            end
        end
    endfunction

    // outputs sampled between edges
    logic head_sweeping_seen = 1'b0;
    logic previous_sweeping_seen = 1'b0;

    always @(negedge clk) begin
        if (head.best_valid === 1'b1) begin
            head_best.push_back('{cycle, 128'(head.best)});
        end
        if (previous.best_valid === 1'b1) begin
            previous_best.push_back('{cycle, 128'(previous.best)});
        end
        if (head.merge_taken === 1'b1) begin
            head_merge.push_back('{cycle, 128'(1)});
        end
        if (previous.merge_taken === 1'b1) begin
            previous_merge.push_back('{cycle, 128'(1)});
        end
        if (head.sweeping !== head_sweeping_seen) begin
            head_sweep.push_back('{cycle, 128'(head.sweeping)});
            head_sweeping_seen = head.sweeping;
        end
        if (previous.sweeping !== previous_sweeping_seen) begin
            previous_sweep.push_back('{cycle, 128'(previous.sweeping)});
            previous_sweeping_seen = previous.sweeping;
        end
        compare_streams("best", head_best, previous_best, BEST_OFFSET, compared_best);
        compare_streams("merge_taken", head_merge, previous_merge, MERGE_OFFSET, compared_merge);
        // a software read during a sweep costs the sweep one more cycle than in release 3.0
        compare_streams("sweeping", head_sweep, previous_sweep, SWEEP_OFFSET + sweep_reads, compared_sweep);
        if (head_sweep.size() == 0 && previous_sweep.size() == 0 && !head.sweeping && !previous.sweeping) begin
            sweep_reads = 0;
        end
    end

    // expected best of each search, for the head alone
    best_t expected_best [$];
    int    checked_best = 0;

    always @(negedge clk) begin
        best_t expected;
        if (head.best_valid === 1'b1) begin
            if (expected_best.size() == 0) begin
                mismatch("best_valid without a finished search");
            end else begin
                expected = expected_best.pop_front();
                checked_best++;
                if (head.best !== expected) begin
                    mismatch($sformatf("best %h, expected %h", head.best, expected));
                end
            end
        end
    end

    // software port, one access at a time as the bridge makes them
    bit    sw_active = 1'b0;
    bit    sw_blocked = 1'b0;
    bit    sweep_reads_allowed = 1'b0;
    int    head_acks = 0;
    int    previous_acks = 0;
    int    head_answers = 0;
    int    previous_answers = 0;
    int    accesses = 0;
    int    answered [3] = '{0, 0, 0};
    int    nonzero_reads = 0;
    int    head_worst = 0;
    int    previous_worst = 0;

    always @(negedge clk) begin
        if (head.ack === 1'b1) begin
            head_acks++;
            head_answers++;
        end
        if (previous.ack === 1'b1) begin
            previous_acks++;
            previous_answers++;
        end
    end

    int          head_grant_at = -1;
    int          previous_grant_at = -1;
    int          grants_apart = 0;
    bit          head_refused;
    bit          previous_refused;
    logic [31:0] head_rdata;
    logic [31:0] previous_rdata;

    always @(posedge clk) begin
        if (u_head.sw_grant === 1'b1) begin
            head_grant_at = cycle;
        end
        if (u_release.u_sw_port.grant === 1'b1) begin
            previous_grant_at = cycle;
        end
    end

    // Answers are timed from the grant. The head gives up the cycle after a grant to its writes
    // where release 3.0 gave up the grant cycle, so a request that meets the writes of a pass may
    // be granted one cycle earlier or later. COMPARE low takes the answers without comparing them.
    // The bridge passes sw_rdata to ahb_hrdata with every answer, so the data of writes and
    // refusals is compared too, unless COMPARE_DATA is low.
    task automatic sw_access(input bit write, input int select, input int index, input logic [31:0] data,
                             input bit compare = 1'b1, input bit compare_data = 1'b1);
        int start;
        int head_at;
        int previous_at;
        int offset;
        string kind;

        sw_active = 1'b1;
        @(negedge clk);
        sw_write = write;
        sw_select = 2'(select);
        sw_index = 10'(index);
        sw_wdata = data;
        sw_req_peak = 1'b1;
        accesses++;
        start = cycle;
        head_at = -1;
        previous_at = -1;
        head_grant_at = -1;
        previous_grant_at = -1;
        head_acks = 0;
        previous_acks = 0;
        while ((head_at < 0 || previous_at < 0) && cycle - start < 40) begin
            @(negedge clk);
            if (head.ack === 1'b1 && head_at < 0) begin
                head_at = cycle;
                head_refused = head.refused;
                head_rdata = head.rdata;
            end
            if (previous.ack === 1'b1 && previous_at < 0) begin
                previous_at = cycle;
                previous_refused = previous.refused;
                previous_rdata = previous.rdata;
            end
        end
        sw_req_peak = 1'b0;
        @(negedge clk);
        sw_active = 1'b0;

        if (head_at < 0 || previous_at < 0) begin
            mismatch($sformatf("software access not answered, head %0d, release 3.0 %0d", head_at, previous_at));
            return;
        end
        if (head_acks != 1 || previous_acks != 1) begin
            mismatch($sformatf("software answers %0d and %0d for one request", head_acks, previous_acks));
        end
        if (previous_refused) begin
            kind = "refusal";
            offset = REFUSAL_OFFSET;
            head_grant_at = start;
            previous_grant_at = start;
            answered[0]++;
        end else if (write) begin
            kind = "write";
            offset = WRITE_OFFSET;
            answered[1]++;
        end else begin
            kind = "read";
            offset = READ_OFFSET;
            answered[2]++;
            if (previous_rdata != 32'd0) begin
                nonzero_reads++;
            end
        end
        if (compare && (head_refused !== previous_refused || head_grant_at < 0 || previous_grant_at < 0
            || head_grant_at - previous_grant_at > 1 || previous_grant_at - head_grant_at > 1
            || (head_at - head_grant_at) - (previous_at - previous_grant_at) != offset
            || (compare_data && head_rdata !== previous_rdata))) begin
            mismatch($sformatf("software %s of %0d.%0d: refused %b granted %0d answered %0d cycles after the request, data %h; release 3.0 refused %b granted %0d answered %0d, data %h",
                               kind, select, index, head_refused, head_grant_at - start, head_at - start, head_rdata,
                               previous_refused, previous_grant_at - start, previous_at - start, previous_rdata));
        end
        if (compare && head_grant_at != previous_grant_at) begin
            grants_apart++;
        end
        if (srst_n && head_at - start > head_worst) begin
            head_worst = head_at - start;
        end
        if (srst_n && previous_at - start > previous_worst) begin
            previous_worst = previous_at - start;
        end
        if (head_at - start > ANSWER_LIMIT) begin
            mismatch($sformatf("software %s answered after %0d cycles", kind, head_at - start));
        end
    endtask

    // Beams of a search in flight are kept from software, whose access would race the merge's
    // writes, and so is the stretch around each sweep counter.
    int reserved_beam = -1;

    function automatic bit sweep_near(int word);
        int low;
        int high;
        low = (u_head.sweep_address < u_release.sweep_address) ? u_head.sweep_address : u_release.sweep_address;
        high = (u_head.sweep_address > u_release.sweep_address) ? u_head.sweep_address : u_release.sweep_address;
        return word >= low - 2 && word <= high + 48;
    endfunction

    function automatic bit sweep_ending();
        return (head.sweeping !== previous.sweeping)
            || (head.sweeping && (u_head.sweep_address >= 9'd440 || u_release.sweep_address >= 9'd440));
    endfunction

    task automatic sw_traffic();
        bit write;
        bit sweeping;
        int word;
        int index;
        forever begin
            case ($urandom_range(9))
                0: repeat ($urandom_range(200, 40)) @(negedge clk);
                1, 2: @(negedge clk);
                default: repeat ($urandom_range(12, 1)) @(negedge clk);
            endcase
            while (sw_blocked || sweep_ending()) @(negedge clk);
            sweeping = head.sweeping || previous.sweeping;
            write = $urandom_range(1);
            if (sweeping && !write && !sweep_reads_allowed) begin
                write = 1'b1;
            end
            // most accesses go to the beams that the searches use
            do begin
                word = ($urandom_range(3) == 0) ? $urandom_range(511) : 8 * $urandom_range(7) + $urandom_range(7);
            end while ((word >> 3) == reserved_beam || (sweeping && sweep_near(word)));
            index = 2 * word + $urandom_range(1);
            if (sweeping && !write) begin
                sweep_reads++;
                sweep_reads_total++;
            end
            sw_access(write, $urandom_range(1), index, random_word());
        end
    endtask

    function automatic logic [31:0] random_word();
        case ($urandom_range(3))
            0: return 32'hffff_ffff;
            1: return 32'(1) << $urandom_range(31);
            default: return $urandom;
        endcase
    endfunction

    // resets, each with no software access in flight, and after the merge's writes, which
    // software may read later
    int core_resets = 0;
    int block_resets = 0;

    task automatic quiet_unit();
        sw_blocked = 1'b1;
        @(negedge clk);
        while (sw_active) @(negedge clk);
        while (u_head.write_active || u_release.write_active) @(negedge clk);
    endtask

    task automatic core_reset();
        quiet_unit();
        @(negedge clk);
        srst_n = 1'b0;
        result_valid = '0;
        if ($urandom_range(1) == 0) begin
            sw_access($urandom_range(1), $urandom_range(1), $urandom_range(1023), random_word());
        end
        repeat ($urandom_range(6, 1)) @(negedge clk);
        srst_n = 1'b1;
        sw_blocked = 1'b0;
        core_resets++;
    endtask

    task automatic block_reset();
        quiet_unit();
        @(negedge clk);
        srst_n = 1'b0;
        block_rst_n = 1'b0;
        result_valid = '0;
        repeat ($urandom_range(4, 1)) @(negedge clk);
        block_rst_n = 1'b1;
        repeat ($urandom_range(3, 1)) @(negedge clk);
        srst_n = 1'b1;
        sw_blocked = 1'b0;
        block_resets++;
    endtask

    // lane results as the lanes give them: all lanes in one cycle, held until the next pass
    int searches_run = 0;
    int searches_cut = 0;
    int passes_run = 0;

    function automatic logic [28:0] pass_metric(int mode, logic [28:0] base, int lane);
        case (mode)
            0: return 29'($urandom);
            1: return base ^ 29'($urandom_range(2));
            2: return {base[28:10], 10'($urandom)};
            3: return {base[28:20], 10'($urandom), base[9:0]};
            4: return base;
            5: return ($urandom_range(1) == 0) ? 29'h1fff_ffff : 29'd0;
            default: return {base[28:20], 10'($urandom_range(1)), 10'($urandom_range(1))};
        endcase
    endfunction

    task automatic run_search(int cut);
        int hyp_count;
        int passes;
        int beam;
        logic [15:0] number;
        best_t best;
        bit found;
        int mode;
        logic [28:0] base;
        int hyp;

        while (head.sweeping || previous.sweeping) @(negedge clk);
        case ($urandom_range(3))
            0: hyp_count = $urandom_range(LANES, 1);
            1: hyp_count = HYPOTHESES;
            default: hyp_count = $urandom_range(HYPOTHESES, 1);
        endcase
        passes = (hyp_count > LANES) ? 2 : 1;
        beam = $urandom_range(7);
        number = 16'($urandom);

        @(negedge clk);
        reserved_beam = beam;
        search_meta = {2'(passes), 5'(hyp_count), number, 6'(beam)};
        found = 1'b0;
        best = '0;
        for (int pass = 0; pass < passes; pass++) begin
            repeat ((pass == 0) ? $urandom_range(40, 2) : $urandom_range(120, 34)) @(negedge clk);
            if (pass == cut) begin
                core_reset();
                searches_cut++;
                return;
            end
            mode = $urandom_range(6);
            base = 29'($urandom);
            result_valid = '1;
            for (int lane = 0; lane < LANES; lane++) begin
                result_metric[lane] = pass_metric(mode, base, lane);
                result_timing[lane] = 10'($urandom);
                result_inc[lane] = $urandom;
                result_pass[lane] = 2'(pass);
                hyp = pass * LANES + lane;
                if (hyp < hyp_count && (!found || result_metric[lane] > best.metric)) begin
                    found = 1'b1;
                    best = '{6'(beam), number, 4'(hyp), result_timing[lane], result_metric[lane], result_inc[lane]};
                end
            end
            passes_run++;
            @(negedge clk);
            result_valid = '0;
        end
        expected_best.push_back(best);
        searches_run++;
        repeat ($urandom_range(60, 12)) @(negedge clk);
        reserved_beam = -1;
    endtask

    // a write granted in the cycle before a core reset is refused by the head, which then has not
    // made it, and made by release 3.0, which granted it with the reset still high
    int late_refusals = 0;

    task automatic late_refusal();
        int word;

        quiet_unit();
        while (head.sweeping || previous.sweeping) @(negedge clk);
        word = 300 + $urandom_range(100);
        fork
            begin
                @(posedge clk iff u_head.sw_grant === 1'b1);
                @(negedge clk);
                srst_n = 1'b0;
            end
            sw_access(1'b1, 0, 2 * word, 32'h5a5a_0000 | 32'(word), 1'b0);
        join
        if (head_refused !== 1'b1 || previous_refused !== 1'b0) begin
            mismatch($sformatf("late refusal: head refused %b, release 3.0 refused %b", head_refused, previous_refused));
        end
        repeat (3) @(negedge clk);
        srst_n = 1'b1;
        repeat (3) @(negedge clk);
        sw_access(1'b0, 0, 2 * word, 32'd0, 1'b0);
        if (previous_rdata !== (32'h5a5a_0000 | 32'(word)) || head_rdata === previous_rdata) begin
            mismatch($sformatf("late refusal: read back %h, release 3.0 %h", head_rdata, previous_rdata));
        end else begin
            late_refusals++;
        end
        // the read registers of peak_mem0 differ after the read-back until the next read
        sw_access(1'b1, 0, 2 * word, 32'd0, 1'b1, 1'b0);
        sw_access(1'b0, 0, 2 * word, 32'd0);
        sw_blocked = 1'b0;
    endtask

    initial begin
        int seed;
        int searches;

        seed = 1;
        searches = 400;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("searches=%d", searches));
        void'($urandom(seed));

        repeat (2) @(negedge clk);
        srst_n = 1'b0;
        block_rst_n = 1'b0;
        sw_blocked = 1'b1;
        repeat (3) @(negedge clk);
        block_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        srst_n = 1'b1;
        sw_blocked = 1'b0;

        fork
            sw_traffic();
        join_none

        for (int s = 0; s < searches; s++) begin
            sweep_reads_allowed = (s >= searches / 2);
            case ($urandom_range(39))
                0: block_reset();
                1, 2: core_reset();
                default: ;
            endcase
            run_search(($urandom_range(15) == 0) ? $urandom_range(1) : -1);
        end
        late_refusal();
        quiet_unit();
        repeat (100) @(negedge clk);
        compare_streams("best", head_best, previous_best, BEST_OFFSET, compared_best);

        $display("%0d cycles, %0d searches (%0d cut by a core reset), %0d passes, %0d core and %0d block resets",
                 cycle, searches_run, searches_cut, passes_run, core_resets, block_resets);
        $display("compared: %0d best, %0d merge_taken, %0d sweeping edges (%0d reads in sweeps), %0d refusals, %0d writes, %0d reads (%0d nonzero); %0d best results checked",
                 compared_best, compared_merge, compared_sweep, sweep_reads_total, answered[0], answered[1], answered[2],
                 nonzero_reads, checked_best);
        $display("worst software answer %0d cycles, release 3.0 %0d cycles; %0d grants a cycle apart; %0d late refusal",
                 head_worst, previous_worst, grants_apart, late_refusals);
        if (head_best.size() != 0 || previous_best.size() != 0 || head_merge.size() != 0 || previous_merge.size() != 0
            || head_sweep.size() != 0 || previous_sweep.size() != 0 || expected_best.size() != 0
            || head_answers != accesses || previous_answers != accesses) begin
            mismatch($sformatf("events left over: best %0d and %0d, merge_taken %0d and %0d, sweeping %0d and %0d, expected best %0d, software answers %0d and %0d to %0d accesses",
                               head_best.size(), previous_best.size(), head_merge.size(), previous_merge.size(),
                               head_sweep.size(), previous_sweep.size(), expected_best.size(), head_answers,
                               previous_answers, accesses));
        end
        if (mismatches != 0 || compared_best == 0 || checked_best == 0 || answered[0] == 0 || answered[1] == 0
            || nonzero_reads == 0 || compared_sweep == 0 || sweep_reads_total == 0 || late_refusals != 1) begin
            $display("FAIL tb_peak_match: %0d mismatches", mismatches);
            $fatal(1, "peak match failed");
        end
        $display("PASS tb_peak_match");
        $finish;
    end

endmodule
