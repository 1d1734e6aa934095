`timescale 1ns / 1ps

module tb_report_match;

    logic clk = 1'b0;

    always #4 clk = !clk;

    logic        block_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        stopping = 1'b0;
    logic        report_valid = 1'b0;
    logic [63:0] report_data = 64'd0;
    logic        rpt_ready = 1'b0;

    typedef struct packed {
        logic        report_ready;
        logic        rpt_valid;
        logic [63:0] rpt_data;
        logic [2:0]  report_count;
        logic [31:0] reported;
    } outputs_t;

    outputs_t head;
    outputs_t release_out;

    report_out #(
        .ZERO_FIRST (19),
        .ZERO_BITS  (3)
    ) u_head (
        .clk          (clk),
        .block_rst_n  (block_rst_n),
        .scan_en      (scan_en),
        .stopping     (stopping),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (head.report_ready),
        .rpt_valid    (head.rpt_valid),
        .rpt_data     (head.rpt_data),
        .rpt_ready    (rpt_ready),
        .report_count (head.report_count),
        .reported     (head.reported)
    );

    report_out_release #(
        .ZERO_FIRST (19),
        .ZERO_BITS  (3)
    ) u_release (
        .clk          (clk),
        .block_rst_n  (block_rst_n),
        .scan_en      (scan_en),
        .stopping     (stopping),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (release_out.report_ready),
        .rpt_valid    (release_out.rpt_valid),
        .rpt_data     (release_out.rpt_data),
        .rpt_ready    (rpt_ready),
        .report_count (release_out.report_count),
        .reported     (release_out.reported)
    );

    int seed = 1;
    int cycles = 20000;
    int mismatches = 0;
    int pushes = 0;
    int taken = 0;
    int full_cycles = 0;
    int stopped_offers = 0;

    // every output, every cycle, once reset has acted
    always @(negedge clk) begin
        if (block_rst_n && (head !== release_out)) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("ERROR %0t outputs %h, release 3.0 %h", $time, head, release_out);
            end
        end
    end

    // pressure: ready high, low, or at random, and the source offering at random, in phases
    int ready_percent;
    int valid_percent;
    int stop_percent;

    always @(posedge clk) begin
        if (block_rst_n) begin
            if (report_valid && head.report_ready) begin
                pushes++;
            end
            if (head.rpt_valid && rpt_ready) begin
                taken++;
            end
            if (!head.report_ready) begin
                full_cycles++;
            end
            if (stopping && head.rpt_valid) begin
                stopped_offers++;
            end
        end
    end

    task automatic step();
        @(posedge clk);
        #1;
        // the source holds its report until it is pushed
        if (!report_valid || head.report_ready) begin
            report_valid = ($urandom_range(0, 99) < valid_percent);
            report_data = {$urandom(), $urandom()};
            report_data[21:19] = 3'd0;
        end
        rpt_ready = ($urandom_range(0, 99) < ready_percent);
        if ($urandom_range(0, 999) < stop_percent) begin
            stopping = !stopping;
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));

        repeat (3) @(posedge clk);
        #1 block_rst_n = 1'b1;

        for (int phase = 0; phase < cycles / 500; phase++) begin
            ready_percent = (phase % 4 == 0) ? 100 : (phase % 4 == 1) ? 5 : $urandom_range(0, 100);
            valid_percent = $urandom_range(10, 100);
            stop_percent = (phase % 3 == 2) ? 20 : 0;
            if (stop_percent == 0) begin
                stopping = 1'b0;
            end
            repeat (500) step();
            if (phase % 7 == 6) begin
                @(negedge clk);
                block_rst_n = 1'b0;
                @(negedge clk);
                block_rst_n = 1'b1;
            end
        end

        $display("%0d cycles, %0d reports pushed, %0d taken, %0d cycles full, %0d offer cycles while stopping",
            cycles, pushes, taken, full_cycles, stopped_offers);
        if ((mismatches == 0) && (pushes > 100) && (full_cycles > 100) && (stopped_offers > 10)) begin
            $display("PASS tb_report_match");
        end else begin
            $display("FAIL tb_report_match: %0d mismatching cycles", mismatches);
            $fatal(1);
        end
        $finish;
    end

endmodule
