`timescale 1ns / 1ps

module tb_search_match;

    localparam int LANES = 8;
    // beams that searches use; software writes to them only while no search is open
    localparam int SEARCH_BEAMS = 8;
    localparam int TABLE_BEAMS = 16;

    logic clk = 1'b0;

    always #4 clk = !clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    logic arst_n = 1'b0;
    logic srst_n = 1'b0;
    logic block_rst_n = 1'b0;
    logic scan_en = 1'b0;

    // shared schedule: each side runs it against its own unit
    typedef struct {
        int          start;
        logic        write;
        logic [1:0]  select;
        logic [9:0]  index;
        logic [31:0] wdata;
    } access_t;

    typedef struct {
        int         start;
        logic [5:0] beam;
    } lookup_t;

    typedef struct {
        int          start;
        logic        buffer;
        logic [5:0]  beam;
        logic [15:0] number;
        int          report_delay;
    } search_t;

    access_t accesses[$];
    lookup_t lookups[$];
    search_t searches[$];

    // recorded streams
    typedef struct {
        int          at;
        logic [63:0] value;
    } event_t;

    typedef struct {
        int          at;
        logic        buffer;
        logic [9:0]  first;
        logic [10:0] count;
        logic [1:0]  passes;
        logic [63:0] taps;
        logic [9:0]  window;
        logic [28:0] meta;
    } start_t;

    event_t sw_answers [2][$];
    event_t lookup_answers [2][$];
    event_t takes [2][$];
    event_t merges [2][$];
    start_t starts [2][$];
    // the last load of each lane before a pass: a fetch that starts again loads lanes twice
    event_t last_load [2][LANES];
    event_t first_loads [2][$];
    event_t second_loads [2][$];
    int     reports [2];
    int     accesses_done [2];

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic             sw_req_search = 1'b0;
        logic             sw_write = 1'b0;
        logic [1:0]       sw_select = 2'd0;
        logic [9:0]       sw_index = 10'd0;
        logic [31:0]      sw_wdata = 32'd0;
        logic             sw_ack;
        logic             sw_refused;
        logic [31:0]      sw_rdata;
        logic             search_valid = 1'b0;
        logic             search_buffer = 1'b0;
        logic [5:0]       search_beam = 6'd0;
        logic [15:0]      search_number = 16'd0;
        logic             search_take;
        logic             lookup_valid = 1'b0;
        logic [5:0]       lookup_beam = 6'd0;
        logic             lookup_done;
        logic [23:0]      lookup_freq;
        logic             read_start;
        logic             read_buffer;
        logic [9:0]       read_first;
        logic [10:0]      read_count;
        logic [1:0]       read_passes;
        logic             read_busy = 1'b0;
        logic             smp_first = 1'b0;
        logic [1:0]       smp_pass = 2'd0;
        logic [63:0]      lane_taps;
        logic [9:0]       window_start;
        logic [LANES-1:0] lane_load;
        logic [31:0]      lane_inc;
        logic [28:0]      search_meta;
        logic             merge_taken = 1'b0;
        logic             report_push = 1'b0;

        if (side == 0) begin : g_dut
            search_control #(.LANES (LANES)) u_dut (.*);
        end else begin : g_dut
            search_control_release #(.LANES (LANES)) u_dut (.*);
        end

        // software port
        initial begin
            for (int k = 0; ; k++) begin
                access_t access;
                wait (accesses.size() > k);
                access = accesses[k];
                while (cycle < access.start) @(posedge clk);
                #1;
                sw_req_search = 1'b1;
                sw_write = access.write;
                sw_select = access.select;
                sw_index = access.index;
                sw_wdata = access.wdata;
                do @(posedge clk); while (sw_ack !== 1'b1);
                // the read data counts only for an executed read
                sw_answers[side].push_back('{cycle, {access.write, sw_refused, 30'd0,
                    (access.write || sw_refused) ? 32'd0 : sw_rdata}});
                #1;
                sw_req_search = 1'b0;
                sw_write = 1'bx;
                sw_index = 10'bx;
                sw_wdata = 32'bx;
                @(posedge clk);
                accesses_done[side] = k + 1;
                if ((accesses.size() > k + 1) && (accesses[k + 1].start < cycle)) begin
                    $error("side %0d: access %0d starts late", side, k + 1);
                end
            end
        end

        // tune frequency lookups
        initial begin
            for (int k = 0; ; k++) begin
                lookup_t lookup;
                wait (lookups.size() > k);
                lookup = lookups[k];
                while (cycle < lookup.start) @(posedge clk);
                #1;
                lookup_valid = 1'b1;
                lookup_beam = lookup.beam;
                do @(posedge clk); while (lookup_done !== 1'b1);
                lookup_answers[side].push_back('{cycle, 64'(lookup_freq)});
                #1;
                lookup_valid = 1'b0;
            end
        end

        // scheduler end of the searches
        initial begin
            for (int k = 0; ; k++) begin
                search_t search;
                wait (searches.size() > k);
                search = searches[k];
                while (cycle < search.start) @(posedge clk);
                #1;
                search_valid = 1'b1;
                search_buffer = search.buffer;
                search_beam = search.beam;
                search_number = search.number;
                do @(posedge clk); while (search_take !== 1'b1);
                takes[side].push_back('{cycle, 64'(search.number)});
                #1;
                search_valid = 1'b0;
            end
        end

        // capture reader, peak merge and history as far as the search control sees them
        initial begin
            for (int k = 0; ; k++) begin
                int count;
                int passes;
                do @(posedge clk); while (read_start !== 1'b1);
                starts[side].push_back('{cycle, read_buffer, read_first, read_count, read_passes, lane_taps,
                    window_start, search_meta});
                for (int lane = 0; lane < LANES; lane++) begin
                    first_loads[side].push_back(last_load[side][lane]);
                    last_load[side][lane] = '{0, 64'd0};
                end
                count = read_count;
                passes = read_passes;
                #1 read_busy = 1'b1;
                for (int pass = 0; pass < passes; pass++) begin
                    for (int n = 0; n < count; n++) begin
                        @(posedge clk);
                        #1;
                        smp_first = (n == 5);
                        smp_pass = 2'(pass);
                        if ((pass == passes - 1) && (n == count - 1)) begin
                            read_busy = 1'b0;
                        end
                    end
                end
                repeat (6) @(posedge clk);
                #1 smp_first = 1'b0;
                repeat (12) @(posedge clk);
                merges[side].push_back('{cycle, 64'(search_meta)});
                for (int lane = 0; lane < LANES; lane++) begin
                    if (passes == 2) begin
                        second_loads[side].push_back(last_load[side][lane]);
                    end
                    last_load[side][lane] = '{0, 64'd0};
                end
                #1 merge_taken = 1'b1;
                @(posedge clk);
                #1 merge_taken = 1'b0;
                repeat (searches[k].report_delay) @(posedge clk);
                #1 report_push = 1'b1;
                @(posedge clk);
                #1 report_push = 1'b0;
                reports[side] = k + 1;
            end
        end

        always @(posedge clk) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_load[lane]) begin
                    last_load[side][lane] = '{cycle, {lane_inc, 32'(lane)}};
                end
            end
            if ($countones(lane_load) > 1) begin
                $error("side %0d: two lanes loaded at once", side);
            end
        end
    end

    int seed = 1;
    int search_count = 40;
    int quiet = 0;
    int restarts = 0;
    int shortest = 0;

    // table contents as written, for the settings of each search
    logic [31:0] uw_table [256];

    function automatic void add_access(int start, logic write, logic [1:0] select, logic [9:0] index,
                                       logic [31:0] wdata);
        accesses.push_back('{start, write, select, index, wdata});
        if (write && (select == 2'd0)) begin
            uw_table[index[7:0]] = wdata;
        end
    endfunction

    function automatic logic [31:0] settings_word();
        logic [9:0] window;
        logic [9:0] length;
        logic [4:0] hyp_count;
        case ($urandom_range(0, 5))
            0: window = 10'($urandom_range(993, 1023));
            1: window = 10'd992;
            2: window = 10'd0;
            default: window = 10'($urandom_range(0, 1023));
        endcase
        case ($urandom_range(0, 4))
            0: length = 10'd0;
            1: length = 10'd1;
            2: length = 10'($urandom_range(0, 200));
            default: length = 10'($urandom_range(0, 40));
        endcase
        hyp_count = 5'($urandom_range(0, 31));
        return {3'($urandom()), hyp_count, 6'($urandom()), length, 6'($urandom()), window};
    endfunction

    // one table write of beam BEAM at START: a word of uw_mem or a half of hyp_mem
    function automatic void table_write(int start, int beam);
        if ($urandom_range(0, 4) == 0) begin
            logic [1:0] word;
            word = 2'($urandom_range(0, 3));
            add_access(start, 1'b1, 2'd0, 10'({beam[5:0], word}),
                (word == 2'd2) ? settings_word() : $urandom());
        end else begin
            add_access(start, 1'b1, 2'd1, 10'({beam[5:0], 4'($urandom_range(0, 15))}), $urandom());
        end
    endfunction

    function automatic void table_read(int start);
        logic [5:0] beam;
        beam = 6'($urandom_range(0, TABLE_BEAMS - 1));
        if ($urandom_range(0, 1) == 0) begin
            add_access(start, 1'b0, 2'd0, 10'({beam, 2'($urandom_range(0, 3))}), 32'd0);
        end else begin
            add_access(start, 1'b0, 2'd1, 10'({beam, 4'($urandom_range(0, 15))}), 32'd0);
        end
    endfunction

    task automatic wait_accesses();
        while ((accesses_done[0] < accesses.size()) || (accesses_done[1] < accesses.size())) @(posedge clk);
    endtask

    // an offset that must hold for every event of a stream, or a range
    int offset_errors = 0;

    task automatic compare(string name, event_t head[$], event_t release_events[$], int least, int most,
                           logic [63:0] mask = '1);
        int low;
        int high;
        int histogram [int];
        string text;
        if (head.size() != release_events.size()) begin
            $display("ERROR %s: %0d events, %0d in release 3.0", name, head.size(), release_events.size());
            offset_errors++;
        end
        low = 1 << 30;
        high = -(1 << 30);
        for (int n = 0; (n < head.size()) && (n < release_events.size()); n++) begin
            int offset;
            offset = head[n].at - release_events[n].at;
            if (offset < low) low = offset;
            if (offset > high) high = offset;
            histogram[offset]++;
            if ((head[n].value & mask) !== (release_events[n].value & mask)) begin
                $display("ERROR %s %0d: %h at cycle %0d, release 3.0 %h at %0d", name, n, head[n].value & mask,
                    head[n].at, release_events[n].value & mask, release_events[n].at);
                offset_errors++;
            end
        end
        if ((head.size() > 0) && ((low < least) || (high > most))) begin
            $display("ERROR %s: offsets %0d to %0d, limits %0d to %0d", name, low, high, least, most);
            offset_errors++;
        end
        text = "";
        foreach (histogram[offset]) begin
            text = {text, $sformatf(" %+0d:%0d", offset, histogram[offset])};
        end
        $display("stream %-24s %5d events, offsets%s", name, head.size(), text);
    endtask

    initial begin
        int now;
        event_t prefetched [2][$];
        event_t fetched [2][$];
        event_t read_answers [2][$];
        event_t write_answers [2][$];
        event_t refusals [2][$];
        event_t loads_ahead [2][$];
        event_t loads_taken [2][$];

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("searches=%d", search_count));
        void'($value$plusargs("quiet=%d", quiet));
        void'($urandom(seed));

        repeat (4) @(posedge clk);
        #1 block_rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        arst_n = 1'b1;
        srst_n = 1'b1;

        // table contents of every beam in use
        now = cycle + 4;
        for (int beam = 0; beam < TABLE_BEAMS; beam++) begin
            for (int word = 0; word < 4; word++) begin
                add_access(now, 1'b1, 2'd0, 10'(beam * 4 + word), (word == 2) ? settings_word() : $urandom());
                now += 12;
            end
            for (int half = 0; half < 16; half++) begin
                add_access(now, 1'b1, 2'd1, 10'(beam * 16 + half), $urandom());
                now += 12;
            end
        end
        wait_accesses();

        for (int n = 0; n < search_count; n++) begin
            search_t search;
            int length;
            int span;
            logic [31:0] settings;

            // the next beam's lookup comes first in most searches, so its fetch runs ahead
            search.beam = 6'($urandom_range(0, SEARCH_BEAMS - 1));
            search.buffer = $urandom_range(0, 1);
            search.number = 16'(n);
            search.report_delay = $urandom_range(1, 60);
            now = cycle + 3;
            if ($urandom_range(0, 3) != 0) begin
                lookups.push_back('{now, search.beam});
                search.start = now + $urandom_range(10, 60);
            end else begin
                search.start = now + $urandom_range(0, 20);
            end
            searches.push_back(search);

            // software traffic while the search runs, writes only to beams outside the searches
            settings = uw_table[{search.beam, 2'd2}];
            length = (settings[25:16] == 10'd0) ? 32 : settings[25:16] + 31;
            span = 2 * length + 100;
            if (!quiet) begin
                for (int start = now + $urandom_range(0, 12); start < now + span; start += $urandom_range(20, 45)) begin
                    if ($urandom_range(0, 2) == 0) begin
                        table_write(start, $urandom_range(SEARCH_BEAMS, TABLE_BEAMS - 1));
                    end else begin
                        table_read(start);
                    end
                end
            end

            // one lookup while the search runs, well before its end on either side, which the next
            // fetch serves
            if ($urandom_range(0, 1) == 0) begin
                lookups.push_back('{search.start + 20, 6'($urandom_range(0, TABLE_BEAMS - 1))});
            end

            while ((reports[0] <= n) || (reports[1] <= n)) @(posedge clk);
            wait_accesses();

            // with both units idle: table writes to any beam, some while a fetch runs ahead
            now = cycle + 2;
            if ($urandom_range(0, 2) == 0) begin
                lookups.push_back('{now, 6'($urandom_range(0, SEARCH_BEAMS - 1))});
            end
            repeat ($urandom_range(0, 3)) begin
                now += $urandom_range(1, 16);
                table_write(now, $urandom_range(0, TABLE_BEAMS - 1));
                now += 12;
                restarts++;
            end
            if ($urandom_range(0, 1) == 0) begin
                table_read(now + 2);
            end
            wait_accesses();

            // a core reset now and then, with refused accesses in it
            if (n % 10 == 9) begin
                @(posedge clk);
                #1;
                arst_n = 1'b0;
                srst_n = 1'b0;
                now = cycle + 2;
                table_read(now);
                table_write(now + 12, $urandom_range(SEARCH_BEAMS, TABLE_BEAMS - 1));
                wait_accesses();
                @(posedge clk);
                #1;
                arst_n = 1'b1;
                srst_n = 1'b1;
            end
            repeat (20) @(posedge clk);
        end

        // a start right at its take had its fetch done ahead; release 3.0's side tells them apart
        for (int side = 0; side < 2; side++) begin
            for (int n = 0; n < starts[1].size(); n++) begin
                logic ahead;
                ahead = (starts[1][n].at - takes[1][n].at == -1);
                if (ahead) begin
                    prefetched[side].push_back('{starts[side][n].at, 64'(n)});
                end else begin
                    fetched[side].push_back('{starts[side][n].at, 64'(n)});
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    if (ahead) begin
                        loads_ahead[side].push_back(first_loads[side][n * LANES + lane]);
                    end else begin
                        loads_taken[side].push_back(first_loads[side][n * LANES + lane]);
                    end
                end
            end
            for (int n = 0; n < sw_answers[side].size(); n++) begin
                if (sw_answers[side][n].value[62]) begin
                    refusals[side].push_back(sw_answers[side][n]);
                end else if (sw_answers[side][n].value[63]) begin
                    write_answers[side].push_back(sw_answers[side][n]);
                end else begin
                    read_answers[side].push_back(sw_answers[side][n]);
                end
            end
        end

        compare("software write answers", write_answers[0], write_answers[1], 0, 0);
        compare("software read answers", read_answers[0], read_answers[1], 2, 2);
        compare("software refusals", refusals[0], refusals[1], 0, 0);
        compare("lookups", lookup_answers[0], lookup_answers[1], 0, 0);
        compare("takes", takes[0], takes[1], 0, 0);
        if (quiet) begin
            compare("starts after a prefetch", prefetched[0], prefetched[1], 0, 0);
            compare("starts after a fetch", fetched[0], fetched[1], 1, 1);
            // a fetch ahead starts when the search before ends, which a fetch on the take delays
            compare("loads ahead of the take", loads_ahead[0], loads_ahead[1], 1, 2);
            compare("loads after the take", loads_taken[0], loads_taken[1], 1, 1);
        end else begin
            compare("starts after a prefetch", prefetched[0], prefetched[1], 0, 3);
            compare("starts after a fetch", fetched[0], fetched[1], 0, 4);
            compare("loads ahead of the take", loads_ahead[0], loads_ahead[1], 0, 6);
            compare("loads after the take", loads_taken[0], loads_taken[1], 0, 6);
        end
        compare("second pass loads", second_loads[0], second_loads[1], quiet ? 1 : 0, quiet ? 2 : 8);
        compare("merge metadata", merges[0], merges[1], 0, quiet ? 1 : 4);
        begin
            event_t settings [2][$];
            for (int side = 0; side < 2; side++) begin
                for (int n = 0; n < starts[side].size(); n++) begin
                    settings[side].push_back('{starts[side][n].at, {starts[side][n].buffer, starts[side][n].first,
                        starts[side][n].count, starts[side][n].passes, starts[side][n].window,
                        starts[side][n].meta}});
                    settings[side].push_back('{starts[side][n].at, starts[side][n].taps});
                end
            end
            compare("start settings and taps", settings[0], settings[1], 0, quiet ? 1 : 4);
        end

        // two passes of 32 samples leave the least time for the second pass's loads
        for (int n = 0; n < starts[0].size(); n++) begin
            shortest += (starts[0][n].count == 11'd32) && (starts[0][n].passes == 2'd2);
        end

        $display("%0d searches, %0d accesses, %0d table writes between searches, %0d prefetched and %0d fetched starts, %0d of two passes of 32 samples",
            searches.size(), accesses.size(), restarts, prefetched[1].size(), fetched[1].size(), shortest);
        if ((offset_errors == 0) && (prefetched[1].size() > 0) && (fetched[1].size() > 0) && (shortest > 0)) begin
            $display("PASS tb_search_match");
        end else begin
            $display("FAIL tb_search_match: %0d stream errors", offset_errors);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL tb_search_match: watchdog");
        $fatal(1);
    end

endmodule
