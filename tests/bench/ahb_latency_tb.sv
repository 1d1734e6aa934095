`timescale 1ns / 1ps

module ahb_latency_tb;

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam logic [31:0] CTRL = 32'h0000_0000;
    localparam logic [31:0] ID = 32'h0000_0018;
    localparam int ROUNDS = 2;

    // data cycles of a single register access to the idle, running block with no synchronizer
    // resolving late (interface manual, section AHB-Lite)
    localparam int READ_FASTEST_160 = 4;
    localparam int READ_FASTEST_128 = 5;
    localparam int READ_SLOWEST = 6;
    localparam int WRITE_FASTEST_160 = 5;
    localparam int WRITE_FASTEST_128 = 6;
    localparam int WRITE_SLOWEST = 7;

    // idle cycles before an access that finds the core's root gate open, or closed again
    localparam int IDLE_OPEN = 2;
    localparam int IDLE_CLOSED = 20;

    real core_period = 6.25;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_clk = 1'b0;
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
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        stop_ack;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic [15:0] scan_out;

    int errors = 0;
    int edges = 0;

    always #(core_period / 2.0) core_clk = ~core_clk;
    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    always @(posedge fab_clk) edges <= edges + 1;

    ortler_nbm dut (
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
        .ahb_hsize     (3'd2),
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
        .tune_ack      (tune_req),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // one single transfer after at least idle cycles, with its address phase on a fabric edge
    // whose number leaves residue modulo 5; returns its data cycles
    task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                          input int idle, input int residue, output int cycles, output bit error,
                          output logic [31:0] rdata);
        #1;
        repeat (idle + (residue - (edges + idle + 1) % 5 + 5) % 5) @(posedge fab_clk);
        #1;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(posedge fab_clk);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        cycles = 1;
        error = 1'b0;
        while (1) begin
            @(posedge fab_clk);
            if (ahb_hresp) begin
                error = 1'b1;
            end
            if (ahb_hreadyout) begin
                break;
            end
            cycles++;
            if (cycles > 20) begin
                $display("BENCH FAIL: access to %h open after 20 cycles", address);
                $finish;
            end
        end
        rdata = ahb_hrdata;
    endtask

    task automatic check(input string what, input int fastest, input int slowest, input int low,
                         input int high);
        $display("%s: %0d to %0d data cycles (expected %0d to %0d)", what, fastest, slowest, low, high);
        if (fastest != low || slowest != high) begin
            $display("BENCH FAIL: %s took %0d to %0d data cycles, not %0d to %0d", what, fastest,
                     slowest, low, high);
            errors++;
        end
    endtask

    task automatic note(input string what, input int count, input int cycles);
        if (count > 0) begin
            $display("%s: %0d in %0d data cycles", what, count, cycles);
        end
    endtask

    initial begin
        int cycles;
        bit error;
        logic [31:0] rdata;
        logic [31:0] written;
        logic [2:0] watchdog;
        int read_fastest;
        int read_slowest;
        int write_fastest;
        int write_slowest;
        int read_count[21];
        int write_count[21];
        bit fast;

        void'($value$plusargs("period_ns=%f", core_period));
        fast = (core_period < 7.0);
        watchdog = fast ? 3'd1 : 3'd0;
        written = 32'd0;
        read_fastest = 99;
        read_slowest = 0;
        write_fastest = 99;
        write_slowest = 0;
        read_count = '{default: 0};
        write_count = '{default: 0};
        #(200.0);
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        repeat (40) @(posedge fab_clk);

        // every phase of fab_clk against core_clk at 160 MHz, which repeats every five fabric
        // cycles, with the root gate open and closed
        for (int round = 0; round < ROUNDS; round++) begin
            for (int gate = 0; gate < 2; gate++) begin
                for (int residue = 0; residue < 5; residue++) begin
                    for (int kind = 0; kind < 3; kind++) begin
                        int idle;
                        idle = (gate == 0) ? IDLE_OPEN : IDLE_CLOSED;
                        if (kind == 1) begin
                            written = {20'd0, watchdog, 2'd0, 3'(residue + round), 4'd0};
                            access(1'b1, CTRL, written, idle, residue, cycles, error, rdata);
                            write_count[cycles]++;
                            write_fastest = (cycles < write_fastest) ? cycles : write_fastest;
                            write_slowest = (cycles > write_slowest) ? cycles : write_slowest;
                            if (error) begin
                                $display("BENCH FAIL: CTRL write ends in ERROR");
                                errors++;
                            end
                        end else begin
                            access(1'b0, (kind == 0) ? ID : CTRL, 32'd0, idle, residue, cycles,
                                   error, rdata);
                            read_count[cycles]++;
                            read_fastest = (cycles < read_fastest) ? cycles : read_fastest;
                            read_slowest = (cycles > read_slowest) ? cycles : read_slowest;
                            if (kind == 0 && (error || rdata[31:8] != 24'h4E_424D)) begin
                                $display("BENCH FAIL: ID read ends in %s with %h",
                                         error ? "ERROR" : "OKAY", rdata);
                                errors++;
                            end
                            if (kind == 2 && (error || rdata != written)) begin
                                $display("BENCH FAIL: CTRL read ends in %s with %h, not %h",
                                         error ? "ERROR" : "OKAY", rdata, written);
                                errors++;
                            end
                        end
                    end
                end
            end
        end

        for (int cycles_seen = 1; cycles_seen <= 20; cycles_seen++) begin
            note("register reads", read_count[cycles_seen], cycles_seen);
            note("register writes", write_count[cycles_seen], cycles_seen);
        end
        check("register read", read_fastest, read_slowest,
              fast ? READ_FASTEST_160 : READ_FASTEST_128, READ_SLOWEST);
        check("register write", write_fastest, write_slowest,
              fast ? WRITE_FASTEST_160 : WRITE_FASTEST_128, WRITE_SLOWEST);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(1_000_000.0);
        $display("BENCH FAIL: no end");
        $finish;
    end

endmodule
