diff -ruN a/tests/unit/answer/answer_time.f b/tests/unit/answer/answer_time.f
--- a/tests/unit/answer/answer_time.f
+++ b/tests/unit/answer/answer_time.f
@@ -0,0 +1,12 @@
+tests/unit/answer/sync_bit_late.sv
+rtl/lib/reset_sync.sv
+tests/unit/cross/sg13g2_mux2_2.sv
+rtl/lib/clock_mux.sv
+tests/unit/cross/sg13g2_slgcp_1.sv
+rtl/lib/clock_gate.sv
+rtl/core/sw_port_arbiter.sv
+rtl/core/config_regs.sv
+rtl/cross/clock_reset.sv
+rtl/cross/stop_control.sv
+rtl/cross/ahb_slave.sv
+tests/unit/answer/tb_answer_time.sv
diff -ruN a/tests/unit/answer/sync_bit_late.sv b/tests/unit/answer/sync_bit_late.sv
--- a/tests/unit/answer/sync_bit_late.sv
+++ b/tests/unit/answer/sync_bit_late.sv
@@ -0,0 +1,29 @@
+// Every change is taken one edge late, as a synchronizer whose first register resolves late
+// does, so each crossing costs its longest time. The bench checks LATE to see this model in use.
+module sync_bit #(
+    parameter logic RESET_VALUE = 1'b0
+) (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic d,
+    output logic q
+);
+
+    localparam bit LATE = 1'b1;
+
+    logic held;
+    logic meta;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held <= RESET_VALUE;
+            meta <= RESET_VALUE;
+            q <= RESET_VALUE;
+        end else begin
+            held <= d;
+            meta <= held;
+            q <= meta;
+        end
+    end
+
+endmodule
diff -ruN a/tests/unit/answer/tb_answer_time.sv b/tests/unit/answer/tb_answer_time.sv
--- a/tests/unit/answer/tb_answer_time.sv
+++ b/tests/unit/answer/tb_answer_time.sv
@@ -0,0 +1,661 @@
+`timescale 1ns / 1fs
+
+module tb_answer_time;
+
+    localparam real FAB_PERIOD = 20.0;
+    localparam real SMP_PERIOD = 32.552;
+    localparam real TIMEOUT_NS = 220.0;
+    localparam int PAIRS = 200;
+    localparam int STOPS = 48;
+    localparam int ERROR_CYCLES = 16;
+    localparam int HOLD_CYCLES = 31;
+
+    logic core_clk = 1'b0;
+    logic smp_clk = 1'b0;
+    logic fab_clk = 1'b0;
+    logic core_rst_n = 1'b0;
+    logic smp_rst_n = 1'b0;
+    logic fab_rst_n = 1'b0;
+    logic stop_req = 1'b0;
+
+    logic        core_root_clk;
+    logic        core_gated_clk;
+    logic        smp_root_clk;
+    logic        fab_root_clk;
+    logic        block_rst_n;
+    logic        core_arst_n;
+    logic        core_srst_n;
+    logic        core_in_reset;
+    logic        core_reset_waiting;
+    logic        smp_rst_n_s;
+    logic        smp_in_reset;
+    logic        fab_rst_n_s;
+    logic        gate_enable;
+    logic        stop_ack;
+    logic        stopping;
+    logic        resumed;
+
+    logic        ahb_hsel = 1'b0;
+    logic [19:0] ahb_haddr = 20'd0;
+    logic [1:0]  ahb_htrans = 2'b00;
+    logic        ahb_hwrite = 1'b0;
+    logic [2:0]  ahb_hsize = 3'd2;
+    logic [31:0] ahb_hwdata = 32'd0;
+    logic        ahb_hreadyout;
+    logic        ahb_hresp;
+    logic [31:0] ahb_hrdata;
+
+    logic        core_req;
+    logic [1:0]  core_tag;
+    logic        core_write;
+    logic [19:0] core_address;
+    logic [31:0] core_wdata;
+    logic        core_ack;
+    logic [1:0]  core_ack_tag;
+    logic        core_error;
+    logic [31:0] core_rdata;
+    logic        bridge_busy;
+    logic        smp_req;
+    logic [1:0]  smp_tag;
+    logic [19:0] smp_address;
+
+    logic        sw_req_search;
+    logic        sw_req_peak;
+    logic        sw_req_hist;
+    logic        sw_write;
+    logic [1:0]  sw_select;
+    logic [9:0]  sw_index;
+    logic [31:0] sw_wdata;
+    logic        sw_ack_search;
+    logic        sw_refused_search;
+    logic [31:0] sw_rdata_search;
+    logic        table_grant;
+    logic        table_ack;
+    logic        table_refused;
+    logic [2:0]  ack_delay = 3'd0;
+    logic [2:0]  refused_delay = 3'd0;
+    int          table_delay = 0;
+
+    real core_period = 7.8125;
+    real core_rise = 0.0;
+    int  errors = 0;
+    int  kind_errors [string];
+
+    // clocks
+    // The fabric clock can be held low before a rising edge, so that this edge comes a chosen
+    // time after a core_clk rise and the phase of the two clocks is swept from pair to pair.
+    logic align_request = 1'b0;
+    real  align_phase = 0.0;
+
+    always begin
+        #(core_period / 2.0);
+        core_clk = ~core_clk;
+        if (core_clk) begin
+            core_rise = $realtime;
+        end
+    end
+
+    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
+
+    initial begin
+        forever begin
+            #(FAB_PERIOD / 2.0);
+            if (align_request) begin
+                real wait_ns;
+                wait_ns = align_phase - ($realtime - core_rise);
+                while (wait_ns < 0.0) begin
+                    wait_ns += core_period;
+                end
+                while (wait_ns >= core_period) begin
+                    wait_ns -= core_period;
+                end
+                #(wait_ns);
+                align_request = 1'b0;
+            end
+            fab_clk = 1'b1;
+            #(FAB_PERIOD / 2.0);
+            fab_clk = 1'b0;
+        end
+    end
+
+    // clocks, resets, the stop control and the bridge
+    clock_reset u_clock_reset (
+        .core_clk           (core_clk),
+        .smp_clk            (smp_clk),
+        .fab_clk            (fab_clk),
+        .scan_clk           (1'b0),
+        .test_mode          (1'b0),
+        .core_rst_n         (core_rst_n),
+        .smp_rst_n          (smp_rst_n),
+        .fab_rst_n          (fab_rst_n),
+        .gate_enable        (gate_enable),
+        .core_root_clk      (core_root_clk),
+        .core_gated_clk     (core_gated_clk),
+        .smp_root_clk       (smp_root_clk),
+        .fab_root_clk       (fab_root_clk),
+        .block_rst_n        (block_rst_n),
+        .core_arst_n        (core_arst_n),
+        .core_srst_n        (core_srst_n),
+        .core_in_reset      (core_in_reset),
+        .core_reset_waiting (core_reset_waiting),
+        .smp_rst_n_s        (smp_rst_n_s),
+        .smp_in_reset       (smp_in_reset),
+        .fab_rst_n_s        (fab_rst_n_s)
+    );
+
+    stop_control #(
+        .BUSY_WIDTH (6)
+    ) u_stop_control (
+        .clk                (core_root_clk),
+        .gated_clk          (core_gated_clk),
+        .block_rst_n        (block_rst_n),
+        .stop_req           (stop_req),
+        .core_req           (core_req),
+        .filled             (2'b00),
+        .core_busy          (6'd0),
+        .bridge_busy        (bridge_busy),
+        .rpt_valid          (1'b0),
+        .core_in_reset      (core_in_reset),
+        .core_reset_waiting (core_reset_waiting),
+        .gate_enable        (gate_enable),
+        .stop_ack           (stop_ack),
+        .stopping           (stopping),
+        .resumed            (resumed)
+    );
+
+    ahb_slave u_ahb_slave (
+        .clk           (fab_root_clk),
+        .rst_n         (fab_rst_n_s),
+        .ahb_hsel      (ahb_hsel),
+        .ahb_haddr     (ahb_haddr),
+        .ahb_htrans    (ahb_htrans),
+        .ahb_hwrite    (ahb_hwrite),
+        .ahb_hsize     (ahb_hsize),
+        .ahb_hwdata    (ahb_hwdata),
+        .ahb_hready    (ahb_hreadyout),
+        .ahb_hreadyout (ahb_hreadyout),
+        .ahb_hresp     (ahb_hresp),
+        .ahb_hrdata    (ahb_hrdata),
+        .core_stopped  (stop_ack),
+        .core_in_reset (core_in_reset),
+        .smp_in_reset  (smp_in_reset),
+        .core_req      (core_req),
+        .core_tag      (core_tag),
+        .core_write    (core_write),
+        .core_address  (core_address),
+        .core_wdata    (core_wdata),
+        .core_ack      (core_ack),
+        .core_ack_tag  (core_ack_tag),
+        .core_error    (core_error),
+        .core_rdata    (core_rdata),
+        .smp_req       (smp_req),
+        .smp_tag       (smp_tag),
+        .smp_address   (smp_address),
+        .smp_ack       (1'b0),
+        .smp_ack_tag   (2'd0),
+        .smp_error     (1'b0),
+        .smp_rdata     (32'd0)
+    );
+
+    config_regs u_config_regs (
+        .clk               (core_gated_clk),
+        .block_rst_n       (block_rst_n),
+        .srst_n            (core_srst_n),
+        .scan_en           (1'b0),
+        .stopping          (stopping),
+        .core_req          (core_req),
+        .core_tag          (core_tag),
+        .core_write        (core_write),
+        .core_address      (core_address),
+        .core_wdata        (core_wdata),
+        .core_ack          (core_ack),
+        .core_ack_tag      (core_ack_tag),
+        .core_error        (core_error),
+        .core_rdata        (core_rdata),
+        .bridge_busy       (bridge_busy),
+        .enable            (),
+        .filter_shift      (),
+        .watchdog_extra    (),
+        .push_valid        (),
+        .push_beam         (),
+        .queue_full        (1'b0),
+        .queue_count       (4'd0),
+        .searching         (1'b0),
+        .buffer0_state     (2'd0),
+        .buffer1_state     (2'd0),
+        .sweeping          (1'b0),
+        .tuning            (1'b0),
+        .report_count      (3'd0),
+        .next_search       (16'd0),
+        .dropped_count     (16'd0),
+        .dropped_last      (16'd0),
+        .reported          (32'd0),
+        .discard           (1'b0),
+        .sw_req_search     (sw_req_search),
+        .sw_req_peak       (sw_req_peak),
+        .sw_req_hist       (sw_req_hist),
+        .sw_write          (sw_write),
+        .sw_select         (sw_select),
+        .sw_index          (sw_index),
+        .sw_wdata          (sw_wdata),
+        .sw_ack_search     (sw_ack_search),
+        .sw_refused_search (sw_refused_search),
+        .sw_rdata_search   (sw_rdata_search),
+        .sw_ack_peak       (1'b0),
+        .sw_refused_peak   (1'b0),
+        .sw_rdata_peak     (32'd0),
+        .sw_ack_hist       (1'b0),
+        .sw_refused_hist   (1'b0),
+        .sw_rdata_hist     (32'd0)
+    );
+
+    // table unit
+    // The search unit answers slowest: it keeps its memory for four cycles of a waiting request,
+    // then reads in two cycles and registers the answer. The stand-in is its port arbiter with
+    // the unit always busy. +table_delay=N answers N cycles later still, as a bad input.
+    sw_port_arbiter #(
+        .READ_LATENCY (5),
+        .KEEP_CYCLES  (4)
+    ) u_table (
+        .clk          (core_gated_clk),
+        .block_rst_n  (block_rst_n),
+        .srst_n       (core_srst_n),
+        .sw_req       (sw_req_search),
+        .sw_write     (sw_write),
+        .unit_request (1'b1),
+        .grant        (table_grant),
+        .grant_next   (),
+        .sw_ack       (table_ack),
+        .sw_refused   (table_refused)
+    );
+
+    always_ff @(posedge core_gated_clk) begin
+        ack_delay <= {ack_delay[1:0], table_ack};
+        refused_delay <= {refused_delay[1:0], table_refused};
+    end
+
+    assign sw_ack_search = (table_delay == 0) ? table_ack : ack_delay[table_delay - 1];
+    assign sw_refused_search = (table_delay == 0) ? table_refused : refused_delay[table_delay - 1];
+
+    function automatic logic [31:0] table_word(input logic [1:0] select, input logic [9:0] index);
+        return {8'hA5, 10'd0, 2'(select), 2'd0, index};
+    endfunction
+
+    always_ff @(posedge core_gated_clk) begin
+        if (table_grant) begin
+            sw_rdata_search <= table_word(sw_select, sw_index);
+        end
+    end
+
+    // the table word that a read of the search unit's windows returns
+    function automatic logic [31:0] expected_word(input logic [19:0] address);
+        if (address[19:16] == 4'h2) begin
+            return table_word(2'd1, address[11:2]);
+        end
+        return table_word(2'd0, {2'b00, address[9:2]});
+    endfunction
+
+    // the first 20 errors of each kind, the text before its first comma
+    task automatic fail(input string text);
+        string kind;
+        kind = text;
+        for (int index = 0; index < text.len(); index++) begin
+            if (text[index] == ",") begin
+                kind = text.substr(0, index - 1);
+                break;
+            end
+        end
+        errors++;
+        kind_errors[kind]++;
+        if (kind_errors[kind] <= 20) begin
+            $display("ERROR %0.3f ns core_clk %0.4f ns: %s", $realtime, core_period, text);
+        end
+    endtask
+
+    // core side monitor
+    // A pair is the answered first access and the table read right after it. Between the first
+    // answer and the second, every core_clk edge must pass the root gate.
+    int  pair_step = 0;
+    real second_ack_time = 0.0;
+    int  closed_edges = 0;
+    int  gated_edges = 0;
+    int  quiet_cycles = 0;
+    int  request_gap = -1;
+    int  close_low = 999;
+    int  close_high = 0;
+    logic request_before = 1'b0;
+    logic enable_before = 1'b1;
+
+    always @(posedge core_ack) begin
+        if (pair_step == 1) begin
+            pair_step = 2;
+        end else if (pair_step == 2) begin
+            pair_step = 3;
+            second_ack_time = $realtime;
+        end
+    end
+
+    always @(posedge core_gated_clk) begin
+        gated_edges++;
+    end
+
+    always @(posedge core_root_clk) begin
+        #0.001;
+        if ((pair_step == 2) && !core_gated_clk) begin
+            closed_edges++;
+        end
+    end
+
+    // core cycles since the stop control last saw a request, at the next request and when the
+    // gate closes
+    always @(posedge core_root_clk) begin
+        if (u_stop_control.request_sync && !request_before && (pair_step == 2)) begin
+            request_gap = quiet_cycles;
+        end
+        if (!u_stop_control.gate_enable && enable_before && block_rst_n && !stop_req && !stopping) begin
+            close_low = (quiet_cycles < close_low) ? quiet_cycles : close_low;
+            close_high = (quiet_cycles > close_high) ? quiet_cycles : close_high;
+            if (quiet_cycles <= HOLD_CYCLES) begin
+                fail($sformatf("root gate closed before the hold ran out, %0d cycles after the last request",
+                    quiet_cycles));
+            end
+        end
+        quiet_cycles = u_stop_control.request_sync ? 0 : quiet_cycles + 1;
+        request_before = u_stop_control.request_sync;
+        enable_before = u_stop_control.gate_enable;
+    end
+
+    // bus master
+    // An address is driven half a fabric cycle before the edge that samples it. The next
+    // address of a row is on the bus from the first data cycle of the last, so the slave takes it
+    // on the edge that ends the last.
+    task automatic put_address(input logic [19:0] address);
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_hwrite = 1'b0;
+        ahb_hsize = 3'd2;
+        ahb_haddr = address;
+    endtask
+
+    task automatic put_idle();
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+    endtask
+
+    // from the edge that sampled the address to the edge that ends the data phase
+    task automatic data_phase(input logic next, input logic [19:0] next_address, output int cycles,
+                              output logic error, output logic [31:0] rdata);
+        cycles = 0;
+        do begin
+            @(negedge fab_root_clk);
+            cycles++;
+            if (cycles == 1) begin
+                if (next) begin
+                    put_address(next_address);
+                end else begin
+                    put_idle();
+                end
+            end
+        end while (!ahb_hreadyout && (cycles < 40));
+        error = ahb_hresp;
+        rdata = ahb_hrdata;
+    endtask
+
+    task automatic align(input real phase);
+        align_phase = phase;
+        align_request = 1'b1;
+        wait (!align_request);
+    endtask
+
+    // idle: the gate must close by itself once the hold has run out
+    task automatic wait_closed(input string what);
+        fork
+            wait (!u_stop_control.gate_enable && !core_req && !core_ack);
+            begin
+                repeat (HOLD_CYCLES + 40) begin
+                    @(posedge core_root_clk);
+                end
+                fail($sformatf("root gate still open %0d cycles after %s", HOLD_CYCLES + 40, what));
+            end
+        join_any
+        disable fork;
+    endtask
+
+    task automatic block_reset();
+        core_rst_n = 1'b0;
+        smp_rst_n = 1'b0;
+        fab_rst_n = 1'b0;
+        stop_req = 1'b0;
+        put_idle();
+        #400;
+        core_rst_n = 1'b1;
+        smp_rst_n = 1'b1;
+        fab_rst_n = 1'b1;
+        fork
+            wait (block_rst_n && !core_in_reset);
+            begin
+                #2us;
+                fail("block reset, the core did not leave it");
+            end
+        join_any
+        disable fork;
+        repeat (20) begin
+            @(posedge fab_root_clk);
+        end
+        wait_closed("the block reset");
+    endtask
+
+    // pairs: an answered access, then at once a read of a table of the search unit
+    real answer_low;
+    real answer_high;
+    int  cycles_low;
+    int  cycles_high;
+    int  answered;
+    int  first_high;
+    int  gap_low;
+    int  gap_high;
+    int  closed_pairs;
+    real worst_phase;
+
+    task automatic read_pair(input int pair);
+        logic [19:0] first;
+        logic [19:0] second;
+        int          first_cycles;
+        int          second_cycles;
+        logic        first_error;
+        logic        second_error;
+        logic [31:0] first_rdata;
+        logic [31:0] second_rdata;
+        real         second_time;
+        real         answer;
+        real         phase;
+
+        first = (pair % 2 == 0) ? 20'h00000 : 20'h10000 + 20'((pair * 36) % 1024);
+        second = (pair % 3 == 0) ? 20'h20000 + 20'((pair * 52) % 4096) : 20'h10000 + 20'((pair * 44) % 1024);
+        phase = core_period * (pair + 0.5) / PAIRS;
+
+        wait_closed("the last pair");
+        align(phase);
+        @(negedge fab_root_clk);
+        put_address(first);
+        closed_edges = 0;
+        request_gap = -1;
+        pair_step = 1;
+        @(posedge fab_root_clk);
+        data_phase(1'b1, second, first_cycles, first_error, first_rdata);
+        @(posedge fab_root_clk);
+        second_time = $realtime;
+        data_phase(1'b0, 20'd0, second_cycles, second_error, second_rdata);
+
+        if (first_error || (first_cycles > ERROR_CYCLES)) begin
+            fail($sformatf("first access of a row ended in ERROR, %h after %0d cycles", first, first_cycles));
+        end
+        first_high = (first_cycles > first_high) ? first_cycles : first_high;
+        if (pair_step != 3) begin
+            fail($sformatf("table read not answered by the core, %h after %0d cycles, ERROR %b", second, second_cycles,
+                second_error));
+            return;
+        end
+        answer = second_ack_time - second_time;
+        if (second_error) begin
+            fail($sformatf("table read ended in ERROR, %h with core_ack %0.2f ns after its address phase", second,
+                answer));
+        end else if (second_rdata !== expected_word(second)) begin
+            fail($sformatf("table read data, %h read %h, %h expected", second, second_rdata, expected_word(second)));
+        end
+        if (closed_edges != 0) begin
+            closed_pairs++;
+            fail($sformatf("root gate closed between the two accesses, %0d core edges held back after requests %0d cycles apart",
+                closed_edges, request_gap));
+        end
+        if (request_gap < 0) begin
+            fail("no second request seen by the stop control");
+        end else begin
+            gap_low = (request_gap < gap_low) ? request_gap : gap_low;
+            gap_high = (request_gap > gap_high) ? request_gap : gap_high;
+        end
+        if (answer > answer_high) begin
+            answer_high = answer;
+            worst_phase = phase;
+        end
+        answer_low = (answer < answer_low) ? answer : answer_low;
+        if (!second_error) begin
+            answered++;
+            cycles_low = (second_cycles < cycles_low) ? second_cycles : cycles_low;
+            cycles_high = (second_cycles > cycles_high) ? second_cycles : cycles_high;
+        end
+        pair_step = 0;
+    endtask
+
+    // stopped core: a read that reaches the bridge after the gate closed for a stop
+    int stop_low;
+    int stop_high;
+    int stop_forwarded;
+
+    task automatic read_stopped(input int trial);
+        logic [19:0] address;
+        int          cycles;
+        logic        error;
+        logic [31:0] rdata;
+        int          edges_before;
+
+        address = (trial % 2 == 0) ? 20'h00000 : 20'h10000 + 20'((trial * 28) % 1024);
+        stop_req = 1'b1;
+        fork
+            wait (stop_ack);
+            begin
+                #2us;
+                fail("stopped core, no stop_ack");
+            end
+        join_any
+        disable fork;
+        repeat (trial % 4) begin
+            @(posedge fab_root_clk);
+        end
+        align(core_period * (trial + 0.5) / STOPS);
+        @(negedge fab_root_clk);
+        put_address(address);
+        edges_before = gated_edges;
+        @(posedge fab_root_clk);
+        data_phase(1'b0, 20'd0, cycles, error, rdata);
+        if (!error) begin
+            fail($sformatf("stopped core, %h answered OKAY after %0d cycles", address, cycles));
+        end else if (cycles > ERROR_CYCLES) begin
+            fail($sformatf("stopped core, %h ended in ERROR after %0d cycles", address, cycles));
+        end
+        if (gated_edges != edges_before) begin
+            fail($sformatf("stopped core, %0d gated edges during an access", gated_edges - edges_before));
+        end
+        if (cycles > 2) begin
+            stop_forwarded++;
+        end
+        stop_low = (cycles < stop_low) ? cycles : stop_low;
+        stop_high = (cycles > stop_high) ? cycles : stop_high;
+
+        // the request left by a timeout is refused once the core resumes
+        stop_req = 1'b0;
+        fork
+            wait (!stop_ack && !stopping && !core_req && !core_ack);
+            begin
+                #3us;
+                fail("stopped core, not resumed");
+            end
+        join_any
+        disable fork;
+    endtask
+
+    task automatic run_period(input real period);
+        int first_errors;
+        first_errors = errors;
+        kind_errors.delete();
+        core_period = period;
+        answer_low = 1.0e9;
+        answer_high = 0.0;
+        cycles_low = 99;
+        cycles_high = 0;
+        answered = 0;
+        first_high = 0;
+        gap_low = 999;
+        gap_high = 0;
+        closed_pairs = 0;
+        close_low = 999;
+        close_high = 0;
+        stop_low = 99;
+        stop_high = 0;
+        stop_forwarded = 0;
+
+        block_reset();
+        for (int pair = 0; pair < PAIRS; pair++) begin
+            read_pair(pair);
+        end
+        wait_closed("the last pair");
+        for (int trial = 0; trial < STOPS; trial++) begin
+            read_stopped(trial);
+        end
+        if (stop_forwarded == 0) begin
+            fail("stopped core, no access reached the core end before the fabric saw the stop");
+        end
+
+        $display("core_clk %0.4f ns: %0d table reads after an answered access, %0d answered OKAY in %0d to %0d fabric cycles, core_ack %0.2f to %0.2f ns after the address phase (%0.2f ns left to the %0.0f ns of the timeout, worst at a phase of %0.3f ns), first accesses at most %0d cycles",
+            period, PAIRS, answered, cycles_low, cycles_high, answer_low, answer_high, TIMEOUT_NS - answer_high, TIMEOUT_NS,
+            worst_phase, first_high);
+        $display("core_clk %0.4f ns: requests of a row %0d to %0d core cycles apart at the stop control, root gate closed in %0d pairs, closed by itself %0d to %0d cycles after the last request",
+            period, gap_low, gap_high, closed_pairs, close_low, close_high);
+        $display("core_clk %0.4f ns: %0d reads of a stopped core ended in ERROR after %0d to %0d fabric cycles, %0d of them forwarded, %0d errors",
+            period, STOPS, stop_low, stop_high, stop_forwarded, errors - first_errors);
+    endtask
+
+    initial begin
+        real period;
+        real periods [$];
+        if (u_ahb_slave.u_core_ack_sync.LATE != 1'b1 || u_stop_control.u_request_sync.LATE != 1'b1) begin
+            $fatal(1, "FAIL tb_answer_time: the synchronizers are not the late model");
+        end
+        if (!$value$plusargs("table_delay=%d", table_delay) || (table_delay < 0) || (table_delay > 3)) begin
+            table_delay = 0;
+        end
+        // 128 and 160 MHz, clocks between them, and 184.3 MHz, the bound to which the counts are derived
+        if ($value$plusargs("period_ns=%f", period)) begin
+            periods = '{period};
+        end else begin
+            periods = '{7.8125, 7.5, 7.0, 6.6, 6.25, 5.4259};
+        end
+        $display("tb_answer_time: %0d core periods", periods.size());
+        foreach (periods[index]) begin
+            run_period(periods[index]);
+        end
+        if (errors == 0) begin
+            $display("PASS tb_answer_time: %0d core periods, %0d pairs and %0d stops each, every synchronizer late, table answer %0d cycles late",
+                periods.size(), PAIRS, STOPS, table_delay);
+        end else begin
+            $fatal(1, "FAIL tb_answer_time: %0d errors", errors);
+        end
+        $finish;
+    end
+
+    initial begin
+        #50ms;
+        $fatal(1, "FAIL tb_answer_time: watchdog");
+    end
+
+endmodule
diff -ruN a/tests/unit/ctrl_b/tb_config_regs.sv b/tests/unit/ctrl_b/tb_config_regs.sv
--- a/tests/unit/ctrl_b/tb_config_regs.sv
+++ b/tests/unit/ctrl_b/tb_config_regs.sv
@@ -18,6 +18,7 @@
     logic [31:0] core_rdata;
     logic        bridge_busy;
     logic        enable;
+    logic [2:0]  watchdog_extra;
     logic [2:0]  filter_shift;
     logic        push_valid;
     logic [5:0]  push_beam;
@@ -349,7 +350,7 @@
         repeat (3) begin
             @(negedge clk);
         end
-        if (core_ack || bridge_busy || enable || (filter_shift != 3'd3) || push_valid
+        if (core_ack || bridge_busy || enable || (filter_shift != 3'd3) || (watchdog_extra != 3'd0) || push_valid
             || sw_req_search || sw_req_peak || sw_req_hist) begin
             fail("outputs after reset");
         end
@@ -364,7 +365,7 @@
         expect_access(1'b0, 20'h00010, 32'd0, 1'b0, 32'hA5A5_0012);
         expect_access(1'b0, 20'h00014, 32'd0, 1'b0, 32'h1234_5678);
         expect_access(1'b0, 20'h00018, 32'd0, 1'b0, 32'h4E42_4D08);
-        expect_access(1'b0, 20'h0001C, 32'd0, 1'b0, 32'h0000_0201);
+        expect_access(1'b0, 20'h0001C, 32'd0, 1'b0, 32'h0000_0401);
         for (int offset = 'h04; offset <= 'h1C; offset += 4) begin
             if (offset != 'h08) begin
                 expect_access(1'b1, 20'(offset), 32'hFFFF_FFFF, 1'b1, 32'd0);
@@ -384,12 +385,15 @@
 
         // control
         expect_access(1'b1, 20'h00000, 32'hFFFF_FF71, 1'b0, 32'd0);
-        if (!enable || (filter_shift != 3'd7)) begin
+        if (!enable || (filter_shift != 3'd7) || (watchdog_extra != 3'd7)) begin
             fail("CTRL write not applied");
         end
-        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0071);
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0E71);
         expect_access(1'b1, 20'h00000, 32'h0000_0020, 1'b0, 32'd0);
         expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0020);
+        if (watchdog_extra != 3'd0) begin
+            fail("WATCHDOG not cleared by a CTRL write of 0x0000_0020");
+        end
 
         // request queue
         expect_access(1'b1, 20'h00008, 32'h0000_00E9, 1'b0, 32'd0);
@@ -468,14 +472,15 @@
         // stopping refuses everything
         stopping = 1'b1;
         requests_before = memory_requests;
-        expect_access(1'b1, 20'h00000, 32'h0000_0000, 1'b1, 32'd0);
+        expect_access(1'b1, 20'h00000, 32'h0000_0E00, 1'b1, 32'd0);
         expect_access(1'b0, 20'h00018, 32'd0, 1'b1, 32'd0);
         expect_access(1'b1, 20'h00008, 32'h0000_0003, 1'b1, 32'd0);
         for (int unit = 0; unit < 4; unit++) begin
             expect_access(1'b1, random_address(unit), 32'h5555_AAAA, 1'b1, 32'd0);
         end
         stopping = 1'b0;
-        if ((memory_requests != requests_before) || (pushes != 1) || !enable || (filter_shift != 3'd5)) begin
+        if ((memory_requests != requests_before) || (pushes != 1) || !enable || (filter_shift != 3'd5)
+            || (watchdog_extra != 3'd0)) begin
             fail("access executed while stopping");
         end
         expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0051);
@@ -510,7 +515,7 @@
         pulse_discard();
         expect_withdrawn(1'b1, "two discards");
         expect_access(1'b1, 20'h1C, 32'h0000_0000, 1'b1, 32'd0);
-        expect_access(1'b0, 20'h1C, 32'd0, 1'b0, 32'h0000_0201);
+        expect_access(1'b0, 20'h1C, 32'd0, 1'b0, 32'h0000_0401);
         block_rst_n = 1'b0;
         @(negedge clk);
         block_rst_n = 1'b1;
@@ -546,6 +551,59 @@
             $display("discards %0d before, %0d in and %0d after the cycle of a clearing write", earlier, same, later);
         end
 
+        // WATCHDOG in bits 11:9: the old start sequence keeps 0, every value reads back, a
+        // read-modify-write keeps it, and refused writes and the core reset leave it
+        expect_access(1'b1, 20'h00000, 32'h0000_0031, 1'b0, 32'd0);
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0031);
+        if (watchdog_extra != 3'd0) begin
+            fail($sformatf("WATCHDOG %0d after a CTRL write of 0x0000_0031", watchdog_extra));
+        end
+        for (int field = 0; field < 8; field++) begin
+            expect_access(1'b1, 20'h00000, 32'(field << 9) | 32'h0000_0031, 1'b0, 32'd0);
+            if (watchdog_extra != 3'(field)) begin
+                fail($sformatf("WATCHDOG %0d after a write of %0d", watchdog_extra, field));
+            end
+            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'(field << 9) | 32'h0000_0031);
+        end
+        begin
+            logic        error;
+            logic [31:0] ctrl;
+            expect_access(1'b1, 20'h00000, 32'h0000_0231, 1'b0, 32'd0);
+            access(1'b0, 20'h00000, 32'd0, error, ctrl);
+            expect_access(1'b1, 20'h00000, ctrl & ~32'h0000_0001, 1'b0, 32'd0);
+            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0230);
+            access(1'b0, 20'h00000, 32'd0, error, ctrl);
+            expect_access(1'b1, 20'h00000, (ctrl & ~32'h0000_0070) | 32'h0000_0051, 1'b0, 32'd0);
+            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0251);
+            if (error || (watchdog_extra != 3'd1) || !enable || (filter_shift != 3'd5)) begin
+                fail("WATCHDOG not kept by a read-modify-write of CTRL");
+            end
+        end
+        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h0000_0651, 1'b0, 32'd0);
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0651);
+        expect_access(1'b1, 20'h00001, 32'h0000_0E51, 1'b1, 32'd0);
+        expect_access(1'b1, 20'h00004, 32'h0000_0E51, 1'b1, 32'd0);
+        stopping = 1'b1;
+        expect_access(1'b1, 20'h00000, 32'h0000_0E51, 1'b1, 32'd0);
+        stopping = 1'b0;
+        srst_n = 1'b0;
+        repeat (3) begin
+            @(negedge clk);
+        end
+        srst_n = 1'b1;
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0651);
+        if (watchdog_extra != 3'd3) begin
+            fail($sformatf("WATCHDOG %0d after refused writes and a core reset, 3 expected", watchdog_extra));
+        end
+        block_rst_n = 1'b0;
+        @(negedge clk);
+        block_rst_n = 1'b1;
+        @(negedge clk);
+        if (watchdog_extra != 3'd0) begin
+            fail($sformatf("WATCHDOG %0d after the block reset", watchdog_extra));
+        end
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0030);
+
         if (errors == 0) begin
             $display("PASS tb_config_regs: %0d memory requests", memory_requests);
         end else begin
diff -ruN a/tests/unit/ctrl_b/tb_scheduler.sv b/tests/unit/ctrl_b/tb_scheduler.sv
--- a/tests/unit/ctrl_b/tb_scheduler.sv
+++ b/tests/unit/ctrl_b/tb_scheduler.sv
@@ -9,6 +9,8 @@
     logic        scan_en = 1'b0;
     logic        srst_n = 1'b1;
     logic        enable = 1'b0;
+    // limit 7, the WATCHDOG value for 160 MHz
+    logic [2:0]  watchdog_extra = 3'd1;
     logic        push_valid = 1'b0;
     logic [5:0]  push_beam = 6'd0;
     logic        queue_full;
diff -ruN a/tests/unit/watchdog/tb_watchdog.sv b/tests/unit/watchdog/tb_watchdog.sv
--- a/tests/unit/watchdog/tb_watchdog.sv
+++ b/tests/unit/watchdog/tb_watchdog.sv
@@ -10,6 +10,7 @@
     logic        scan_en = 1'b0;
     logic        srst_n = 1'b1;
     logic        enable = 1'b0;
+    logic [2:0]  watchdog_extra = 3'd0;
     logic        push_valid = 1'b0;
     logic [5:0]  push_beam = 6'd21;
     logic        queue_full;
@@ -45,6 +46,9 @@
 
     real core_period = 6.25;
     int errors = 0;
+    logic limit_case = 1'b0;
+    logic [2:0] case_field = 3'd0;
+    int kind_errors [string];
 
     always begin
         #(core_period / 2.0);
@@ -53,9 +57,22 @@
 
     scheduler dut (.*);
 
+    // The first 100 errors of each kind, the text before its first comma, are printed in every case
+    // of period and WATCHDOG, which bounds the log and keeps every kind in it.
     task automatic fail(input string text);
+        string kind;
+        kind = text;
+        for (int index = 0; index < text.len(); index++) begin
+            if (text[index] == ",") begin
+                kind = text.substr(0, index - 1);
+                break;
+            end
+        end
         errors++;
-        $display("ERROR %0.3f ns core_clk %0.4f ns: %s", $realtime, core_period, text);
+        kind_errors[kind]++;
+        if (kind_errors[kind] <= 100) begin
+            $display("ERROR %0.3f ns core_clk %0.4f ns WATCHDOG %0d: %s", $realtime, core_period, case_field, text);
+        end
     endtask
 
     // lookup, receiver and grant echo
@@ -78,9 +95,10 @@
 
     // heartbeat of a running smp_clk
     // A change that the first synchronizer register resolves late is modelled by holding it back
-    // until just after the next core edge, so that register takes it one edge later. The phase
-    // has a fraction of a picosecond, so no change falls on a core edge.
+    // until just after the next core edge, so that register takes it one edge later. Every core
+    // edge lies on a grid of 50 fs and the changes lie 13 fs off it, so no change falls on an edge.
     logic skip_request = 1'b0;
+    logic hold_heartbeat = 1'b0;
     logic narrow_request = 1'b0;
     logic skip_done = 1'b0;
     real  narrow_phase = 0.0;
@@ -100,12 +118,15 @@
         logic late;
         logic skip_next;
         logic early_next;
-        change_time = 1.0007;
+        change_time = 1.000713;
         skip_next = 1'b0;
         early_next = 1'b0;
         forever begin
             #(change_time - $realtime);
             change_time += SAMPLE_PERIOD;
+            if (hold_heartbeat) begin
+                continue;
+            end
             if (skip_request || skip_next) begin
                 skip_request = 1'b0;
                 skip_next = 1'b0;
@@ -175,7 +196,7 @@
         end
 
         // withdrawals
-        if (checking && dut.heartbeat_lost && !lost_before) begin
+        if (checking && !limit_case && dut.heartbeat_lost && !lost_before) begin
             if (span_skipped) begin
                 span_withdrawn = 1'b1;
             end else begin
@@ -189,7 +210,7 @@
         lost_before = dut.heartbeat_lost;
 
         // spans between heartbeat changes as the scheduler sees them
-        if (block_rst_n && (dut.heartbeat_sync != sync_before)) begin
+        if (block_rst_n && !limit_case && (dut.heartbeat_sync != sync_before)) begin
             int spacing;
             spacing = cycle - change_cycle;
             change_cycle = cycle;
@@ -219,14 +240,15 @@
         sync_before = dut.heartbeat_sync;
     end
 
-    // one core period: a grant opened, then single lost edges between runs of a few sample
-    // periods, every other one in the narrow phase
-    task automatic run_case(input real period);
+    // one core period and WATCHDOG value: a grant opened, then single lost edges between runs of a
+    // few sample periods, every other one in the narrow phase
+    task automatic run_case(input real period, input logic [2:0] field);
         real ratio;
         int late_first;
         int widest;
         int narrowest;
         int errors_first;
+        kind_errors.delete();
         ratio = SAMPLE_PERIOD / period;
         widest = $ceil(ratio) + 1;
         narrowest = $floor(2.0 * ratio) - 1;
@@ -236,6 +258,8 @@
         block_rst_n = 1'b0;
         enable = 1'b0;
         core_period = period;
+        case_field = field;
+        watchdog_extra = field;
         #300;
         @(negedge clk);
         block_rst_n = 1'b1;
@@ -283,25 +307,143 @@
             fail($sformatf("changes around a lost edge at least %0d core cycles apart, the narrowest case of %0d not reached",
                 lost_low, narrowest));
         end
-        $display("core_clk %0.4f ns (ratio %0.3f): %0d running changes %0d to %0d cycles apart, %0d lost edges %0d to %0d cycles apart, %0d withdrawn, %0d changes resolved late, %0d errors",
-            period, ratio, running_spans, running_low, running_high, lost_spans, lost_low, lost_high, caught,
-            late_changes - late_first, errors - errors_first);
+        $display("core_clk %0.4f ns (ratio %0.3f) WATCHDOG %0d (limit %0d): %0d running changes %0d to %0d cycles apart, %0d lost edges %0d to %0d cycles apart, %0d withdrawn, %0d changes resolved late, %0d errors",
+            period, ratio, field, 6 + field, running_spans, running_low, running_high, lost_spans, lost_low, lost_high,
+            caught, late_changes - late_first, errors - errors_first);
+    endtask
+
+    // A change of the field while the grant is open, with the heartbeat held: a limit lowered
+    // below the quiet count must trip the watchdog in the same cycle, and a raised one must let
+    // the count go on to the new limit.
+    task automatic limit_change();
+        int first_errors;
+        int cycles;
+        first_errors = errors;
+        kind_errors.delete();
+        limit_case = 1'b1;
+        block_rst_n = 1'b0;
+        enable = 1'b0;
+        case_field = 3'd4;
+        watchdog_extra = 3'd4;
+        #300;
+        @(negedge clk);
+        block_rst_n = 1'b1;
+        @(negedge clk);
+        push_valid = 1'b1;
+        @(negedge clk);
+        push_valid = 1'b0;
+        enable = 1'b1;
+        fork
+            wait (grant_open);
+            begin
+                #5us;
+                fail("limit change, no grant");
+            end
+        join_any
+        disable fork;
+
+        hold_heartbeat = 1'b1;
+        fork
+            begin
+                do begin
+                    @(negedge clk);
+                end while (dut.quiet_cycles != 4'd8);
+            end
+            begin
+                #1us;
+                fail("limit change, quiet count never reached 8");
+            end
+        join_any
+        disable fork;
+        if (dut.heartbeat_lost || discard) begin
+            fail("limit change, tripped at a count of 8 with a limit of 10");
+        end
+        watchdog_extra = 3'd0;
+        #0.1;
+        if (!dut.heartbeat_lost || !discard) begin
+            fail("limit change, a limit lowered to 6 below a count of 8 did not trip at once");
+        end
+        @(negedge clk);
+
+        // the count stops at the limit, and a raised limit lets it count on
+        repeat (3) begin
+            @(negedge clk);
+        end
+        if (!dut.heartbeat_lost || (dut.quiet_cycles > 4'd8)) begin
+            fail($sformatf("limit change, count %0d and lost %b after the lowered limit", dut.quiet_cycles,
+                dut.heartbeat_lost));
+        end
+        watchdog_extra = 3'd7;
+        #0.1;
+        if (dut.heartbeat_lost) begin
+            fail("limit change, a limit raised to 13 still lost at once");
+        end
+        cycles = 0;
+        while (!dut.heartbeat_lost && (cycles < 20)) begin
+            @(negedge clk);
+            cycles++;
+        end
+        if (cycles != 13 - 8) begin
+            fail($sformatf("limit change, lost %0d cycles after the limit was raised from a count of 8 to 13", cycles));
+        end
+        hold_heartbeat = 1'b0;
+        limit_case = 1'b0;
+        $display("limit change at core_clk %0.4f ns: limit 10 lowered to 6 at a count of 8, then raised to 13 and lost again %0d cycles later, %0d errors",
+            core_period, cycles, errors - first_errors);
     endtask
 
+    // WATCHDOG values 0 and 1 where their limit holds: 128 MHz takes 0, 160 and 184.3 MHz
+    // (5.4259 ns) take 1, and the periods between 138.2 and 153.6 MHz take either. +period_ns
+    // picks one period, and +watchdog_extra runs every period once with that value.
     initial begin
         real period;
+        int field;
         real periods [$];
+        logic [7:0] fields [$];
+        int cases;
+        periods = '{5.4259, 5.43, 6.25, 6.6, 7.0, 7.23, 7.8125};
+        fields = '{8'b0000_0010, 8'b0000_0010, 8'b0000_0010, 8'b0000_0011, 8'b0000_0011, 8'b0000_0011,
+                   8'b0000_0001};
         if ($value$plusargs("period_ns=%f", period)) begin
+            int found;
+            found = -1;
+            foreach (periods[index]) begin
+                if (periods[index] == period) begin
+                    found = index;
+                end
+            end
+            fields = '{(found < 0) ? 8'b0000_0000 : fields[found]};
             periods = '{period};
-        end else begin
-            // ratios 6.0 and 4.5 rounded inward, 160 MHz and two slower periods
-            periods = '{5.43, 6.25, 6.6, 7.0, 7.23};
         end
+        if ($value$plusargs("watchdog_extra=%d", field)) begin
+            if ((field < 0) || (field > 7)) begin
+                $fatal(1, "FAIL tb_watchdog: WATCHDOG %0d is not 0 to 7", field);
+            end
+            foreach (fields[index]) begin
+                fields[index] = 8'(1 << field);
+            end
+        end
+        cases = 0;
+        foreach (fields[index]) begin
+            cases += $countones(fields[index]);
+        end
+        $display("tb_watchdog: %0d cases of core period and WATCHDOG", cases);
+        cases = 0;
         foreach (periods[index]) begin
-            run_case(periods[index]);
+            if (fields[index] == 8'd0) begin
+                $fatal(1, "FAIL tb_watchdog: no WATCHDOG value known for %0.4f ns, give +watchdog_extra", periods[index]);
+            end
+            for (int value = 0; value < 8; value++) begin
+                if (fields[index][value]) begin
+                    run_case(periods[index], 3'(value));
+                    cases++;
+                end
+            end
         end
+        limit_change();
         if (errors == 0) begin
-            $display("PASS tb_watchdog: %0d core periods, %0d single lost edges each", periods.size(), TRIALS);
+            $display("PASS tb_watchdog: %0d cases of core period and WATCHDOG, %0d single lost edges each, limit change",
+                cases, TRIALS);
         end else begin
             $fatal(1, "FAIL tb_watchdog: %0d errors", errors);
         end
