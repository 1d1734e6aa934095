`timescale 1ns / 1ps

module block_reset_bench #(
    parameter string NAME = "tb_block_reset",
    parameter real   CORE_PERIOD = 7.8125,
    parameter int    LANES = 8
);

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam int  BOUND = 16;
    localparam int  GIVE_UP = 64;

    localparam logic [31:0] CTRL = 32'h0000_0000;
    localparam logic [31:0] ID = 32'h0000_0018;
    localparam logic [31:0] SMP_STATUS = 32'h0005_8000;
    localparam logic [31:0] SMP_ID = 32'h0005_8004;
    localparam logic [31:0] CTRL_VALUE = 32'h0000_0030;
    localparam logic [31:0] ID_VALUE = 32'h4E42_4D00 | LANES;
    localparam logic [31:0] SMP_STATUS_VALUE = 32'h0000_0000;
    localparam logic [31:0] SMP_ID_VALUE = 32'h534D_5000;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        smp_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        ahb_hsel = 1'b0;
    logic [31:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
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
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

    ortler_nbm #(
        .LANES (LANES)
    ) dut (
        .core_clk      (core_clk),
        .smp_clk       (smp_clk),
        .fab_clk       (fab_clk),
        .scan_clk      (1'b0),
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
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hwdata    (32'd0),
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
    int shown [string];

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

    // reads
    typedef struct {
        logic [31:0] address;
        logic [31:0] expected;
        bit          done;
        logic        error;
        logic [31:0] rdata;
        int          cycles;
        realtime     phase;
    } transfer_t;

    transfer_t batch [$];

    function automatic transfer_t read_of(input logic [31:0] address, input logic [31:0] expected);
        transfer_t transfer;
        transfer.address = address;
        transfer.expected = expected;
        transfer.done = 1'b0;
        transfer.error = 1'b0;
        transfer.rdata = '0;
        transfer.cycles = 0;
        transfer.phase = 0;
        return transfer;
    endfunction

    // Runs the batch with each address phase in the last data cycle of the read before it. Inputs
    // change and outputs are sampled on the falling edge, so what is seen is what the next rising
    // edge takes.
    task automatic run_batch();
        int next;
        int in_address;
        int in_data;
        next = 0;
        in_address = -1;
        in_data = -1;
        @(negedge fab_clk);
        forever begin
            if (in_address < 0 && next < batch.size()) begin
                in_address = next;
                next++;
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = batch[in_address].address;
            end else if (in_address < 0) begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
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
                batch[in_data].phase = $realtime + FAB_PERIOD / 2.0;
            end

            if (in_address < 0 && in_data < 0 && next >= batch.size()) begin
                break;
            end
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
    endtask

    // the bound, the form of the answer and the read data of every read of the batch
    task automatic judge_batch(input string group, input string detail);
        foreach (batch[index]) begin
            string name;
            name = $sformatf("%s, read 0x%05h (address phase %0t)", detail, batch[index].address,
                             batch[index].phase);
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
                if (batch[index].rdata !== batch[index].expected) begin
                    fail(group, "data", $sformatf("%s OKAY with 0x%08h, expected 0x%08h", name,
                                          batch[index].rdata, batch[index].expected));
                end
            end
        end
    endtask

    // block reset with the three ports together, then READS reads of the sample identifier, each
    // of which must end OKAY, so that the bridge tags stand at READS
    task automatic plain_block_reset(input int reads);
        @(negedge fab_clk);
        core_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        #1000;
        for (int count = 0; count < reads; count++) begin
            batch = {read_of(SMP_ID, SMP_ID_VALUE)};
            run_batch();
            if (!batch[0].done || batch[0].error || batch[0].rdata !== SMP_ID_VALUE) begin
                fail("setup", "setup", $sformatf("sample read %0d of %0d after the block reset not OKAY", count + 1,
                                                 reads));
            end
        end
    endtask

    // streams of reads
    typedef enum {
        SAMPLE_READS,
        CORE_READS,
        MIXED_READS
    } stream_t;

    function automatic string stream_name(input stream_t stream);
        case (stream)
            SAMPLE_READS: return "sample reads";
            CORE_READS: return "core reads";
            default: return "sample and core reads";
        endcase
    endfunction

    function automatic transfer_t stream_read(input stream_t stream, input int index);
        int kind;
        case (stream)
            SAMPLE_READS: kind = (index % 2) * 2;
            CORE_READS: kind = (index % 2) * 2 + 1;
            default: kind = index % 4;
        endcase
        case (kind)
            0: return read_of(SMP_STATUS, SMP_STATUS_VALUE);
            1: return read_of(ID, ID_VALUE);
            2: return read_of(SMP_ID, SMP_ID_VALUE);
            default: return read_of(CTRL, CTRL_VALUE);
        endcase
    endfunction

    // One case: the previous block reset and READS sample reads, then a block reset whose ports rise
    // FAB, SMP and CORE ns after the end of its 300 ns, and a stream of reads whose first address
    // phase is on fabric edge FIRST after fab_rst_n rises, running until 1.5 us after the last port.
    int case_count = 0;

    task automatic step_case(input string order, input real fab_at, input real smp_at, input real core_at,
                             input int reads, input stream_t stream, input int first);
        string group;
        string detail;
        real   last;
        realtime finish;
        int    index;
        group = $sformatf("%s, %s", order, stream_name(stream));
        detail = $sformatf("ports up at +%0.1f/+%0.1f/+%0.1f ns (fab/smp/core), %0d sample reads before, from edge %0d",
                           fab_at, smp_at, core_at, reads, first);
        case_count++;
        plain_block_reset(reads);
        last = (fab_at > smp_at) ? fab_at : smp_at;
        last = (core_at > last) ? core_at : last;

        // the falls move over the fabric cycle from case to case
        @(negedge fab_clk);
        #(1.3 + 3.7 * (case_count % 5));
        core_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #300;
        finish = $realtime + last + 1500.0;
        fork
            begin
                #(fab_at);
                fab_rst_n = 1'b1;
            end
            begin
                #(smp_at);
                smp_rst_n = 1'b1;
            end
            begin
                #(core_at);
                core_rst_n = 1'b1;
            end
            begin
                wait (fab_rst_n);
                repeat (first - 1) @(posedge fab_clk);
                index = 0;
                while ($realtime < finish) begin
                    batch = {};
                    for (int count = 0; count < 8; count++) begin
                        batch.push_back(stream_read(stream, index));
                        index++;
                    end
                    run_batch();
                    judge_batch(group, detail);
                    repeat (first - 1) @(posedge fab_clk);
                end
            end
        join
    endtask

    // the orders of the three rises, as steps of the delay: fab_rst_n, smp_rst_n, core_rst_n
    typedef struct {
        string name;
        int    fab;
        int    smp;
        int    core;
    } order_t;

    order_t orders [13] = '{
        '{"fab and smp, then core", 0, 0, 1},
        '{"all three together", 0, 0, 0},
        '{"fab, smp, core", 0, 1, 2},
        '{"smp, fab, core", 1, 0, 2},
        '{"fab, core, smp", 0, 2, 1},
        '{"smp, core, fab", 2, 0, 1},
        '{"core, fab, smp", 1, 2, 0},
        '{"core, smp, fab", 2, 1, 0},
        '{"fab, then smp and core", 0, 1, 1},
        '{"smp, then fab and core", 1, 0, 1},
        '{"core, then fab and smp", 1, 1, 0},
        '{"fab and core, then smp", 0, 1, 0},
        '{"smp and core, then fab", 1, 0, 0}
    };

    // core_rst_n after the other two, from under a core cycle to microseconds
    real core_delays [14] = '{6.1, 13.7, 24.9, 38.3, 57.1, 72.0, 96.5, 131.2, 187.9, 263.3, 410.6, 780.4,
                              1530.0, 3010.0};
    real steps [4] = '{17.3, 71.9, 390.2, 1410.7};
    stream_t streams [3] = '{SAMPLE_READS, CORE_READS, MIXED_READS};

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #200;

        foreach (core_delays[delay]) begin
            for (int reads = 1; reads <= 4; reads++) begin
                foreach (streams[stream]) begin
                    for (int first = 2; first <= 8; first++) begin
                        step_case(orders[0].name, 0.0, 0.0, core_delays[delay], reads, streams[stream], first);
                    end
                end
            end
        end

        for (int order = 1; order < 13; order++) begin
            foreach (steps[step]) begin
                for (int reads = 1; reads <= 4; reads++) begin
                    foreach (streams[stream]) begin
                        for (int first = 2; first <= 8; first += 3) begin
                            step_case(orders[order].name, orders[order].fab * steps[step],
                                      orders[order].smp * steps[step], orders[order].core * steps[step], reads,
                                      streams[stream], first);
                        end
                    end
                end
            end
        end

        foreach (groups[index]) begin
            $display("%s: %0d reads, %0d OKAY, %0d ERROR, longest %0d cycles, %0d failed", groups[index],
                     runs[groups[index]], okays[groups[index]], errors[groups[index]], longest[groups[index]],
                     misses[groups[index]]);
        end
        $display("%0d cases", case_count);
        if (failures == 0) begin
            $display("PASS %s", NAME);
        end else begin
            $display("FAIL %s: %0d failed checks", NAME, failures);
        end
        $finish;
    end

    initial begin
        #200_000_000;
        $display("FAIL %s: no end", NAME);
        $finish;
    end

endmodule

module tb_block_reset;
    block_reset_bench #(.NAME("tb_block_reset"), .CORE_PERIOD(7.8125), .LANES(8)) bench ();
endmodule

module tb_block_reset_fast;
    block_reset_bench #(.NAME("tb_block_reset_fast"), .CORE_PERIOD(6.25), .LANES(8)) bench ();
endmodule

module tb_block_reset_ten;
    block_reset_bench #(.NAME("tb_block_reset_ten"), .CORE_PERIOD(7.8125), .LANES(10)) bench ();
endmodule

module tb_block_reset_ten_fast;
    block_reset_bench #(.NAME("tb_block_reset_ten_fast"), .CORE_PERIOD(6.25), .LANES(10)) bench ();
endmodule
