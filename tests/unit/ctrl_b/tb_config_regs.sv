`timescale 1ns / 1ps

module tb_config_regs;

    logic        clk = 1'b0;
    logic        block_rst_n;
    logic        scan_en = 1'b0;
    logic        srst_n = 1'b1;
    logic        stopping = 1'b0;
    logic        core_req = 1'b0;
    logic [1:0]  core_tag = 2'd0;
    logic        core_write = 1'b0;
    logic [19:0] core_address = 20'd0;
    logic [31:0] core_wdata = 32'd0;
    logic        core_ack;
    logic [1:0]  core_ack_tag;
    logic        core_error;
    logic [31:0] core_rdata;
    logic        bridge_busy;
    logic        enable;
    logic [2:0]  watchdog_extra;
    logic [2:0]  filter_shift;
    logic        push_valid;
    logic [5:0]  push_beam;
    logic        queue_full = 1'b0;
    logic [3:0]  queue_count = 4'd5;
    logic        searching = 1'b1;
    logic [1:0]  buffer0_state = 2'd3;
    logic [1:0]  buffer1_state = 2'd1;
    logic        sweeping = 1'b0;
    logic        tuning = 1'b1;
    logic [2:0]  report_count = 3'd4;
    logic [15:0] next_search = 16'hBEEF;
    logic [15:0] dropped_count = 16'h0012;
    logic [15:0] dropped_last = 16'hA5A5;
    logic [31:0] reported = 32'h1234_5678;
    logic        discard = 1'b0;
    logic        sw_req_search;
    logic        sw_req_peak;
    logic        sw_req_hist;
    logic        sw_write;
    logic [1:0]  sw_select;
    logic [9:0]  sw_index;
    logic [31:0] sw_wdata;
    logic        sw_ack_search = 1'b0;
    logic        sw_refused_search = 1'b0;
    logic [31:0] sw_rdata_search = 32'd0;
    logic        sw_ack_peak = 1'b0;
    logic        sw_refused_peak = 1'b0;
    logic [31:0] sw_rdata_peak = 32'd0;
    logic        sw_ack_hist = 1'b0;
    logic        sw_refused_hist = 1'b0;
    logic [31:0] sw_rdata_hist = 32'd0;

    int errors = 0;
    int pushes = 0;
    logic [5:0] last_push_beam;
    logic [1:0] next_tag = 2'd0;
    logic       refuse = 1'b0;
    int         memory_requests = 0;
    logic [31:0] memory_model [logic [13:0]];

    always #4 clk = ~clk;

    // the reset starts with an edge, which registers behind clock gates need to see it
    initial block_rst_n = 1'b0;

    initial begin
        #4000000;
        $fatal(1, "FAIL tb_config_regs: watchdog");
    end

    config_regs dut (.*);

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t %s", $time, text);
    endtask

    // fabric end of the bridge
    task automatic access(
        input  logic        write,
        input  logic [19:0] address,
        input  logic [31:0] wdata,
        output logic        error,
        output logic [31:0] rdata
    );
        #3.3;
        core_write = write;
        core_address = address;
        core_wdata = wdata;
        core_tag = next_tag;
        core_req = 1'b1;
        wait (core_ack);
        #0.5;
        if (core_ack_tag != next_tag) begin
            fail($sformatf("tag %0d answered, %0d sent", core_ack_tag, next_tag));
        end
        if (!bridge_busy) begin
            fail("bridge_busy low with core_ack high");
        end
        error = core_error;
        rdata = core_rdata;
        repeat ($urandom_range(1, 4)) begin
            @(negedge clk);
            if ((core_rdata !== rdata) || (core_error !== error)) begin
                fail("answer changed under core_ack");
            end
        end
        #2.9;
        core_req = 1'b0;
        core_write = 1'bx;
        core_address = 20'hXXXXX;
        core_wdata = 32'hXXXX_XXXX;
        wait (!core_ack);
        next_tag = next_tag + 2'd1;
        repeat (3) begin
            @(negedge clk);
        end
        if (bridge_busy) begin
            fail("bridge_busy high after the handshake");
        end
    endtask

    task automatic expect_access(
        input logic        write,
        input logic [19:0] address,
        input logic [31:0] wdata,
        input logic        error_expected,
        input logic [31:0] rdata_expected
    );
        logic        error;
        logic [31:0] rdata;
        access(write, address, wdata, error, rdata);
        if (error !== error_expected) begin
            fail($sformatf("%s %h answered error %b", write ? "write" : "read", address, error));
        end
        if (!write && !error_expected && (rdata !== rdata_expected)) begin
            fail($sformatf("read %h gave %h, %h expected", address, rdata, rdata_expected));
        end
    endtask

    // the memory that an address reaches, as the interface manual's address map places it
    function automatic logic [13:0] target_of(input logic [19:0] address);
        logic [1:0] unit;
        logic [1:0] select;
        logic [9:0] index;
        int offset;
        offset = int'(address[15:0]);
        case (address[19:16])
            4'h1: begin
                unit = 2'd0;
                select = 2'd0;
                index = 10'(offset / 4);
            end
            4'h2: begin
                unit = 2'd0;
                select = 2'd1;
                index = 10'((offset / 8) * 2 + (offset / 4) % 2);
            end
            4'h3: begin
                int entry;
                int beam;
                int hypothesis;
                entry = offset / 8;
                beam = entry / 16;
                hypothesis = entry % 16;
                unit = 2'd1;
                select = 2'(hypothesis % 2);
                index = 10'((8 * beam + hypothesis / 2) * 2 + (offset / 4) % 2);
            end
            default: begin
                unit = 2'd2;
                select = 2'(offset / 'h800);
                index = 10'(((offset % 'h800) / 8) * 2 + (offset / 4) % 2);
            end
        endcase
        return {unit, select, index};
    endfunction

    // owning units
    logic [13:0] request_target;

    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
        logic request;
        assign request = (unit == 0) ? sw_req_search : (unit == 1) ? sw_req_peak : sw_req_hist;

        initial begin
            forever begin
                @(negedge clk);
                if (request) begin
                    logic [13:0] key;
                    logic        write;
                    logic [31:0] wdata;
                    key = {2'(unit), sw_select, sw_index};
                    write = sw_write;
                    wdata = sw_wdata;
                    memory_requests++;
                    if (key != request_target) begin
                        fail($sformatf("memory request %h, %h expected", key, request_target));
                    end
                    if ((sw_req_search + sw_req_peak + sw_req_hist) != 1) begin
                        fail("more than one unit requested");
                    end
                    repeat ($urandom_range(0, 11)) begin
                        @(negedge clk);
                        if (!request || ({2'(unit), sw_select, sw_index} != key) || (sw_write !== write)
                            || (write && (sw_wdata !== wdata))) begin
                            fail("memory request changed before its answer");
                        end
                    end
                    if (!memory_model.exists(key)) begin
                        memory_model[key] = {18'h2B0F1, key};
                    end
                    case (unit)
                        0: begin
                            sw_ack_search = 1'b1;
                            sw_refused_search = refuse;
                            sw_rdata_search = refuse ? 32'hDEAD_0000 : memory_model[key];
                        end
                        1: begin
                            sw_ack_peak = 1'b1;
                            sw_refused_peak = refuse;
                            sw_rdata_peak = refuse ? 32'hDEAD_0001 : memory_model[key];
                        end
                        default: begin
                            sw_ack_hist = 1'b1;
                            sw_refused_hist = refuse;
                            sw_rdata_hist = refuse ? 32'hDEAD_0002 : memory_model[key];
                        end
                    endcase
                    if (write && !refuse) begin
                        memory_model[key] = wdata;
                    end
                    @(negedge clk);
                    sw_ack_search = 1'b0;
                    sw_ack_peak = 1'b0;
                    sw_ack_hist = 1'b0;
                    sw_refused_search = 1'b0;
                    sw_refused_peak = 1'b0;
                    sw_refused_hist = 1'b0;
                    if (request) begin
                        fail("memory request held after its answer");
                    end
                end
            end
        end
    end

    // request pushes
    always @(posedge clk) begin
        if (push_valid) begin
            pushes++;
            last_push_beam = push_beam;
        end
    end

    task automatic memory_access(input logic write, input logic [19:0] address, input logic [31:0] wdata,
                                 input logic error_expected);
        logic [13:0] key;
        int requests_before;
        key = target_of(address);
        request_target = key;
        requests_before = memory_requests;
        if (!memory_model.exists(key)) begin
            memory_model[key] = {18'h2B0F1, key};
        end
        expect_access(write, address, wdata, error_expected, memory_model[key]);
        if (!error_expected && (memory_requests != requests_before + 1)) begin
            fail($sformatf("%h reached %0d memory requests", address, memory_requests - requests_before));
        end
    endtask

    function automatic logic [19:0] random_address(input int unit);
        case (unit)
            0: return 20'h10000 + 20'($urandom_range(0, 255) * 4);
            1: return 20'h20000 + 20'($urandom_range(0, 1023) * 4);
            2: return 20'h30000 + 20'($urandom_range(0, 2047) * 4);
            default: return 20'h40000 + 20'($urandom_range(0, 1535) * 4);
        endcase
    endfunction

    localparam logic [31:0] STATUS_START = {18'd0, 3'd4, 1'b1, 1'b0, 2'd1, 2'd3, 1'b1, 4'd5};
    localparam logic [31:0] WITHDRAWN = 32'h0000_4000;
    localparam logic [31:0] CLEAR_WITHDRAWN = 32'h0000_0100;

    function automatic logic [31:0] status_fields();
        return {18'd0, report_count, tuning, sweeping, buffer1_state, buffer0_state, searching, queue_count};
    endfunction

    // core edges, the edge of each discard and the edge at which a CTRL write took effect
    int edges = 0;
    int discard_edge = -1;
    int enable_edge = -1;

    always @(posedge clk) begin
        edges++;
        if (discard) begin
            discard_edge = edges;
        end
    end

    always @(enable) begin
        enable_edge = edges;
    end

    task automatic pulse_discard();
        @(negedge clk);
        discard = 1'b1;
        @(negedge clk);
        discard = 1'b0;
    endtask

    task automatic expect_withdrawn(input logic set, input string what);
        logic        error;
        logic [31:0] rdata;
        access(1'b0, 20'h00004, 32'd0, error, rdata);
        if (error || (rdata !== (status_fields() | (set ? WITHDRAWN : 32'd0)))) begin
            fail($sformatf("STATUS reads %h after %s, WITHDRAWN %b expected", rdata, what, set));
        end
    endtask

    // a clearing CTRL write that toggles ENABLE, with a discard K edges after the request
    task automatic clear_against_discard(input int k, output int offset);
        logic [31:0] ctrl;
        logic        error;
        logic [31:0] rdata;
        ctrl = {23'd0, 1'b1, 1'b0, 3'd5, 3'd0, !enable};
        fork
            access(1'b1, 20'h00000, ctrl, error, rdata);
            begin
                wait (core_req);
                repeat (k) begin
                    @(posedge clk);
                end
                pulse_discard();
            end
        join
        if (error || (enable !== ctrl[0])) begin
            fail($sformatf("clearing write %h not applied", ctrl));
        end
        offset = discard_edge - enable_edge;
    endtask

    initial begin
        logic [19:0] address;
        logic [31:0] data;
        int requests_before;

        repeat (3) begin
            @(negedge clk);
        end
        if (core_ack || bridge_busy || enable || (filter_shift != 3'd3) || (watchdog_extra != 3'd0) || push_valid
            || sw_req_search || sw_req_peak || sw_req_hist) begin
            fail("outputs after reset");
        end
        block_rst_n = 1'b1;
        @(negedge clk);

        // reset values and read-only registers
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0030);
        expect_access(1'b0, 20'h00004, 32'd0, 1'b0, STATUS_START);
        expect_access(1'b0, 20'h00008, 32'd0, 1'b0, 32'h0000_0000);
        expect_access(1'b0, 20'h0000C, 32'd0, 1'b0, 32'h0000_BEEF);
        expect_access(1'b0, 20'h00010, 32'd0, 1'b0, 32'hA5A5_0012);
        expect_access(1'b0, 20'h00014, 32'd0, 1'b0, 32'h1234_5678);
        expect_access(1'b0, 20'h00018, 32'd0, 1'b0, 32'h4E42_4D08);
        expect_access(1'b0, 20'h0001C, 32'd0, 1'b0, 32'h0000_0401);
        for (int offset = 'h04; offset <= 'h1C; offset += 4) begin
            if (offset != 'h08) begin
                expect_access(1'b1, 20'(offset), 32'hFFFF_FFFF, 1'b1, 32'd0);
            end
        end
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0030);

        // status fields
        sweeping = 1'b1;
        queue_count = 4'd8;
        buffer0_state = 2'd2;
        buffer1_state = 2'd0;
        searching = 1'b0;
        tuning = 1'b0;
        report_count = 3'd1;
        expect_access(1'b0, 20'h00004, 32'd0, 1'b0, 32'h0000_0A48);

        // control
        expect_access(1'b1, 20'h00000, 32'hFFFF_FF71, 1'b0, 32'd0);
        if (!enable || (filter_shift != 3'd7) || (watchdog_extra != 3'd7)) begin
            fail("CTRL write not applied");
        end
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0E71);
        expect_access(1'b1, 20'h00000, 32'h0000_0020, 1'b0, 32'd0);
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0020);
        if (watchdog_extra != 3'd0) begin
            fail("WATCHDOG not cleared by a CTRL write of 0x0000_0020");
        end

        // request queue
        expect_access(1'b1, 20'h00008, 32'h0000_00E9, 1'b0, 32'd0);
        if ((pushes != 1) || (last_push_beam != 6'h29)) begin
            fail($sformatf("%0d pushes, beam %0d", pushes, last_push_beam));
        end
        queue_full = 1'b1;
        expect_access(1'b1, 20'h00008, 32'h0000_0011, 1'b1, 32'd0);
        queue_full = 1'b0;
        if (pushes != 1) begin
            fail("push to a full queue");
        end

        // unmapped offsets
        requests_before = memory_requests;
        begin
            logic [19:0] unmapped [12];
            unmapped = '{20'h00020, 20'h0003C, 20'h00040, 20'h0FFFC, 20'h10400, 20'h21000, 20'h32000,
                         20'h41800, 20'h50000, 20'h58000, 20'h60000, 20'hF0000};
            foreach (unmapped[n]) begin
                expect_access(1'b0, unmapped[n], 32'd0, 1'b1, 32'd0);
                expect_access(1'b1, unmapped[n], 32'd0, 1'b1, 32'd0);
            end
        end
        if (memory_requests != requests_before) begin
            fail("unmapped access reached a memory");
        end

        // memory windows, corners first
        memory_access(1'b1, 20'h10000, 32'h0101_0101, 1'b0);
        memory_access(1'b1, 20'h103FC, 32'h0202_0202, 1'b0);
        memory_access(1'b1, 20'h20FFC, 32'h0303_0303, 1'b0);
        memory_access(1'b1, 20'h31FFC, 32'h0404_0404, 1'b0);
        memory_access(1'b1, 20'h30008, 32'h0505_0505, 1'b0);
        memory_access(1'b1, 20'h3000C, 32'h0606_0606, 1'b0);
        memory_access(1'b1, 20'h417FC, 32'h0707_0707, 1'b0);
        memory_access(1'b1, 20'h40800, 32'h0808_0808, 1'b0);
        memory_access(1'b0, 20'h10000, 32'd0, 1'b0);
        memory_access(1'b0, 20'h103FC, 32'd0, 1'b0);
        memory_access(1'b0, 20'h20FFC, 32'd0, 1'b0);
        memory_access(1'b0, 20'h31FFC, 32'd0, 1'b0);
        memory_access(1'b0, 20'h30008, 32'd0, 1'b0);
        memory_access(1'b0, 20'h3000C, 32'd0, 1'b0);
        memory_access(1'b0, 20'h417FC, 32'd0, 1'b0);
        memory_access(1'b0, 20'h40800, 32'd0, 1'b0);
        for (int n = 0; n < 400; n++) begin
            address = random_address($urandom_range(0, 3));
            data = $urandom();
            memory_access($urandom_range(0, 1) == 1, address, data, 1'b0);
        end

        // refused by a unit in core reset
        refuse = 1'b1;
        for (int unit = 0; unit < 4; unit++) begin
            address = random_address(unit);
            memory_access(1'b1, address, 32'h5555_AAAA, 1'b1);
            memory_access(1'b0, address, 32'd0, 1'b1);
        end
        refuse = 1'b0;

        // core reset: memories refused at the core end, registers served
        srst_n = 1'b0;
        requests_before = memory_requests;
        for (int unit = 0; unit < 4; unit++) begin
            address = random_address(unit);
            expect_access(1'b1, address, 32'h5555_AAAA, 1'b1, 32'd0);
            expect_access(1'b0, address, 32'd0, 1'b1, 32'd0);
        end
        if (memory_requests != requests_before) begin
            fail("memory request during a core reset");
        end
        expect_access(1'b1, 20'h00000, 32'h0000_0051, 1'b0, 32'd0);
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0051);
        srst_n = 1'b1;

        // stopping refuses everything
        stopping = 1'b1;
        requests_before = memory_requests;
        expect_access(1'b1, 20'h00000, 32'h0000_0E00, 1'b1, 32'd0);
        expect_access(1'b0, 20'h00018, 32'd0, 1'b1, 32'd0);
        expect_access(1'b1, 20'h00008, 32'h0000_0003, 1'b1, 32'd0);
        for (int unit = 0; unit < 4; unit++) begin
            expect_access(1'b1, random_address(unit), 32'h5555_AAAA, 1'b1, 32'd0);
        end
        stopping = 1'b0;
        if ((memory_requests != requests_before) || (pushes != 1) || !enable || (filter_shift != 3'd5)
            || (watchdog_extra != 3'd0)) begin
            fail("access executed while stopping");
        end
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0051);

        // withdrawn captures: set by a discard, kept by CTRL writes with bit 8 at 0
        expect_withdrawn(1'b0, "the reset");
        pulse_discard();
        expect_withdrawn(1'b1, "a discard");
        expect_access(1'b1, 20'h00000, 32'h0000_0051, 1'b0, 32'd0);
        expect_withdrawn(1'b1, "a CTRL write of its own value");
        expect_access(1'b1, 20'h00000, 32'h0000_0050, 1'b0, 32'd0);
        expect_withdrawn(1'b1, "a CTRL write that clears ENABLE");
        if (enable) begin
            fail("ENABLE set after a write of 0");
        end
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0050);
        expect_access(1'b1, 20'h00004, CLEAR_WITHDRAWN, 1'b1, 32'd0);
        expect_access(1'b1, 20'h00001, CLEAR_WITHDRAWN, 1'b1, 32'd0);
        expect_withdrawn(1'b1, "refused writes of bit 8");
        stopping = 1'b1;
        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h51, 1'b1, 32'd0);
        stopping = 1'b0;
        expect_withdrawn(1'b1, "a clearing write while stopping");

        // cleared by a write of 1 to bit 8, which reads 0 and still sets the other fields
        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h61, 1'b0, 32'd0);
        expect_withdrawn(1'b0, "a clearing write");
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0061);
        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h61, 1'b0, 32'd0);
        expect_withdrawn(1'b0, "a clearing write with nothing to clear");
        pulse_discard();
        pulse_discard();
        expect_withdrawn(1'b1, "two discards");
        expect_access(1'b1, 20'h1C, 32'h0000_0000, 1'b1, 32'd0);
        expect_access(1'b0, 20'h1C, 32'd0, 1'b0, 32'h0000_0401);
        block_rst_n = 1'b0;
        @(negedge clk);
        block_rst_n = 1'b1;
        @(negedge clk);
        expect_withdrawn(1'b0, "the block reset");

        // a discard before, in and after the cycle of a clearing write; in the same cycle the
        // discard wins
        begin
            int earlier;
            int same;
            int later;
            earlier = 0;
            same = 0;
            later = 0;
            for (int k = 0; k < 10; k++) begin
                int offset;
                expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h51, 1'b0, 32'd0);
                clear_against_discard(k, offset);
                expect_withdrawn(offset >= 0, $sformatf("a discard %0d edges after a clearing write", offset));
                if (offset < 0) begin
                    earlier++;
                end else if (offset == 0) begin
                    same++;
                end else begin
                    later++;
                end
            end
            if ((earlier == 0) || (same == 0) || (later == 0)) begin
                fail($sformatf("discards %0d before, %0d in and %0d after the cycle of a clearing write", earlier,
                    same, later));
            end
            $display("discards %0d before, %0d in and %0d after the cycle of a clearing write", earlier, same, later);
        end

        // WATCHDOG in bits 11:9: the old start sequence keeps 0, every value reads back, a
        // read-modify-write keeps it, and refused writes and the core reset leave it
        expect_access(1'b1, 20'h00000, 32'h0000_0031, 1'b0, 32'd0);
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0031);
        if (watchdog_extra != 3'd0) begin
            fail($sformatf("WATCHDOG %0d after a CTRL write of 0x0000_0031", watchdog_extra));
        end
        for (int field = 0; field < 8; field++) begin
            expect_access(1'b1, 20'h00000, 32'(field << 9) | 32'h0000_0031, 1'b0, 32'd0);
            if (watchdog_extra != 3'(field)) begin
                fail($sformatf("WATCHDOG %0d after a write of %0d", watchdog_extra, field));
            end
            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'(field << 9) | 32'h0000_0031);
        end
        begin
            logic        error;
            logic [31:0] ctrl;
            expect_access(1'b1, 20'h00000, 32'h0000_0231, 1'b0, 32'd0);
            access(1'b0, 20'h00000, 32'd0, error, ctrl);
            expect_access(1'b1, 20'h00000, ctrl & ~32'h0000_0001, 1'b0, 32'd0);
            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0230);
            access(1'b0, 20'h00000, 32'd0, error, ctrl);
            expect_access(1'b1, 20'h00000, (ctrl & ~32'h0000_0070) | 32'h0000_0051, 1'b0, 32'd0);
            expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0251);
            if (error || (watchdog_extra != 3'd1) || !enable || (filter_shift != 3'd5)) begin
                fail("WATCHDOG not kept by a read-modify-write of CTRL");
            end
        end
        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h0000_0651, 1'b0, 32'd0);
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0651);
        expect_access(1'b1, 20'h00001, 32'h0000_0E51, 1'b1, 32'd0);
        expect_access(1'b1, 20'h00004, 32'h0000_0E51, 1'b1, 32'd0);
        stopping = 1'b1;
        expect_access(1'b1, 20'h00000, 32'h0000_0E51, 1'b1, 32'd0);
        stopping = 1'b0;
        srst_n = 1'b0;
        repeat (3) begin
            @(negedge clk);
        end
        srst_n = 1'b1;
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0651);
        if (watchdog_extra != 3'd3) begin
            fail($sformatf("WATCHDOG %0d after refused writes and a core reset, 3 expected", watchdog_extra));
        end
        block_rst_n = 1'b0;
        @(negedge clk);
        block_rst_n = 1'b1;
        @(negedge clk);
        if (watchdog_extra != 3'd0) begin
            fail($sformatf("WATCHDOG %0d after the block reset", watchdog_extra));
        end
        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0030);

        if (errors == 0) begin
            $display("PASS tb_config_regs: %0d memory requests", memory_requests);
        end else begin
            $fatal(1, "FAIL tb_config_regs: %0d errors", errors);
        end
        $finish;
    end

endmodule
