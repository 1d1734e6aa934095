`timescale 1ns / 1fs

module tb_answer_time;

    localparam real FAB_PERIOD = 20.0;
    localparam real SMP_PERIOD = 32.552;
    localparam real TIMEOUT_NS = 220.0;
    localparam int PAIRS = 200;
    localparam int STOPS = 48;
    localparam int ERROR_CYCLES = 16;
    localparam int HOLD_CYCLES = 31;
    localparam int WAKES = 8;
    localparam int HOLD_STOPS = 8;

    logic core_clk = 1'b0;
    logic smp_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic smp_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic stop_req = 1'b0;
    logic [1:0] filled = 2'b00;

    logic        core_root_clk;
    logic        core_gated_clk;
    logic        smp_root_clk;
    logic        fab_root_clk;
    logic        block_rst_n;
    logic        core_arst_n;
    logic        core_srst_n;
    logic        core_in_reset;
    logic        core_reset_waiting;
    logic        smp_rst_n_s;
    logic        smp_in_reset;
    logic        fab_rst_n_s;
    logic        fab_block_rst_n;
    logic        gate_enable;
    logic        stop_ack;
    logic        stopping;
    logic        resumed;

    logic        ahb_hsel = 1'b0;
    logic [19:0] ahb_haddr = 20'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;

    logic        core_req;
    logic [1:0]  core_tag;
    logic        core_write;
    logic [19:0] core_address;
    logic [31:0] core_wdata;
    logic        core_ack;
    logic [1:0]  core_ack_tag;
    logic        core_error;
    logic [31:0] core_rdata;
    logic        bridge_busy;
    logic        smp_req;
    logic [1:0]  smp_tag;
    logic [19:0] smp_address;

    logic        sw_req_search;
    logic        sw_req_peak;
    logic        sw_req_hist;
    logic        sw_write;
    logic [1:0]  sw_select;
    logic [9:0]  sw_index;
    logic [31:0] sw_wdata;
    logic        sw_ack_search;
    logic        sw_refused_search;
    logic [31:0] sw_rdata_search;
    logic        table_grant;
    logic        table_ack;
    logic        table_refused;
    logic [2:0]  ack_delay = 3'd0;
    logic [2:0]  refused_delay = 3'd0;
    int          table_delay = 0;

    real core_period = 7.8125;
    real core_rise = 0.0;
    int  errors = 0;
    int  kind_errors [string];

    // clocks
    // The fabric clock can be held low before a rising edge, so that this edge comes a chosen
    // time after a core_clk rise and the phase of the two clocks is swept from pair to pair.
    logic align_request = 1'b0;
    real  align_phase = 0.0;

    always begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk) begin
            core_rise = $realtime;
        end
    end

    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;

    initial begin
        forever begin
            #(FAB_PERIOD / 2.0);
            if (align_request) begin
                real wait_ns;
                wait_ns = align_phase - ($realtime - core_rise);
                while (wait_ns < 0.0) begin
                    wait_ns += core_period;
                end
                while (wait_ns >= core_period) begin
                    wait_ns -= core_period;
                end
                #(wait_ns);
                align_request = 1'b0;
            end
            fab_clk = 1'b1;
            #(FAB_PERIOD / 2.0);
            fab_clk = 1'b0;
        end
    end

    // clocks, resets, the stop control and the bridge
    clock_reset u_clock_reset (
        .core_clk           (core_clk),
        .smp_clk            (smp_clk),
        .fab_clk            (fab_clk),
        .scan_clk           (1'b0),
        .test_mode          (1'b0),
        .core_rst_n         (core_rst_n),
        .smp_rst_n          (smp_rst_n),
        .fab_rst_n          (fab_rst_n),
        .gate_enable        (gate_enable),
        .core_root_clk      (core_root_clk),
        .core_gated_clk     (core_gated_clk),
        .smp_root_clk       (smp_root_clk),
        .fab_root_clk       (fab_root_clk),
        .block_rst_n        (block_rst_n),
        .core_arst_n        (core_arst_n),
        .core_srst_n        (core_srst_n),
        .core_in_reset      (core_in_reset),
        .core_reset_waiting (core_reset_waiting),
        .smp_rst_n_s        (smp_rst_n_s),
        .smp_in_reset       (smp_in_reset),
        .fab_rst_n_s        (fab_rst_n_s),
        .fab_block_rst_n    (fab_block_rst_n)
    );

    stop_control #(
        .BUSY_WIDTH (6)
    ) u_stop_control (
        .clk                (core_root_clk),
        .block_rst_n        (block_rst_n),
        .stop_req           (stop_req),
        .core_req           (core_req),
        .filled             (filled),
        .core_busy          (6'd0),
        .bridge_busy        (bridge_busy),
        .rpt_valid          (1'b0),
        .core_in_reset      (core_in_reset),
        .core_reset_waiting (core_reset_waiting),
        .gate_enable        (gate_enable),
        .stop_ack           (stop_ack),
        .stopping           (stopping),
        .resumed            (resumed)
    );

    ahb_slave u_ahb_slave (
        .clk           (fab_root_clk),
        .rst_n         (fab_rst_n_s),
        .bridge_rst_n  (fab_block_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .core_stopped  (stop_ack),
        .core_in_reset (core_in_reset),
        .smp_in_reset  (smp_in_reset),
        .core_req      (core_req),
        .core_tag      (core_tag),
        .core_write    (core_write),
        .core_address  (core_address),
        .core_wdata    (core_wdata),
        .core_ack      (core_ack),
        .core_ack_tag  (core_ack_tag),
        .core_error    (core_error),
        .core_rdata    (core_rdata),
        .smp_req       (smp_req),
        .smp_tag       (smp_tag),
        .smp_address   (smp_address),
        .smp_ack       (1'b0),
        .smp_ack_tag   (2'd0),
        .smp_error     (1'b0),
        .smp_rdata     (32'd0)
    );

    config_regs u_config_regs (
        .clk               (core_gated_clk),
        .block_rst_n       (block_rst_n),
        .srst_n            (core_srst_n),
        .scan_en           (1'b0),
        .stopping          (stopping),
        .core_req          (core_req),
        .core_tag          (core_tag),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_wdata        (core_wdata),
        .core_ack          (core_ack),
        .core_ack_tag      (core_ack_tag),
        .core_error        (core_error),
        .core_rdata        (core_rdata),
        .bridge_busy       (bridge_busy),
        .enable            (),
        .filter_shift      (),
        .watchdog_extra    (),
        .push_valid        (),
        .push_beam         (),
        .queue_full        (1'b0),
        .queue_count       (4'd0),
        .searching         (1'b0),
        .buffer0_state     (2'd0),
        .buffer1_state     (2'd0),
        .sweeping          (1'b0),
        .tuning            (1'b0),
        .report_count      (3'd0),
        .next_search       (16'd0),
        .dropped_count     (16'd0),
        .dropped_last      (16'd0),
        .reported          (32'd0),
        .discard           (1'b0),
        .sw_req_search     (sw_req_search),
        .sw_req_peak       (sw_req_peak),
        .sw_req_hist       (sw_req_hist),
        .sw_write          (sw_write),
        .sw_select         (sw_select),
        .sw_index          (sw_index),
        .sw_wdata          (sw_wdata),
        .sw_ack_search     (sw_ack_search),
        .sw_refused_search (sw_refused_search),
        .sw_rdata_search   (sw_rdata_search),
        .sw_ack_peak       (1'b0),
        .sw_refused_peak   (1'b0),
        .sw_rdata_peak     (32'd0),
        .sw_ack_hist       (1'b0),
        .sw_refused_hist   (1'b0),
        .sw_rdata_hist     (32'd0)
    );

    // table unit
    // The search unit answers slowest: it keeps its memory for four cycles of a waiting request,
    // then reads in two cycles and registers the answer. The stand-in is its port arbiter with
    // the unit always busy. +table_delay=N answers N cycles later still, as a bad input.
    sw_port_arbiter #(
        .READ_LATENCY (5),
        .KEEP_CYCLES  (4)
    ) u_table (
        .clk          (core_gated_clk),
        .block_rst_n  (block_rst_n),
        .srst_n       (core_srst_n),
        .sw_req       (sw_req_search),
        .sw_write     (sw_write),
        .unit_request (1'b1),
        .grant        (table_grant),
        .grant_next   (),
        .sw_ack       (table_ack),
        .sw_refused   (table_refused)
    );

    always_ff @(posedge core_gated_clk) begin
        ack_delay <= {ack_delay[1:0], table_ack};
        refused_delay <= {refused_delay[1:0], table_refused};
    end

    assign sw_ack_search = (table_delay == 0) ? table_ack : ack_delay[table_delay - 1];
    assign sw_refused_search = (table_delay == 0) ? table_refused : refused_delay[table_delay - 1];

    function automatic logic [31:0] table_word(input logic [1:0] select, input logic [9:0] index);
        return {8'hA5, 10'd0, 2'(select), 2'd0, index};
    endfunction

    always_ff @(posedge core_gated_clk) begin
        if (table_grant) begin
            sw_rdata_search <= table_word(sw_select, sw_index);
        end
    end

    // the table word that a read of the search unit's windows returns
    function automatic logic [31:0] expected_word(input logic [19:0] address);
        if (address[19:16] == 4'h2) begin
            return table_word(2'd1, address[11:2]);
        end
        return table_word(2'd0, {2'b00, address[9:2]});
    endfunction

    // the first 20 errors of each kind, the text before its first comma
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
        if (kind_errors[kind] <= 20) begin
            $display("ERROR %0.3f ns core_clk %0.4f ns: %s", $realtime, core_period, text);
        end
    endtask

    // core side monitor
    // A pair is the answered first access and the table read right after it. Between the first
    // answer and the second, every core_clk edge must pass the root gate.
    int  pair_step = 0;
    real second_ack_time = 0.0;
    int  closed_edges = 0;
    int  gated_edges = 0;
    int  quiet_cycles = 0;
    int  request_gap = -1;
    int  close_low = 999;
    int  close_high = 0;
    logic request_before = 1'b0;
    logic enable_before = 1'b1;
    logic hold_trials = 1'b0;

    always @(posedge core_ack) begin
        if (pair_step == 1) begin
            pair_step = 2;
        end else if (pair_step == 2) begin
            pair_step = 3;
            second_ack_time = $realtime;
        end
    end

    always @(posedge core_gated_clk) begin
        gated_edges++;
    end

    always @(posedge core_root_clk) begin
        #0.001;
        if ((pair_step == 2) && !core_gated_clk) begin
            closed_edges++;
        end
    end

    // core cycles since the stop control last saw a request, at the next request and when the
    // gate closes
    always @(posedge core_root_clk) begin
        if (u_stop_control.request_sync && !request_before && (pair_step == 2)) begin
            request_gap = quiet_cycles;
        end
        if (!u_stop_control.gate_enable && enable_before && block_rst_n && !stop_req && !stopping && !hold_trials) begin
            close_low = (quiet_cycles < close_low) ? quiet_cycles : close_low;
            close_high = (quiet_cycles > close_high) ? quiet_cycles : close_high;
            if (quiet_cycles <= HOLD_CYCLES) begin
                fail($sformatf("root gate closed before the hold ran out, %0d cycles after the last request",
                    quiet_cycles));
            end
        end
        quiet_cycles = u_stop_control.request_sync ? 0 : quiet_cycles + 1;
        request_before = u_stop_control.request_sync;
        enable_before = u_stop_control.gate_enable;
    end

    // bus master
    // An address is driven half a fabric cycle before the edge that samples it. The next
    // address of a row is on the bus from the first data cycle of the last, so the slave takes it
    // on the edge that ends the last.
    task automatic put_address(input logic [19:0] address);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_haddr = address;
    endtask

    task automatic put_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
    endtask

    // from the edge that sampled the address to the edge that ends the data phase
    task automatic data_phase(input logic next, input logic [19:0] next_address, output int cycles,
                              output logic error, output logic [31:0] rdata);
        cycles = 0;
        do begin
            @(negedge fab_root_clk);
            cycles++;
            if (cycles == 1) begin
                if (next) begin
                    put_address(next_address);
                end else begin
                    put_idle();
                end
            end
        end while (!ahb_hreadyout && (cycles < 40));
        error = ahb_hresp;
        rdata = ahb_hrdata;
    endtask

    task automatic align(input real phase);
        align_phase = phase;
        align_request = 1'b1;
        wait (!align_request);
    endtask

    // idle: the gate must close by itself once the hold has run out
    task automatic wait_closed(input string what);
        fork
            wait (!u_stop_control.gate_enable && !core_req && !core_ack);
            begin
                repeat (HOLD_CYCLES + 40) begin
                    @(posedge core_root_clk);
                end
                fail($sformatf("root gate still open %0d cycles after %s", HOLD_CYCLES + 40, what));
            end
        join_any
        disable fork;
    endtask

    task automatic block_reset();
        core_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        stop_req = 1'b0;
        put_idle();
        #400;
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        fork
            wait (block_rst_n && !core_in_reset);
            begin
                #2us;
                fail("block reset, the core did not leave it");
            end
        join_any
        disable fork;
        repeat (20) begin
            @(posedge fab_root_clk);
        end
        wait_closed("the block reset");
    endtask

    // pairs: an answered access, then at once a read of a table of the search unit
    real answer_low;
    real answer_high;
    int  cycles_low;
    int  cycles_high;
    int  answered;
    int  first_high;
    int  gap_low;
    int  gap_high;
    int  closed_pairs;
    real worst_phase;

    task automatic read_pair(input int pair);
        logic [19:0] first;
        logic [19:0] second;
        int          first_cycles;
        int          second_cycles;
        logic        first_error;
        logic        second_error;
        logic [31:0] first_rdata;
        logic [31:0] second_rdata;
        real         second_time;
        real         answer;
        real         phase;

        first = (pair % 2 == 0) ? 20'h00000 : 20'h10000 + 20'((pair * 36) % 1024);
        second = (pair % 3 == 0) ? 20'h20000 + 20'((pair * 52) % 4096) : 20'h10000 + 20'((pair * 44) % 1024);
        phase = core_period * (pair + 0.5) / PAIRS;

        wait_closed("the last pair");
        align(phase);
        @(negedge fab_root_clk);
        put_address(first);
        closed_edges = 0;
        request_gap = -1;
        pair_step = 1;
        @(posedge fab_root_clk);
        data_phase(1'b1, second, first_cycles, first_error, first_rdata);
        @(posedge fab_root_clk);
        second_time = $realtime;
        data_phase(1'b0, 20'd0, second_cycles, second_error, second_rdata);

        if (first_error || (first_cycles > ERROR_CYCLES)) begin
            fail($sformatf("first access of a row ended in ERROR, %h after %0d cycles", first, first_cycles));
        end
        first_high = (first_cycles > first_high) ? first_cycles : first_high;
        if (pair_step != 3) begin
            fail($sformatf("table read not answered by the core, %h after %0d cycles, ERROR %b", second, second_cycles,
                second_error));
            return;
        end
        answer = second_ack_time - second_time;
        if (second_error) begin
            fail($sformatf("table read ended in ERROR, %h with core_ack %0.2f ns after its address phase", second,
                answer));
        end else if (second_rdata !== expected_word(second)) begin
            fail($sformatf("table read data, %h read %h, %h expected", second, second_rdata, expected_word(second)));
        end
        if (closed_edges != 0) begin
            closed_pairs++;
            fail($sformatf("root gate closed between the two accesses, %0d core edges held back after requests %0d cycles apart",
                closed_edges, request_gap));
        end
        if (request_gap < 0) begin
            fail("no second request seen by the stop control");
        end else begin
            gap_low = (request_gap < gap_low) ? request_gap : gap_low;
            gap_high = (request_gap > gap_high) ? request_gap : gap_high;
        end
        if (answer > answer_high) begin
            answer_high = answer;
            worst_phase = phase;
        end
        answer_low = (answer < answer_low) ? answer : answer_low;
        if (!second_error) begin
            answered++;
            cycles_low = (second_cycles < cycles_low) ? second_cycles : cycles_low;
            cycles_high = (second_cycles > cycles_high) ? second_cycles : cycles_high;
        end
        pair_step = 0;
    endtask

    // stopped core: a read that reaches the bridge after the gate closed for a stop
    int stop_low;
    int stop_high;
    int stop_forwarded;

    task automatic read_stopped(input int trial);
        logic [19:0] address;
        int          cycles;
        logic        error;
        logic [31:0] rdata;
        int          edges_before;

        address = (trial % 2 == 0) ? 20'h00000 : 20'h10000 + 20'((trial * 28) % 1024);
        stop_req = 1'b1;
        fork
            wait (stop_ack);
            begin
                #2us;
                fail("stopped core, no stop_ack");
            end
        join_any
        disable fork;
        repeat (trial % 4) begin
            @(posedge fab_root_clk);
        end
        align(core_period * (trial + 0.5) / STOPS);
        @(negedge fab_root_clk);
        put_address(address);
        edges_before = gated_edges;
        @(posedge fab_root_clk);
        data_phase(1'b0, 20'd0, cycles, error, rdata);
        if (!error) begin
            fail($sformatf("stopped core, %h answered OKAY after %0d cycles", address, cycles));
        end else if (cycles > ERROR_CYCLES) begin
            fail($sformatf("stopped core, %h ended in ERROR after %0d cycles", address, cycles));
        end
        if (gated_edges != edges_before) begin
            fail($sformatf("stopped core, %0d gated edges during an access", gated_edges - edges_before));
        end
        if (cycles > 2) begin
            stop_forwarded++;
        end
        stop_low = (cycles < stop_low) ? cycles : stop_low;
        stop_high = (cycles > stop_high) ? cycles : stop_high;

        // the request left by a timeout is refused once the core resumes
        stop_req = 1'b0;
        fork
            wait (!stop_ack && !stopping && !core_req && !core_ack);
            begin
                #3us;
                fail("stopped core, not resumed");
            end
        join_any
        disable fork;
    endtask

    // wakes on a blocked edge
    int blocked_low;
    int blocked_high;

    task automatic blocked_wake(input int trial);
        int edges_before;
        int open_edges;

        wait_closed("the last trial");
        repeat (4 + trial % 3) begin
            @(posedge core_root_clk);
        end
        filled[trial % 2] = ~filled[trial % 2];
        fork
            wait (u_stop_control.wake);
            begin
                #1us;
                fail("blocked wake, no wake from a capture done");
            end
        join_any
        disable fork;
        if (u_stop_control.gate_enable) begin
            fail("blocked wake, the gate was open at the wake");
        end
        edges_before = gated_edges;
        fork
            begin
                wait (u_stop_control.gate_enable);
                wait (!u_stop_control.gate_enable);
            end
            begin
                repeat (HOLD_CYCLES + 40) begin
                    @(posedge core_root_clk);
                end
                fail("blocked wake, the gate did not open and close again");
            end
        join_any
        disable fork;
        repeat (2) begin
            @(posedge core_root_clk);
        end

        // the gate opens on the edge after the wake and passes one edge more than the hold
        open_edges = gated_edges - edges_before;
        if (open_edges != HOLD_CYCLES + 1) begin
            fail($sformatf("blocked wake, the gate passed %0d edges after a one-cycle wake, %0d expected",
                open_edges, HOLD_CYCLES + 1));
        end
        blocked_low = (open_edges < blocked_low) ? open_edges : blocked_low;
        blocked_high = (open_edges > blocked_high) ? open_edges : blocked_high;
    endtask

    // stops in the hold
    int hold_stop_edges;
    int after_stop_low;
    int after_stop_high;

    task automatic stop_in_hold(input int trial);
        int          cycles;
        logic        error;
        logic [31:0] rdata;
        int          edges_before;
        int          after_edges;

        wait_closed("the last trial");

        // the fabric sees the end of the last stop up to three of its cycles late
        repeat (4) begin
            @(posedge fab_root_clk);
        end
        @(negedge fab_root_clk);
        put_address(20'h00000);
        @(posedge fab_root_clk);
        data_phase(1'b0, 20'd0, cycles, error, rdata);
        if (error) begin
            fail($sformatf("stop in the hold, the access ended in ERROR after %0d cycles", cycles));
        end
        wait (!u_stop_control.wake);
        repeat (1 + trial % 8) begin
            @(posedge core_root_clk);
        end
        if (!u_stop_control.gate_enable || u_stop_control.wake) begin
            fail("stop in the hold, the hold was not running at the stop");
        end
        stop_req = 1'b1;
        fork
            wait (stop_ack);
            begin
                #2us;
                fail("stop in the hold, no stop_ack");
            end
        join_any
        disable fork;

        // twice the hold, so that it runs out while the core is stopped
        edges_before = gated_edges;
        repeat (2 * HOLD_CYCLES) begin
            @(posedge core_root_clk);
        end
        if (gated_edges != edges_before) begin
            hold_stop_edges += gated_edges - edges_before;
            fail($sformatf("gated edges during a stop in the hold, %0d while stop_ack was high",
                gated_edges - edges_before));
        end

        stop_req = 1'b0;
        fork
            wait (!stop_ack && !stopping);
            begin
                #3us;
                fail("stop in the hold, not resumed");
            end
        join_any
        disable fork;
        edges_before = gated_edges;
        fork
            wait (!u_stop_control.gate_enable);
            begin
                repeat (HOLD_CYCLES + 40) begin
                    @(posedge core_root_clk);
                end
            end
        join_any
        disable fork;
        repeat (2) begin
            @(posedge core_root_clk);
        end

        // stopping falls on the last edge of the stop, and the gate passes only the next one
        after_edges = gated_edges - edges_before;
        if (after_edges != 1) begin
            fail($sformatf("gate open after a stop in the hold, %0d edges after stopping fell, 1 expected",
                after_edges));
        end
        after_stop_low = (after_edges < after_stop_low) ? after_edges : after_stop_low;
        after_stop_high = (after_edges > after_stop_high) ? after_edges : after_stop_high;
    endtask

    task automatic run_period(input real period);
        int first_errors;
        first_errors = errors;
        kind_errors.delete();
        core_period = period;
        answer_low = 1.0e9;
        answer_high = 0.0;
        cycles_low = 99;
        cycles_high = 0;
        answered = 0;
        first_high = 0;
        gap_low = 999;
        gap_high = 0;
        closed_pairs = 0;
        close_low = 999;
        close_high = 0;
        stop_low = 99;
        stop_high = 0;
        stop_forwarded = 0;
        blocked_low = 999;
        blocked_high = 0;
        hold_stop_edges = 0;
        after_stop_low = 999;
        after_stop_high = 0;

        block_reset();
        hold_trials = 1'b1;
        for (int trial = 0; trial < HOLD_STOPS; trial++) begin
            stop_in_hold(trial);
        end
        for (int trial = 0; trial < WAKES; trial++) begin
            blocked_wake(trial);
        end
        hold_trials = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            read_pair(pair);
        end
        wait_closed("the last pair");
        for (int trial = 0; trial < STOPS; trial++) begin
            read_stopped(trial);
        end
        if (stop_forwarded == 0) begin
            fail("stopped core, no access reached the core end before the fabric saw the stop");
        end

        $display("core_clk %0.4f ns: %0d table reads after an answered access, %0d answered OKAY in %0d to %0d fabric cycles, core_ack %0.2f to %0.2f ns after the address phase (%0.2f ns left to the %0.0f ns of the timeout, worst at a phase of %0.3f ns), first accesses at most %0d cycles",
            period, PAIRS, answered, cycles_low, cycles_high, answer_low, answer_high, TIMEOUT_NS - answer_high, TIMEOUT_NS,
            worst_phase, first_high);
        $display("core_clk %0.4f ns: requests of a row %0d to %0d core cycles apart at the stop control, root gate closed in %0d pairs, closed by itself %0d to %0d cycles after the last request",
            period, gap_low, gap_high, closed_pairs, close_low, close_high);
        $display("core_clk %0.4f ns: %0d stops in the hold with %0d gated edges while stopped and %0d to %0d after stopping fell, %0d wakes on a blocked edge with %0d to %0d gated edges",
            period, HOLD_STOPS, hold_stop_edges, after_stop_low, after_stop_high, WAKES, blocked_low, blocked_high);
        $display("core_clk %0.4f ns: %0d reads of a stopped core ended in ERROR after %0d to %0d fabric cycles, %0d of them forwarded, %0d errors",
            period, STOPS, stop_low, stop_high, stop_forwarded, errors - first_errors);
    endtask

    initial begin
        real period;
        real periods [$];
        if (u_ahb_slave.u_core_ack_sync.LATE != 1'b1 || u_stop_control.u_request_sync.LATE != 1'b1) begin
            $fatal(1, "FAIL tb_answer_time: the synchronizers are not the late model");
        end
        if (!$value$plusargs("table_delay=%d", table_delay) || (table_delay < 0) || (table_delay > 3)) begin
            table_delay = 0;
        end
        // 128 and 160 MHz, clocks between them, and 184.3 MHz, the bound to which the counts are derived
        if ($value$plusargs("period_ns=%f", period)) begin
            periods = '{period};
        end else begin
            periods = '{7.8125, 7.5, 7.0, 6.6, 6.25, 5.4259};
        end
        $display("tb_answer_time: %0d core periods", periods.size());
        foreach (periods[index]) begin
            run_period(periods[index]);
        end
        if (errors == 0) begin
            $display("PASS tb_answer_time: %0d core periods, %0d pairs, %0d stops, %0d stops in the hold and %0d blocked wakes each, every synchronizer late, table answer %0d cycles late",
                periods.size(), PAIRS, STOPS, HOLD_STOPS, WAKES, table_delay);
        end else begin
            $fatal(1, "FAIL tb_answer_time: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL tb_answer_time: watchdog");
    end

endmodule
