`timescale 1ns / 1ps

module ahb_reset_bench #(
    parameter string      NAME = "tb_ahb_reset",
    parameter real        CORE_PERIOD = 7.8125,
    parameter logic [2:0] WATCHDOG = 3'd0,
    parameter int         LANES = 8
);

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam int  BOUND = 16;
    localparam int  GIVE_UP = 64;

    localparam logic [31:0] CTRL = 32'h0000_0000;
    localparam logic [31:0] STATUS = 32'h0000_0004;
    localparam logic [31:0] REQUEST = 32'h0000_0008;
    localparam logic [31:0] REPORTED = 32'h0000_0014;
    localparam logic [31:0] ID = 32'h0000_0018;
    localparam logic [31:0] BEAM_TABLE = 32'h0001_0000;
    localparam logic [31:0] HYP_TABLE = 32'h0002_0000;
    localparam logic [31:0] BUFFERS = 32'h0005_0000;
    localparam logic [31:0] SMP_STATUS = 32'h0005_8000;
    localparam logic [31:0] SMP_ID = 32'h0005_8004;
    localparam logic [31:0] ID_VALUE = 32'h4E42_4D00 | LANES;
    localparam logic [31:0] SMP_ID_VALUE = 32'h534D_5000;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_free = 1'b0;
    logic        fab_running = 1'b1;
    logic        fab_clk;
    logic        scan_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        smp_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        ahb_hsel = 1'b0;
    logic [31:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        stop_ack;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic [15:0] scan_out;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    always #(FAB_PERIOD / 2.0) fab_free = ~fab_free;

    // fab_running only changes while fab_free is low
    assign fab_clk = fab_free & fab_running;

    ortler_nbm #(
        .LANES (LANES)
    ) dut (
        .core_clk      (core_clk),
        .smp_clk       (smp_clk),
        .fab_clk       (fab_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .smp_rst_n     (smp_rst_n),
        .fab_rst_n     (fab_rst_n),
        .iq_i          (12'd0),
        .iq_q          (12'd0),
        .iq_valid      (1'b0),
        .iq_slot       (1'b0),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b1),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .stop_req      (1'b0),
        .stop_ack      (stop_ack),
        .tune_req      (tune_req),
        .tune_beam     (tune_beam),
        .tune_freq     (tune_freq),
        .tune_ack      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // results by group
    int runs [string];
    int okays [string];
    int errors [string];
    int longest [string];
    int misses [string];
    string groups [$];
    int failures = 0;

    task automatic count_run(input string group);
        if (!runs.exists(group)) begin
            runs[group] = 0;
            okays[group] = 0;
            errors[group] = 0;
            longest[group] = 0;
            misses[group] = 0;
            groups.push_back(group);
        end
        runs[group]++;
    endtask

    // the first few failures of each kind in each group are printed, all are counted
    int shown [string];

    task automatic fail(input string group, input string kind, input string what);
        string key;
        key = {group, " ", kind};
        failures++;
        if (!misses.exists(group)) begin
            count_run(group);
            runs[group]--;
        end
        misses[group]++;
        if (!shown.exists(key)) begin
            shown[key] = 0;
        end
        shown[key]++;
        if (shown[key] <= 3) begin
            $display("FAIL %s: %s at %0t", group, what, $realtime);
        end
    endtask

    // bus idle during the fabric reset, ERROR in two cycles
    bit error_open = 1'b0;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            if (!ahb_hreadyout || ahb_hresp) begin
                fail("bus", "reset", $sformatf("hreadyout %b hresp %b during the fabric reset", ahb_hreadyout,
                                               ahb_hresp));
            end
            error_open = 1'b0;
        end else if (error_open) begin
            if (!ahb_hreadyout || !ahb_hresp) begin
                fail("bus", "error", "ERROR without its second cycle");
            end
            error_open = 1'b0;
        end else if (ahb_hresp) begin
            if (ahb_hreadyout) begin
                fail("bus", "error", "ERROR without its first cycle");
            end else begin
                error_open = 1'b1;
            end
        end
    end

    // transfers
    typedef enum {
        EFFECT_NONE,
        EFFECT_WORD,
        EFFECT_PUSH
    } effect_t;

    typedef struct {
        logic        write;
        logic [31:0] address;
        logic [31:0] wdata;
        logic [31:0] expected;
        logic [31:0] old;
        effect_t     effect;
        bit          done;
        logic        error;
        logic [31:0] rdata;
        int          cycles;
    } transfer_t;

    transfer_t batch [$];

    function automatic transfer_t read_of(input logic [31:0] address, input logic [31:0] expected);
        transfer_t transfer;
        transfer.write = 1'b0;
        transfer.address = address;
        transfer.wdata = '0;
        transfer.expected = expected;
        transfer.old = '0;
        transfer.effect = EFFECT_NONE;
        transfer.done = 1'b0;
        transfer.error = 1'b0;
        transfer.rdata = '0;
        transfer.cycles = 0;
        return transfer;
    endfunction

    function automatic transfer_t write_of(input logic [31:0] address, input logic [31:0] wdata,
                                           input logic [31:0] old, input effect_t effect);
        transfer_t transfer;
        transfer = read_of(address, '0);
        transfer.write = 1'b1;
        transfer.wdata = wdata;
        transfer.old = old;
        transfer.effect = effect;
        return transfer;
    endfunction

    // Runs the batch with each address phase in the last data cycle of the transfer before it.
    // Inputs change and outputs are sampled on the falling edge, so what is seen is what the next
    // rising edge takes.
    task automatic run_batch();
        int next;
        int in_address;
        int in_data;
        next = 0;
        in_address = -1;
        in_data = -1;
        @(negedge fab_clk);
        forever begin
            if (in_data >= 0) begin
                ahb_hwdata = batch[in_data].wdata;
            end
            if (in_address < 0 && next < batch.size()) begin
                in_address = next;
                next++;
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = batch[in_address].address;
                ahb_hwrite = batch[in_address].write;
                ahb_hsize = 3'd2;
            end else if (in_address < 0) begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
            end

            if (in_data >= 0) begin
                batch[in_data].cycles++;
                if (ahb_hreadyout) begin
                    batch[in_data].done = 1'b1;
                    batch[in_data].error = ahb_hresp;
                    batch[in_data].rdata = ahb_hrdata;
                    in_data = -1;
                end else if (batch[in_data].cycles >= GIVE_UP) begin
                    in_data = -1;
                    in_address = -1;
                    next = batch.size();
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                end
            end
            if (ahb_hreadyout && in_address >= 0) begin
                in_data = in_address;
                in_address = -1;
            end

            if (in_address < 0 && in_data < 0 && next >= batch.size()) begin
                break;
            end
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
    endtask

    // the bound, the form of the answer and the read data of every transfer of the batch
    task automatic judge_batch(input string group);
        foreach (batch[index]) begin
            string name;
            name = $sformatf("%s 0x%05h", batch[index].write ? "write" : "read", batch[index].address);
            count_run(group);
            if (!batch[index].done) begin
                fail(group, "bound", $sformatf("%s open after %0d cycles", name, batch[index].cycles));
                continue;
            end
            if (batch[index].cycles > longest[group]) begin
                longest[group] = batch[index].cycles;
            end
            if (batch[index].cycles > BOUND) begin
                fail(group, "bound", $sformatf("%s ended in %0d cycles", name, batch[index].cycles));
            end
            if (batch[index].error) begin
                errors[group]++;
            end else begin
                okays[group]++;
                if (!batch[index].write && batch[index].rdata !== batch[index].expected) begin
                    fail(group, "data", $sformatf("%s OKAY with 0x%08h, expected 0x%08h", name,
                                          batch[index].rdata, batch[index].expected));
                end
            end
        end
    endtask

    function automatic string answer_name(input transfer_t transfer);
        return transfer.error ? "ERROR" : "OKAY";
    endfunction

    // one read repeated until OKAY, for the checks after a case
    task automatic settled_read(input logic [31:0] address, output logic [31:0] rdata, output bit ok);
        transfer_t saved [$];
        saved = batch;
        ok = 1'b0;
        rdata = '0;
        for (int tries = 0; tries < 40 && !ok; tries++) begin
            batch = {read_of(address, '0)};
            run_batch();
            if (batch[0].done && !batch[0].error) begin
                ok = 1'b1;
                rdata = batch[0].rdata;
            end else begin
                #(5 * FAB_PERIOD);
            end
        end
        batch = saved;
    endtask

    task automatic settled_write(input logic [31:0] address, input logic [31:0] wdata, output bit ok);
        transfer_t saved [$];
        saved = batch;
        ok = 1'b0;
        for (int tries = 0; tries < 40 && !ok; tries++) begin
            batch = {write_of(address, wdata, '0, EFFECT_NONE)};
            run_batch();
            ok = batch[0].done && !batch[0].error;
            if (!ok) begin
                #(5 * FAB_PERIOD);
            end
        end
        batch = saved;
    endtask

    // the effect of each write of the batch, read back once the domain is out of reset
    logic [31:0] ctrl_value;
    int          queued;
    int          serial = 0;
    logic [31:0] beam_words [64];
    logic [31:0] hyp_words [64];

    task automatic judge_effects(input string group);
        logic [31:0] value;
        bit          ok;
        int          pushes;
        pushes = 0;
        foreach (batch[index]) begin
            if (batch[index].effect == EFFECT_WORD) begin
                settled_read(batch[index].address, value, ok);
                if (!ok) begin
                    fail(group, "effect", $sformatf("no read back of 0x%05h", batch[index].address));
                end else if (batch[index].done && !batch[index].error && value !== batch[index].wdata) begin
                    fail(group, "effect", $sformatf("write 0x%05h OKAY, reads 0x%08h, written 0x%08h", batch[index].address,
                                          value, batch[index].wdata));
                end else if ((!batch[index].done || batch[index].error) && value !== batch[index].old) begin
                    fail(group, "effect", $sformatf("write 0x%05h %s, reads 0x%08h, before 0x%08h", batch[index].address,
                                          batch[index].done ? "ERROR" : "open", value, batch[index].old));
                end
                if (ok && batch[index].address == CTRL) begin
                    ctrl_value = value;
                end else if (ok) begin
                    beam_words[batch[index].address[7:2]] = value;
                end
            end else if (batch[index].effect == EFFECT_PUSH && batch[index].done && !batch[index].error) begin
                pushes++;
            end
        end
        foreach (batch[index]) begin
            if (batch[index].effect == EFFECT_PUSH) begin
                settled_read(STATUS, value, ok);
                if (!ok) begin
                    fail(group, "effect", "no read of STATUS");
                end else if (value[3:0] != queued + pushes) begin
                    fail(group, "effect", $sformatf("%0d pushes OKAY, QUEUE_COUNT %0d to %0d", pushes, queued, value[3:0]));
                end
                if (ok) begin
                    queued = value[3:0];
                end
                break;
            end
        end
    endtask

    // block reset
    task automatic block_reset();
        bit ok;
        @(negedge fab_clk);
        core_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        #1000;
        ctrl_value = {20'd0, WATCHDOG, 9'h030};
        queued = 0;
        if (WATCHDOG != 3'd0) begin
            settled_write(CTRL, ctrl_value, ok);
            if (!ok) begin
                fail("setup", "setup", "CTRL not written after the block reset");
            end
        end
    endtask

    // capture buffer contents, loaded into the macro models
    function automatic logic [31:0] buffer_word(input int buffer, input int sample);
        return 32'hB000_0000 | (buffer << 20) | (sample * 32'h0000_1357 & 32'h000F_FFFF);
    endfunction

    task automatic load_buffers();
        for (int sample = 0; sample < 1024; sample += 2) begin
            dut.u_cap_mem0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(0, sample);
            dut.u_cap_mem1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(0, sample + 1);
            dut.u_cap_mem2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(1, sample);
            dut.u_cap_mem3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(1, sample + 1);
        end
    endtask

    // accesses of the sweeps
    typedef enum {
        READ_REPORTED,
        READ_TABLE,
        WRITE_CTRL,
        WRITE_TABLE,
        PUSH,
        READ_THEN_WRITE,
        READ_THEN_PUSH,
        READ_SMP_STATUS,
        READ_SMP_ID,
        READ_BUFFER,
        READ_ID_THEN_BUFFER,
        READ_CTRL,
        READ_ID
    } access_t;

    function automatic string access_name(input access_t access);
        case (access)
            READ_REPORTED: return "read REPORTED";
            READ_TABLE: return "read hyp_mem";
            WRITE_CTRL: return "write CTRL";
            WRITE_TABLE: return "write uw_mem";
            PUSH: return "push REQUEST";
            READ_THEN_WRITE: return "read REPORTED, write CTRL";
            READ_THEN_PUSH: return "read REPORTED, push REQUEST";
            READ_SMP_STATUS: return "read 0x58000";
            READ_SMP_ID: return "read 0x58004";
            READ_BUFFER: return "read a capture buffer";
            READ_ID_THEN_BUFFER: return "read 0x58004, read a capture buffer";
            READ_CTRL: return "read CTRL";
            default: return "read ID";
        endcase
    endfunction

    function automatic logic [31:0] next_ctrl();
        logic [2:0] shift;
        shift = ctrl_value[6:4] + 3'd1 + 3'(serial % 6);
        return {20'd0, WATCHDOG, 2'd0, shift, 4'd0};
    endfunction

    function automatic transfer_t buffer_read();
        int buffer;
        int sample;
        buffer = serial % 2;
        sample = (serial * 37) % 1024;
        return read_of(BUFFERS + 32'h2000 * buffer + 4 * sample, buffer_word(buffer, sample));
    endfunction

    // sets up the tables and the queue, then fills batch
    task automatic prepare(input access_t access);
        int word;
        bit ok;
        serial++;
        word = serial % 64;
        if (queued >= 6) begin
            block_reset();
        end
        batch = {};
        case (access)
            READ_REPORTED: batch.push_back(read_of(REPORTED, 32'd0));
            READ_TABLE: begin
                hyp_words[word] = 32'h4800_0000 | serial;
                settled_write(HYP_TABLE + 8 * word, hyp_words[word], ok);
                if (!ok) begin
                    fail("setup", "setup", "hyp_mem word not written");
                end
                batch.push_back(read_of(HYP_TABLE + 8 * word, hyp_words[word]));
            end
            WRITE_CTRL: batch.push_back(write_of(CTRL, next_ctrl(), ctrl_value, EFFECT_WORD));
            WRITE_TABLE: batch.push_back(write_of(BEAM_TABLE + 4 * word, 32'h5500_0000 | serial, beam_words[word],
                                                  EFFECT_WORD));
            PUSH: batch.push_back(write_of(REQUEST, serial % 64, '0, EFFECT_PUSH));
            READ_THEN_WRITE: begin
                batch.push_back(read_of(REPORTED, 32'd0));
                batch.push_back(write_of(CTRL, next_ctrl(), ctrl_value, EFFECT_WORD));
            end
            READ_THEN_PUSH: begin
                batch.push_back(read_of(REPORTED, 32'd0));
                batch.push_back(write_of(REQUEST, serial % 64, '0, EFFECT_PUSH));
            end
            READ_SMP_STATUS: batch.push_back(read_of(SMP_STATUS, 32'd0));
            READ_SMP_ID: batch.push_back(read_of(SMP_ID, SMP_ID_VALUE));
            READ_BUFFER: batch.push_back(buffer_read());
            READ_ID_THEN_BUFFER: begin
                batch.push_back(read_of(SMP_ID, SMP_ID_VALUE));
                batch.push_back(buffer_read());
            end
            READ_CTRL: batch.push_back(read_of(CTRL, ctrl_value));
            default: batch.push_back(read_of(ID, ID_VALUE));
        endcase
    endtask

    task automatic finish_case(input string group);
        judge_batch(group);
        judge_effects(group);
    endtask

    // waits until both bridges answer again
    task automatic settle();
        logic [31:0] value;
        bit ok;
        settled_read(ID, value, ok);
        if (!ok) begin
            fail("setup", "setup", "core domain not answering");
        end
        settled_read(SMP_ID, value, ok);
        if (!ok) begin
            fail("setup", "setup", "sample domain not answering");
        end
    endtask

    // one access and a reset of one domain that falls OFFSET ns from its first address phase and
    // stays low for LENGTH ns
    task automatic reset_case(input string domain, input access_t access, input real length, input real offset);
        string group;
        int lead;
        group = $sformatf("%s reset %0.1f ns, %s", domain, length, access_name(access));
        prepare(access);
        lead = 2;
        while (lead * FAB_PERIOD + offset < 1.0) begin
            lead++;
        end
        @(posedge fab_clk);
        fork
            begin
                #(lead * FAB_PERIOD + offset);
                if (domain == "core") begin
                    core_rst_n = 1'b0;
                    #(length);
                    core_rst_n = 1'b1;
                end else begin
                    smp_rst_n = 1'b0;
                    #(length);
                    smp_rst_n = 1'b1;
                end
            end
            begin
                repeat (lead - 1) @(posedge fab_clk);
                run_batch();
            end
        join
        #400;
        finish_case(group);
        settle();
    endtask

    // A fabric reset of 4 cycles inside a 700 ns reset of one domain. The access's address phase is
    // on fabric edge AFTER after the fabric reset rises, and the domain reset falls FALL ns before it.
    task automatic fabric_inside_case(input string domain, input access_t access, input int after,
                                      input real fall);
        string group;
        real fabric_rise;
        real start;
        group = $sformatf("fabric reset inside a %s reset, %s", domain, access_name(access));
        prepare(access);
        @(posedge fab_clk);
        // the fabric reset rises 9.1 ns before an edge, which counts as the first after it
        fabric_rise = (40 - after + 1) * FAB_PERIOD - 9.1;
        start = 40 * FAB_PERIOD - fall;
        fork
            begin
                #(start);
                if (domain == "core") begin
                    core_rst_n = 1'b0;
                    #700;
                    core_rst_n = 1'b1;
                end else begin
                    smp_rst_n = 1'b0;
                    #700;
                    smp_rst_n = 1'b1;
                end
            end
            begin
                #(fabric_rise - 4 * FAB_PERIOD);
                fab_rst_n = 1'b0;
                #(4 * FAB_PERIOD);
                fab_rst_n = 1'b1;
            end
            begin
                repeat (39) @(posedge fab_clk);
                run_batch();
            end
        join
        #400;
        finish_case(group);
        settle();
    endtask

    // an access in the first cycles after a fabric reset, its address phase on edge EDGE after the rise
    task automatic first_cycle_case(input bit stopped, input access_t access, input int edge_number);
        string group;
        group = $sformatf("first cycle, fab_clk %s, %s on edge %0d", stopped ? "stopped" : "running",
                          access_name(access), edge_number);
        prepare(access);
        if (stopped) begin
            @(negedge fab_free);
            fab_running = 1'b0;
            #100;
            fab_rst_n = 1'b0;
            #100;
            fab_rst_n = 1'b1;
            #100;
            @(negedge fab_free);
            fab_running = 1'b1;
        end else begin
            @(posedge fab_clk);
            #(5 * FAB_PERIOD - 9.1 - 84.6);
            fab_rst_n = 1'b0;
            #84.6;
            fab_rst_n = 1'b1;
        end
        repeat (edge_number - 1) @(posedge fab_clk);
        run_batch();
        if (batch[0].done && batch[0].cycles < 2) begin
            fail(group, "wait", $sformatf("%s with no wait state", answer_name(batch[0])));
        end
        #400;
        finish_case(group);
        settle();
    endtask

    // the fall of a reset on every fabric cycle at four phases, from one whose reset ends before the
    // access to one that starts after its bound
    real phases [4] = '{1.7, 7.3, 12.9, 18.1};

    task automatic reset_sweep(input string domain, input access_t access, input real length);
        int first;
        first = -int'((length + 60.0) / FAB_PERIOD) - 2;
        for (int cycle = first; cycle <= BOUND + 1; cycle++) begin
            foreach (phases[phase]) begin
                reset_case(domain, access, length, cycle * FAB_PERIOD + phases[phase]);
            end
        end
    endtask

    access_t core_accesses [7] = '{READ_REPORTED, READ_TABLE, WRITE_CTRL, WRITE_TABLE, PUSH, READ_THEN_WRITE,
                                   READ_THEN_PUSH};
    access_t smp_accesses [4] = '{READ_SMP_STATUS, READ_SMP_ID, READ_BUFFER, READ_ID_THEN_BUFFER};
    real core_lengths [10] = '{100.0, 130.0, 162.0, 190.0, 215.0, 233.8, 254.8, 280.0, 320.0, 700.0};
    real smp_lengths [4] = '{130.2, 195.3, 260.4, 700.0};

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1;
        load_buffers();
        for (int word = 0; word < 64; word++) begin
            beam_words[word] = 'x;
        end
        #200;
        block_reset();
        #5000;
        for (int word = 0; word < 64; word++) begin
            bit ok;
            beam_words[word] = 32'h5500_0000 | word;
            settled_write(BEAM_TABLE + 4 * word, beam_words[word], ok);
        end
        settle();

        // first cycle after the fabric reset
        foreach (core_accesses[index]) begin
            for (int edge_number = 2; edge_number <= 3; edge_number++) begin
                first_cycle_case(1'b0, core_accesses[index], edge_number);
                first_cycle_case(1'b1, core_accesses[index], edge_number);
            end
        end
        foreach (smp_accesses[index]) begin
            for (int edge_number = 2; edge_number <= 3; edge_number++) begin
                first_cycle_case(1'b0, smp_accesses[index], edge_number);
                first_cycle_case(1'b1, smp_accesses[index], edge_number);
            end
        end

        // core and sample resets across each access
        foreach (core_lengths[length]) begin
            foreach (core_accesses[index]) begin
                reset_sweep("core", core_accesses[index], core_lengths[length]);
            end
        end
        foreach (smp_lengths[length]) begin
            foreach (smp_accesses[index]) begin
                reset_sweep("sample", smp_accesses[index], smp_lengths[length]);
            end
        end

        // a fabric reset inside a core or sample reset
        for (int after = 2; after <= 7; after++) begin
            for (int fall = 20; fall <= 760; fall += 20) begin
                fabric_inside_case("core", (fall / 20) % 2 ? READ_ID : READ_CTRL, after, fall + 3.3);
                fabric_inside_case("core", WRITE_CTRL, after, fall + 11.9);
                fabric_inside_case("sample", (fall / 20) % 2 ? READ_SMP_ID : READ_BUFFER, after, fall + 7.7);
            end
        end

        foreach (groups[index]) begin
            $display("%s: %0d accesses, %0d OKAY, %0d ERROR, longest %0d cycles, %0d failed", groups[index],
                     runs[groups[index]], okays[groups[index]], errors[groups[index]], longest[groups[index]],
                     misses[groups[index]]);
        end
        if (failures == 0) begin
            $display("PASS %s", NAME);
        end else begin
            $display("FAIL %s: %0d failed checks", NAME, failures);
        end
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL %s: no end", NAME);
        $finish;
    end

endmodule

module tb_ahb_reset;
    ahb_reset_bench #(.NAME("tb_ahb_reset"), .CORE_PERIOD(7.8125), .WATCHDOG(3'd0), .LANES(8)) bench ();
endmodule

module tb_ahb_reset_fast;
    ahb_reset_bench #(.NAME("tb_ahb_reset_fast"), .CORE_PERIOD(6.25), .WATCHDOG(3'd1), .LANES(8)) bench ();
endmodule

module tb_ahb_reset_ten;
    ahb_reset_bench #(.NAME("tb_ahb_reset_ten"), .CORE_PERIOD(7.8125), .WATCHDOG(3'd0), .LANES(10)) bench ();
endmodule

module tb_ahb_reset_ten_fast;
    ahb_reset_bench #(.NAME("tb_ahb_reset_ten_fast"), .CORE_PERIOD(6.25), .WATCHDOG(3'd1), .LANES(10)) bench ();
endmodule
