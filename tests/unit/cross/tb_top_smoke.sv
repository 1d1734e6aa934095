`timescale 1ns / 1ps

module tb_top_smoke;

    localparam real CORE_PERIOD = 6.25;
    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        smp_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;
    logic [11:0] iq_i = '0;
    logic [11:0] iq_q = '0;
    logic        iq_valid = 1'b0;
    logic        iq_slot = 1'b0;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_ready = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [31:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = 3'd0;
    logic [3:0]  ahb_hprot = 4'd0;
    logic        ahb_hmastlock = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        stop_req = 1'b0;
    logic        stop_ack;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic        tune_ack = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    int failures = 0;
    int checks = 0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

    ortler_nbm dut (
        .core_clk      (core_clk),
        .smp_clk       (smp_clk),
        .fab_clk       (fab_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .smp_rst_n     (smp_rst_n),
        .fab_rst_n     (fab_rst_n),
        .iq_i          (iq_i),
        .iq_q          (iq_q),
        .iq_valid      (iq_valid),
        .iq_slot       (iq_slot),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (rpt_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hmastlock (ahb_hmastlock),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .stop_req      (stop_req),
        .stop_ack      (stop_ack),
        .tune_req      (tune_req),
        .tune_beam     (tune_beam),
        .tune_freq     (tune_freq),
        .tune_ack      (tune_ack),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL %s", what);
        end
    endtask

    // one AHB-Lite transfer; cycles counts the data phase
    task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            output int cycles);
        bit error_first;
        @(negedge fab_clk);
        while (!ahb_hreadyout) begin
            @(negedge fab_clk);
        end
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = size;
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        cycles = 1;
        error_first = 1'b0;
        while (!ahb_hreadyout) begin
            if (ahb_hresp) begin
                error_first = 1'b1;
            end
            @(negedge fab_clk);
            cycles++;
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (error) begin
            check(error_first, "ERROR without its first cycle");
        end
    endtask

    task automatic read_word(input logic [31:0] address, output logic [31:0] rdata,
                             output logic error, output int cycles);
        transfer(1'b0, address, 32'd0, 3'd2, rdata, error, cycles);
    endtask

    task automatic write_word(input logic [31:0] address, input logic [31:0] wdata,
                              output logic error, output int cycles);
        logic [31:0] unused;
        transfer(1'b1, address, wdata, 3'd2, unused, error, cycles);
    endtask

    logic [31:0] rdata;
    logic        error;
    int          cycles;
    int          longest;
    int          granted;
    int          sample_indices [6] = '{0, 1, 100, 511, 512, 1023};

    initial begin
        longest = 0;

        // block reset
        #200;
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        #6000;

        read_word(32'h0000_0018, rdata, error, cycles);
        check(!error && rdata == 32'h4E42_4D08, $sformatf("ID read %h error %0d", rdata, error));
        longest = (cycles > longest) ? cycles : longest;

        read_word(32'h0000_0000, rdata, error, cycles);
        check(!error && rdata == 32'h0000_0030, $sformatf("CTRL after reset %h", rdata));

        write_word(32'h0000_0000, 32'h0000_0050, error, cycles);
        check(!error, "CTRL write");
        longest = (cycles > longest) ? cycles : longest;
        $display("CTRL write took %0d data cycles", cycles);

        read_word(32'h0000_0000, rdata, error, cycles);
        check(!error && rdata == 32'h0000_0050, $sformatf("CTRL read back %h", rdata));
        longest = (cycles > longest) ? cycles : longest;
        $display("CTRL read took %0d data cycles", cycles);

        read_word(32'h0006_0000, rdata, error, cycles);
        check(error, "unmapped read not refused");
        check(cycles == 2, $sformatf("unmapped read took %0d cycles", cycles));

        read_word(32'h0000_0002, rdata, error, cycles);
        check(error, "unaligned read not refused");

        transfer(1'b0, 32'h0000_0000, 32'd0, 3'd1, rdata, error, cycles);
        check(error, "halfword read not refused");

        write_word(32'h0000_0004, 32'h1, error, cycles);
        check(error, "write to STATUS not refused");

        read_word(32'h0005_8004, rdata, error, cycles);
        check(!error && rdata == 32'h534D_5000, $sformatf("sample ID read %h error %0d", rdata, error));
        longest = (cycles > longest) ? cycles : longest;
        $display("sample ID read took %0d data cycles", cycles);

        read_word(32'h0005_8000, rdata, error, cycles);
        check(!error && rdata == 32'h0000_0000, $sformatf("sample status %h", rdata));

        write_word(32'h0005_8000, 32'h1, error, cycles);
        check(error, "write to the sample window not refused");

        read_word(32'h0005_0010, rdata, error, cycles);
        check(!error, "capture buffer read while disabled");
        longest = (cycles > longest) ? cycles : longest;

        read_word(32'h0005_1000, rdata, error, cycles);
        check(error, "read of a buffer hole not refused");

        // idle gate
        repeat (40) @(posedge core_clk);
        check(dut.u_stop_control.gate_enable == 1'b0, "root gate open while idle");

        // stop and restart
        stop_req = 1'b1;
        fork
            begin
                wait (stop_ack);
            end
            begin
                #2000;
            end
        join_any
        disable fork;
        check(stop_ack, "no stop_ack");
        repeat (4) @(posedge fab_clk);
        read_word(32'h0000_0000, rdata, error, cycles);
        check(error, "core read while stopped not refused");
        check(cycles == 2, $sformatf("stopped read took %0d cycles", cycles));
        stop_req = 1'b0;
        wait (!stop_ack);
        repeat (8) @(posedge fab_clk);
        read_word(32'h0000_0000, rdata, error, cycles);
        check(!error && rdata == 32'h0000_0050, $sformatf("CTRL after restart %h error %0d", rdata, error));

        // sample clock stopped: the read times out
        force smp_clk = 1'b0;
        read_word(32'h0005_8004, rdata, error, cycles);
        check(error, "sample read with smp_clk stopped not refused");
        check(cycles <= 16, $sformatf("timeout took %0d cycles", cycles));
        $display("sample timeout took %0d data cycles", cycles);
        read_word(32'h0005_8004, rdata, error, cycles);
        check(error && cycles == 2, "second sample read while the first is open not refused at once");
        release smp_clk;
        repeat (20) @(posedge fab_clk);
        read_word(32'h0005_8004, rdata, error, cycles);
        check(!error && rdata == 32'h534D_5000, "sample read after the restart");

        // core reset alone: ERROR while in reset, served soon after
        core_rst_n = 1'b0;
        #100;
        read_word(32'h0000_0000, rdata, error, cycles);
        check(error && cycles == 2, "read of a core in reset not refused at once");
        core_rst_n = 1'b1;
        for (int tries = 0; tries < 20; tries++) begin
            read_word(32'h0000_0000, rdata, error, cycles);
            if (!error) begin
                break;
            end
        end
        check(!error && rdata == 32'h0000_0050, $sformatf("CTRL after core reset %h error %0d", rdata, error));

        // a row of reads to each domain
        for (int index = 0; index < 16; index++) begin
            read_word((index % 2) ? 32'h0005_8004 : 32'h0000_0018, rdata, error, cycles);
            check(!error, $sformatf("read %0d of a mixed row refused", index));
            longest = (cycles > longest) ? cycles : longest;
        end
        for (int index = 0; index < 16; index++) begin
            read_word(32'h0005_8004, rdata, error, cycles);
            check(!error && rdata == 32'h534D_5000, $sformatf("read %0d of a sample row", index));
            longest = (cycles > longest) ? cycles : longest;
        end
        for (int index = 0; index < 16; index++) begin
            write_word(32'h0001_0000 + 4 * index, 32'hA5A5_0000 + index, error, cycles);
            check(!error, $sformatf("write %0d of a core row refused", index));
            longest = (cycles > longest) ? cycles : longest;
        end
        for (int index = 0; index < 16; index++) begin
            read_word(32'h0001_0000 + 4 * index, rdata, error, cycles);
            check(!error && rdata == 32'hA5A5_0000 + index, $sformatf("read %0d of a core row %h", index, rdata));
            longest = (cycles > longest) ? cycles : longest;
        end
        check(longest <= 16, $sformatf("an OKAY access took %0d cycles", longest));

        // one search: the capture is read back while the block is disabled
        write_word(32'h0001_0000, 32'h0000_0000, error, cycles);
        write_word(32'h0001_0004, 32'h0000_0000, error, cycles);
        write_word(32'h0001_0008, 32'h0001_0000, error, cycles);
        write_word(32'h0001_000C, 32'h0112_3456, error, cycles);
        write_word(32'h0002_0000, 32'h0100_0000, error, cycles);
        write_word(32'h0002_0004, 32'h0000_0000, error, cycles);
        write_word(32'h0000_0000, 32'h0000_0031, error, cycles);
        write_word(32'h0000_0008, 32'h0000_0000, error, cycles);
        check(!error, "REQUEST push refused");

        wait (tune_req);
        check(tune_freq == 24'h123456 && tune_beam == 6'd0, $sformatf("tune %0d %h", tune_beam, tune_freq));
        #100;
        tune_ack = 1'b1;
        wait (!tune_req);
        #100;
        tune_ack = 1'b0;
        do begin
            read_word(32'h0005_8000, rdata, error, cycles);
        end while (rdata[1:0] == 2'b00);
        granted = rdata[1];
        read_word(32'h0005_0000, rdata, error, cycles);
        check(error, "capture buffer read while enabled not refused");

        @(posedge smp_clk);
        #1;
        iq_slot = 1'b1;
        @(posedge smp_clk);
        #1;
        iq_slot = 1'b0;
        repeat (3) @(posedge smp_clk);
        for (int index = 0; index < 1024; index++) begin
            #1;
            iq_valid = 1'b1;
            iq_i = 12'(index - 512);
            iq_q = ~12'(index);
            @(posedge smp_clk);
            if (index == 100) begin
                #1;
                iq_valid = 1'b0;
                iq_slot = 1'b1;
                @(posedge smp_clk);
                #1;
                iq_slot = 1'b0;
            end
        end
        #1;
        iq_valid = 1'b0;

        fork
            begin
                wait (rpt_valid);
            end
            begin
                #40000;
            end
        join_any
        disable fork;
        check(rpt_valid, "no report");
        @(posedge core_clk);
        #1;

        write_word(32'h0000_0000, 32'h0000_0030, error, cycles);
        repeat (10) @(posedge smp_clk);
        foreach (sample_indices[position]) begin
            logic [11:0] sample_i;
            logic [11:0] sample_q;
            int index;
            index = sample_indices[position];
            sample_i = 12'(index - 512);
            sample_q = ~12'(index);
            read_word(32'h0005_0000 + 32'h2000 * granted + 4 * index, rdata, error, cycles);
            check(!error && rdata == {{4{sample_i[11]}}, sample_i, {4{sample_q[11]}}, sample_q},
                  $sformatf("buffer %0d sample %0d reads %h error %0d", granted, index, rdata, error));
        end
        read_word(32'h0005_8000, rdata, error, cycles);
        check(!error && rdata[4] == 1'b0 && rdata[25:16] == 10'd0, $sformatf("sample status after the capture %h", rdata));

        // block reset, then accesses to both domains at once
        core_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #200;
        @(posedge fab_clk);
        #1;
        core_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        repeat (2) @(posedge fab_clk);
        read_word(32'h0000_0000, rdata, error, cycles);
        check(!error && rdata == 32'h0000_0030, $sformatf("CTRL right after the block reset %h error %0d", rdata, error));
        read_word(32'h0005_8004, rdata, error, cycles);
        check(!error && rdata == 32'h534D_5000, $sformatf("sample ID right after the block reset %h error %0d", rdata, error));
        read_word(32'h0003_0000, rdata, error, cycles);
        check(!error, "peak read during the sweep refused");

        $display("longest OKAY access %0d data cycles", longest);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0) begin
            $display("PASS tb_top_smoke");
        end else begin
            $display("FAIL tb_top_smoke");
        end
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL tb_top_smoke watchdog");
        $finish;
    end

endmodule
