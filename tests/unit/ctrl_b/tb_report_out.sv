`timescale 1ns / 1ps

module tb_report_out;

    localparam int REPORTS = 600;

    logic        clk = 1'b0;
    logic        block_rst_n;
    logic        scan_en = 1'b0;
    logic        stopping = 1'b0;
    logic        report_valid = 1'b0;
    logic [63:0] report_data = 64'd0;
    logic        report_ready;
    logic        rpt_valid;
    logic [63:0] rpt_data;
    logic        rpt_ready = 1'b0;
    logic [2:0]  report_count;
    logic [31:0] reported;

    int errors = 0;
    int produced = 0;
    int pushes = 0;
    int takes = 0;
    int full_cycles = 0;
    int back_to_back = 0;
    int held_by_stop = 0;
    logic [63:0] expected [$];
    logic        producing = 1'b1;
    int          ready_mode = 0;

    always #4 clk = ~clk;

    // the reset starts with an edge, which registers behind clock gates need to see it
    initial block_rst_n = 1'b0;

    initial begin
        #1000000;
        $fatal(1, "FAIL tb_report_out: watchdog");
    end

    report_out dut (.*);

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t %s", $time, text);
    endtask

    function automatic logic [63:0] report_of(input int number);
        return {16'(number), 48'(number * 32'h9E37_79B9)};
    endfunction

    // history side
    initial begin
        @(posedge block_rst_n);
        while (produced < REPORTS) begin
            @(negedge clk);
            if (!report_valid && ($urandom_range(0, 3) != 0)) begin
                report_valid = 1'b1;
                report_data = report_of(produced);
            end
            @(posedge clk);
            if (report_valid && report_ready) begin
                produced++;
                #1;
                report_valid = 1'b0;
                report_data = 64'hXXXX_XXXX_XXXX_XXXX;
            end
        end
        producing = 1'b0;
    end

    // neighbor, in phases of steady, random and blocked ready
    initial begin
        forever begin
            @(negedge clk);
            case (ready_mode)
                0: rpt_ready = 1'b1;
                1: rpt_ready = ($urandom_range(0, 1) == 1);
                default: rpt_ready = 1'b0;
            endcase
        end
    end

    initial begin
        forever begin
            repeat ($urandom_range(5, 60)) begin
                @(negedge clk);
            end
            ready_mode = $urandom_range(0, 2);
        end
    end

    // stop requests
    initial begin
        forever begin
            repeat ($urandom_range(20, 120)) begin
                @(negedge clk);
            end
            stopping = 1'b1;
            repeat ($urandom_range(1, 40)) begin
                @(negedge clk);
            end
            stopping = 1'b0;
        end
    end

    // report bus rules
    logic        valid_before = 1'b0;
    logic        ready_before = 1'b0;
    logic        stopping_before = 1'b0;
    logic [63:0] data_before;

    always @(posedge clk) begin
        if (block_rst_n) begin
            if (valid_before && !ready_before) begin
                if (!rpt_valid) begin
                    fail("rpt_valid fell before the report was taken");
                end else if (rpt_data !== data_before) begin
                    fail("rpt_data changed before the report was taken");
                end
            end
            if (rpt_valid && !valid_before && stopping_before) begin
                fail("rpt_valid rose while stopping");
            end
            if (rpt_valid && valid_before && ready_before) begin
                back_to_back++;
            end
            if (rpt_valid && !ready_before && stopping) begin
                held_by_stop++;
            end

            if (report_count != 3'(pushes - takes)) begin
                fail($sformatf("report count %0d, %0d held", report_count, pushes - takes));
            end
            if ((pushes - takes) > 4) begin
                fail("more than four reports held");
            end
            if (((pushes - takes) <= 2) && !report_ready) begin
                fail("report_ready low with room");
            end
            if (report_count == 3'd4) begin
                full_cycles++;
            end
            if (reported != 32'(pushes)) begin
                fail($sformatf("reported %0d, %0d pushed", reported, pushes));
            end

            if (report_valid && report_ready) begin
                expected.push_back(report_data);
                pushes++;
            end
            if (rpt_valid && rpt_ready) begin
                if (expected.size() == 0) begin
                    fail("report taken that was never pushed");
                end else begin
                    logic [63:0] front;
                    front = expected.pop_front();
                    if (rpt_data !== front) begin
                        fail($sformatf("report %h taken, %h expected", rpt_data, front));
                    end
                end
                takes++;
            end

        end
        valid_before = rpt_valid;
        ready_before = rpt_ready;
        stopping_before = stopping;
        data_before = rpt_data;
    end

    initial begin
        repeat (3) begin
            @(negedge clk);
        end
        if (rpt_valid || (rpt_data != 64'd0) || !report_ready || (report_count != 3'd0)) begin
            fail("outputs after reset");
        end
        block_rst_n = 1'b1;

        wait (!producing);
        wait (takes == REPORTS);
        repeat (5) begin
            @(negedge clk);
        end
        if (rpt_valid || (report_count != 3'd0)) begin
            fail("reports left at the end");
        end
        if ((full_cycles == 0) || (back_to_back == 0) || (held_by_stop == 0)) begin
            fail($sformatf("not reached: %0d full, %0d back to back, %0d held by stop",
                full_cycles, back_to_back, held_by_stop));
        end
        if (errors == 0) begin
            $display("PASS tb_report_out: %0d reports, %0d full cycles, %0d back to back, %0d held by stop",
                takes, full_cycles, back_to_back, held_by_stop);
        end else begin
            $fatal(1, "FAIL tb_report_out: %0d errors", errors);
        end
        $finish;
    end

endmodule
