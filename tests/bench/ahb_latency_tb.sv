`timescale 1ns / 1ps

module ahb_latency_tb;

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam logic [31:0] CTRL = 32'h0000_0000;
    localparam logic [31:0] ID = 32'h0000_0018;
    localparam int ACCESSES = 96;

    // data cycles of a single register access to the idle, running block, over the phases of
    // fab_clk against core_clk that the accesses' spacing gives (interface manual, section AHB-Lite)
    localparam int READ_FASTEST_160 = 4;
    localparam int READ_FASTEST_128 = 5;
    localparam int READ_SLOWEST = 6;
    localparam int WRITE_FASTEST = 6;
    localparam int WRITE_SLOWEST = 7;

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

    always #(core_period / 2.0) core_clk = ~core_clk;
    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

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

    // one single transfer; returns its data cycles and whether it ended in ERROR
    task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                          output int cycles, output bit error, output logic [31:0] rdata);
        @(posedge fab_clk);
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
        if (fastest != low || slowest > high) begin
            $display("BENCH FAIL: %s took %0d to %0d data cycles, not %0d to %0d", what, fastest,
                     slowest, low, high);
            errors++;
        end
    endtask

    initial begin
        int cycles;
        bit error;
        logic [31:0] rdata;
        int read_fastest = 99;
        int read_slowest = 0;
        int write_fastest = 99;
        int write_slowest = 0;

        void'($value$plusargs("period_ns=%f", core_period));
        #(200.0);
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        repeat (40) @(posedge fab_clk);

        // each access starts a different number of core periods after the last, so the
        // phase of fab_clk against core_clk steps across a core period
        for (int index = 0; index < ACCESSES; index++) begin
            #(index * 0.37);
            if (index % 2 == 0) begin
                access(1'b0, ID, 32'd0, cycles, error, rdata);
                if (error || rdata[31:8] != 24'h4E_424D) begin
                    $display("BENCH FAIL: ID read %0d ends in %s with %h", index, error ? "ERROR" : "OKAY", rdata);
                    errors++;
                end
                read_fastest = (cycles < read_fastest) ? cycles : read_fastest;
                read_slowest = (cycles > read_slowest) ? cycles : read_slowest;
            end else begin
                access(1'b1, CTRL, 32'h0000_0030 | ((index % 8) << 4), cycles, error, rdata);
                if (error) begin
                    $display("BENCH FAIL: CTRL write %0d ends in ERROR", index);
                    errors++;
                end
                write_fastest = (cycles < write_fastest) ? cycles : write_fastest;
                write_slowest = (cycles > write_slowest) ? cycles : write_slowest;
            end
            repeat (3 + index % 5) @(posedge fab_clk);
        end

        check("register read", read_fastest, read_slowest,
              (core_period < 7.0) ? READ_FASTEST_160 : READ_FASTEST_128, READ_SLOWEST);
        check("register write", write_fastest, write_slowest, WRITE_FASTEST, WRITE_SLOWEST);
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
