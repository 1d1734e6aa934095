`timescale 1ns / 1ps

module tb_config_match;

    logic clk = 1'b0;

    always #4 clk = !clk;

    logic        block_rst_n = 1'b0;
    logic        srst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        stopping = 1'b0;
    logic        core_req = 1'b0;
    logic [1:0]  core_tag = 2'd0;
    logic        core_write = 1'b0;
    logic [19:0] core_address = 20'd0;
    logic [31:0] core_wdata = 32'd0;
    logic        queue_full = 1'b0;
    logic [3:0]  queue_count = 4'd0;
    logic        searching = 1'b0;
    logic [1:0]  buffer0_state = 2'd0;
    logic [1:0]  buffer1_state = 2'd0;
    logic        sweeping = 1'b0;
    logic        tuning = 1'b0;
    logic [2:0]  report_count = 3'd0;
    logic [15:0] next_search = 16'd0;
    logic [15:0] dropped_count = 16'd0;
    logic [15:0] dropped_last = 16'd0;
    logic [31:0] reported = 32'd0;
    logic        discard = 1'b0;
    logic [2:0]  sw_ack = 3'd0;
    logic [2:0]  sw_refused = 3'd0;
    logic [31:0] sw_rdata [3];

    typedef struct packed {
        logic        core_ack;
        logic [1:0]  core_ack_tag;
        logic        core_error;
        logic [31:0] core_rdata;
        logic        bridge_busy;
        logic        enable;
        logic [2:0]  filter_shift;
        logic        push_valid;
        logic [5:0]  push_beam;
        logic        sw_req_search;
        logic        sw_req_peak;
        logic        sw_req_hist;
        logic        sw_write;
        logic [1:0]  sw_select;
        logic [9:0]  sw_index;
        logic [31:0] sw_wdata;
    } outputs_t;

    outputs_t head;
    outputs_t release_out;

    for (genvar side = 0; side < 2; side++) begin : g_side
        outputs_t out;

        if (side == 0) begin : g_dut
            config_regs #(.LANES (8)) u_dut (
                .clk (clk), .block_rst_n (block_rst_n), .srst_n (srst_n), .scan_en (scan_en),
                .stopping (stopping), .core_req (core_req), .core_tag (core_tag), .core_write (core_write),
                .core_address (core_address), .core_wdata (core_wdata), .core_ack (out.core_ack),
                .core_ack_tag (out.core_ack_tag), .core_error (out.core_error), .core_rdata (out.core_rdata),
                .bridge_busy (out.bridge_busy), .enable (out.enable), .filter_shift (out.filter_shift),
                .push_valid (out.push_valid), .push_beam (out.push_beam), .queue_full (queue_full),
                .queue_count (queue_count), .searching (searching), .buffer0_state (buffer0_state),
                .buffer1_state (buffer1_state), .sweeping (sweeping), .tuning (tuning),
                .report_count (report_count), .next_search (next_search), .dropped_count (dropped_count),
                .dropped_last (dropped_last), .reported (reported), .discard (discard),
                .sw_req_search (out.sw_req_search), .sw_req_peak (out.sw_req_peak),
                .sw_req_hist (out.sw_req_hist), .sw_write (out.sw_write), .sw_select (out.sw_select),
                .sw_index (out.sw_index), .sw_wdata (out.sw_wdata),
                .sw_ack_search (sw_ack[0]), .sw_refused_search (sw_refused[0]), .sw_rdata_search (sw_rdata[0]),
                .sw_ack_peak (sw_ack[1]), .sw_refused_peak (sw_refused[1]), .sw_rdata_peak (sw_rdata[1]),
                .sw_ack_hist (sw_ack[2]), .sw_refused_hist (sw_refused[2]), .sw_rdata_hist (sw_rdata[2])
            );
        end else begin : g_dut
            config_regs_release #(.LANES (8)) u_dut (
                .clk (clk), .block_rst_n (block_rst_n), .srst_n (srst_n), .scan_en (scan_en),
                .stopping (stopping), .core_req (core_req), .core_tag (core_tag), .core_write (core_write),
                .core_address (core_address), .core_wdata (core_wdata), .core_ack (out.core_ack),
                .core_ack_tag (out.core_ack_tag), .core_error (out.core_error), .core_rdata (out.core_rdata),
                .bridge_busy (out.bridge_busy), .enable (out.enable), .filter_shift (out.filter_shift),
                .push_valid (out.push_valid), .push_beam (out.push_beam), .queue_full (queue_full),
                .queue_count (queue_count), .searching (searching), .buffer0_state (buffer0_state),
                .buffer1_state (buffer1_state), .sweeping (sweeping), .tuning (tuning),
                .report_count (report_count), .next_search (next_search), .dropped_count (dropped_count),
                .dropped_last (dropped_last), .reported (reported), .discard (discard),
                .sw_req_search (out.sw_req_search), .sw_req_peak (out.sw_req_peak),
                .sw_req_hist (out.sw_req_hist), .sw_write (out.sw_write), .sw_select (out.sw_select),
                .sw_index (out.sw_index), .sw_wdata (out.sw_wdata),
                .sw_ack_search (sw_ack[0]), .sw_refused_search (sw_refused[0]), .sw_rdata_search (sw_rdata[0]),
                .sw_ack_peak (sw_ack[1]), .sw_refused_peak (sw_refused[1]), .sw_rdata_peak (sw_rdata[1]),
                .sw_ack_hist (sw_ack[2]), .sw_refused_hist (sw_refused[2]), .sw_rdata_hist (sw_rdata[2])
            );
        end
    end

    assign head = g_side[0].out;
    assign release_out = g_side[1].out;

    int seed = 1;
    int accesses = 3000;
    int mismatches = 0;
    int answers = 0;
    int errors = 0;
    int memory_answers = 0;
    int register_reads = 0;
    int pushes = 0;

    always @(negedge clk) begin
        if (block_rst_n && (head !== release_out)) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("ERROR %0t outputs %h, release 3.0 %h", $time, head, release_out);
            end
        end
    end

    always @(posedge clk) begin
        if (head.push_valid) begin
            pushes++;
        end
    end

    // status inputs change at random
    always @(posedge clk) begin
        #1;
        if ($urandom_range(0, 3) == 0) begin
            {queue_count, searching, buffer0_state, buffer1_state, sweeping, tuning, report_count} = $urandom();
            next_search = $urandom();
            {dropped_count, dropped_last} = $urandom();
            reported = $urandom();
        end
        queue_full = ($urandom_range(0, 3) == 0);
        discard = ($urandom_range(0, 49) == 0);
    end

    // the three owning units answer after 0 to 11 cycles, refusing while in core reset
    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
        logic request;

        assign request = (unit == 0) ? head.sw_req_search : (unit == 1) ? head.sw_req_peak : head.sw_req_hist;

        initial begin
            sw_rdata[unit] = 32'd0;
            forever begin
                @(posedge clk);
                #1;
                if (request) begin
                    repeat ($urandom_range(0, 11)) begin
                        @(posedge clk);
                        #1;
                        sw_rdata[unit] = $urandom();
                    end
                    sw_ack[unit] = 1'b1;
                    sw_refused[unit] = !srst_n || ($urandom_range(0, 9) == 0);
                    sw_rdata[unit] = $urandom();
                    @(posedge clk);
                    #1;
                    sw_ack[unit] = 1'b0;
                    sw_refused[unit] = 1'b0;
                end
            end
        end
    end

    function automatic logic [19:0] random_address();
        logic [19:0] address;
        case ($urandom_range(0, 9))
            0, 1, 2: address = 20'($urandom_range(0, 'h44));
            3: address = 20'h10000 + 20'($urandom_range(0, 'h420));
            4: address = 20'h20000 + 20'($urandom_range(0, 'h1020));
            5: address = 20'h30000 + 20'($urandom_range(0, 'h2020));
            6: address = 20'h40000 + 20'($urandom_range(0, 'h2020));
            default: address = $urandom();
        endcase
        // mostly aligned
        if ($urandom_range(0, 9) != 0) begin
            address[1:0] = 2'd0;
        end
        return address;
    endfunction

    // fabric end of the bridge: the fields hold while core_req is high
    task automatic access();
        @(posedge clk);
        #2;
        core_write = $urandom_range(0, 1);
        core_address = random_address();
        core_wdata = $urandom();
        core_tag = core_tag + 2'd1;
        repeat ($urandom_range(0, 3)) @(posedge clk);
        #2 core_req = 1'b1;
        for (int wait_cycles = 0; !head.core_ack; wait_cycles++) begin
            if (wait_cycles == 200) begin
                $display("FAIL tb_config_match: no answer to %h, %0d mismatching cycles", core_address, mismatches);
                $fatal(1);
            end
            @(posedge clk);
            #2;
        end
        answers++;
        errors += head.core_error;
        if (!core_write && !head.core_error) begin
            if (core_address[19:16] == 4'h0) begin
                register_reads++;
            end else begin
                memory_answers++;
            end
        end
        repeat ($urandom_range(0, 3)) @(posedge clk);
        #2 core_req = 1'b0;
        while (head.core_ack) begin
            @(posedge clk);
            #2;
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("accesses=%d", accesses));
        void'($urandom(seed));

        repeat (3) @(posedge clk);
        #1 block_rst_n = 1'b1;

        for (int n = 0; n < accesses; n++) begin
            // stops and core resets in phases, a block reset now and then
            if (n % 100 == 0) begin
                stopping = (n % 500 == 200);
                srst_n = (n % 700 != 400);
            end
            if ((n % 100 == 50) && ($urandom_range(0, 1) == 0)) begin
                stopping = 1'b1;
            end
            if (n % 900 == 899) begin
                @(negedge clk);
                block_rst_n = 1'b0;
                @(negedge clk);
                block_rst_n = 1'b1;
            end
            access();
            if ((n % 100 > 50) && ($urandom_range(0, 3) == 0)) begin
                stopping = 1'b0;
            end
        end

        $display("%0d answers, %0d errors, %0d register reads, %0d memory reads, %0d pushes",
            answers, errors, register_reads, memory_answers, pushes);
        if ((mismatches == 0) && (register_reads > 100) && (memory_answers > 100) && (errors > 100)) begin
            $display("PASS tb_config_match");
        end else begin
            $display("FAIL tb_config_match: %0d mismatching cycles", mismatches);
            $fatal(1);
        end
        $finish;
    end

endmodule
