module tb_capture_latency;

    timeunit 1ns;
    timeprecision 1fs;

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam real INPUT_DELAY = 2.0;
    localparam int  READ_EDGES = 256;
    localparam real WATCHDOG_PER_CAPTURE = 50000.0;
    localparam real FIRST_PHASE = 0.05;
    localparam int  SAMPLES = 1024;
    localparam int  PHASES = 8;
    localparam int  STRETCHED = 8;
    localparam int  MAX_CAPTURES = 63;
    localparam int  BEAM_LOW = 8;
    localparam int  BEAM_HIGH = 11;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        resets_n = 1'b0;
    logic [11:0] iq_i = '0;
    logic [11:0] iq_q = '0;
    logic        iq_valid = 1'b0;
    logic        iq_slot = 1'b0;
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
    logic        tune_ack = 1'b0;
    logic [15:0] scan_out;

    logic [31:0] beam_image [256];
    logic [63:0] hyp_image [512];

    real   core_period = period_argument();
    real   limit_ns;
    int    captures;
    real   smp_stretch = 0.0;
    int    stretch_periods = 0;
    real   last_core_edge = 0.0;
    real   filled_time [$];
    real   write_time [2];
    int    filled_count = 0;
    int    measured = 0;
    int    failures = 0;
    int    gate_closed_at_done = 0;
    int    gate_closed_cycles = 0;
    bit    capturing = 1'b0;
    real   worst = 0.0;
    real   best = 1.0e9;
    real   worst_filled_lag = 0.0;
    int    worst_capture = -1;

    // the core period comes from the design's first clock, which the script passes on
    function automatic real period_argument();
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 0.0;
        end
        return period;
    endfunction

    // clocks
    always begin
        if (core_period > 0.0) begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end else begin
            #(FAB_PERIOD);
        end
    end
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

    // The low phases of smp_clk before each slot are stretched to set the phase of the capture
    // done. The stretch is shared by STRETCHED periods, because one period longer by a whole
    // core cycle can miss the scheduler's heartbeat limit and withdraw the grant.
    always begin
        #(SMP_PERIOD / 2.0) smp_clk = 1'b1;
        #(SMP_PERIOD / 2.0) smp_clk = 1'b0;
        if (stretch_periods > 0) begin
            #(smp_stretch);
            stretch_periods--;
        end
    end

    always @(posedge core_clk) begin
        last_core_edge = $realtime;
    end

    ortler_nbm dut (
        .core_clk      (core_clk),
        .smp_clk       (smp_clk),
        .fab_clk       (fab_clk),
        .scan_clk      (1'b0),
        .core_rst_n    (resets_n),
        .smp_rst_n     (resets_n),
        .fab_rst_n     (resets_n),
        .iq_i          (iq_i),
        .iq_q          (iq_q),
        .iq_valid      (iq_valid),
        .iq_slot       (iq_slot),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b1),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'b0011),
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
        .tune_ack      (tune_ack),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // port B read registers of the capture memories
    logic [31:0] read_data [4];

    always_comb begin
        read_data[0] = dut.u_cap_mem0.b_rdata;
        read_data[1] = dut.u_cap_mem1.b_rdata;
        read_data[2] = dut.u_cap_mem2.b_rdata;
        read_data[3] = dut.u_cap_mem3.b_rdata;
    end

    function automatic int beam_of(int capture);
        return ((capture / 2) % 2 == 0) ? BEAM_LOW : BEAM_HIGH;
    endfunction

    function automatic int window_start(int beam);
        int start;
        start = int'(beam_image[4 * beam + 2][9:0]);
        return (start > 992) ? 992 : start;
    endfunction

    // the upper bits of Q number the capture, so a read register never holds the word before its read
    function automatic logic [11:0] sample_i(int index);
        return 12'(index) ^ 12'h5A5;
    endfunction

    function automatic logic [11:0] sample_q(int capture, int index);
        return {6'(capture + 1), 6'(index)};
    endfunction

    function automatic logic [31:0] stored_word(int capture, int index);
        logic [11:0] i;
        logic [11:0] q;
        i = sample_i(index);
        q = sample_q(capture, index);
        return {{4{i[11]}}, i, {4{q[11]}}, q};
    endfunction

    function automatic real wrap(real value);
        return value - core_period * $floor(value / core_period);
    endfunction

    function automatic real planned_phase(int capture);
        return FIRST_PHASE + (capture - 1) % PHASES * core_period / PHASES;
    endfunction

    task automatic fail(string message);
        $display("FAIL %s", message);
        failures++;
    endtask

    // single AHB write
    // the slave's outputs are read at the falling edge before each rising edge
    logic ready_seen = 1'b1;
    logic resp_seen = 1'b0;

    always @(negedge fab_clk) begin
        ready_seen = ahb_hreadyout;
        resp_seen = ahb_hresp;
    end

    task automatic ahb_write(logic [31:0] address, logic [31:0] data, output bit error);
        @(posedge fab_clk);
        #1;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        do begin
            @(posedge fab_clk);
        end while (!ready_seen);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        do begin
            @(posedge fab_clk);
        end while (!ready_seen);
        error = resp_seen;
    endtask

    task automatic table_write(logic [31:0] address, logic [31:0] data);
        bit error;
        ahb_write(address, data, error);
        if (error) begin
            fail($sformatf("write of %h to %h ends in ERROR", data, address));
        end
    endtask

    // tune answer
    initial begin
        forever begin
            @(posedge tune_req);
            #50;
            tune_ack = 1'b1;
            @(negedge tune_req);
            #50;
            tune_ack = 1'b0;
        end
    end

    // one idle slot after each tune
    initial begin
        real offset;
        real target;
        real start;

        offset = 0.0;
        @(posedge resets_n);
        for (int capture = 0; capture < captures; capture++) begin
            @(negedge tune_req);
            repeat (8) begin
                @(posedge smp_clk);
            end

            // the offset from the slot edge to the last sample write is taken from the previous
            // capture, so the first capture runs at the phase it finds
            if (capture > 0) begin
                target = planned_phase(capture);
                smp_stretch = wrap(target - ($realtime + STRETCHED * SMP_PERIOD + offset - last_core_edge)) / STRETCHED;
                stretch_periods = STRETCHED;
            end
            repeat (STRETCHED) begin
                @(posedge smp_clk);
            end
            start = $realtime;
            capturing = 1'b1;

            for (int index = 0; index < SAMPLES; index++) begin
                #(INPUT_DELAY);
                iq_slot = (index == 0);
                iq_valid = 1'b1;
                iq_i = sample_i(index);
                iq_q = sample_q(capture, index);
                @(posedge smp_clk);
            end
            #(INPUT_DELAY);
            iq_slot = 1'b0;
            iq_valid = 1'b0;

            wait (filled_count > capture);
            offset = filled_time[capture] - start;
            capturing = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (capturing && !dut.gate_enable) begin
            gate_closed_cycles++;
        end
    end

    // the sample clock edge that writes the last sample of a buffer, address 511 of its odd half
    always @(posedge dut.smp_root_clk) begin
        if (dut.cap_a_enable[1] && dut.cap_a_write[1] && dut.cap_a_address0 == 9'd511) begin
            write_time[0] = $realtime;
        end
        if (dut.cap_a_enable[3] && dut.cap_a_write[3] && dut.cap_a_address1 == 9'd511) begin
            write_time[1] = $realtime;
        end
    end

    // last sample write to the first read of WINDOW_START
    task automatic measure(int buffer);
        forever begin
            int capture;
            int beam;
            int first;
            int memory;
            int cycles;
            logic [31:0] expected;
            real done;
            real read;
            real latency;
            real phase;
            real target;
            real filled_lag;
            bit seen;
            bit gate_open;

            @(posedge dut.filled[buffer]);
            done = write_time[buffer];
            filled_lag = $realtime - done;
            phase = wrap(done - last_core_edge);
            gate_open = dut.gate_enable;
            capture = filled_count;
            filled_count++;
            filled_time.push_back(done);
            if (capture >= captures) begin
                fail($sformatf("capture done in buffer %0d without a capture", buffer));
                continue;
            end
            beam = beam_of(capture);
            first = window_start(beam);
            memory = 2 * buffer + first % 2;
            expected = stored_word(capture, first);
            if (!gate_open) begin
                gate_closed_at_done++;
            end

            // the read register is looked at a quarter period after each core_clk edge
            seen = 1'b0;
            read = 0.0;
            for (int edges = 0; edges < READ_EDGES && !seen; edges++) begin
                @(posedge core_clk);
                read = $realtime;
                #(core_period / 4.0);
                seen = (read_data[memory] == expected);
            end
            if (!seen) begin
                fail($sformatf("capture %0d: no read of sample %0d from buffer %0d within %0d core cycles",
                               capture, first, buffer, READ_EDGES));
                continue;
            end
            latency = read - done;
            cycles = int'($ceil(latency / core_period - 1.0e-6));
            $display("capture %0d beam %0d buffer %0d memory %0d: phase %0.3f ns, latency %0.3f ns (%0d core edges), filled %0.3f ns after the write, gate %s",
                     capture, beam, buffer, memory, phase, latency, cycles, filled_lag,
                     gate_open ? "open" : "closed");
            if (capture > 0) begin
                target = planned_phase(capture);
                if (phase < target - 0.001 || phase > target + 0.001) begin
                    fail($sformatf("capture %0d: phase %0.3f ns instead of %0.3f ns", capture, phase, target));
                end
            end
            if (latency > worst) begin
                worst = latency;
                worst_capture = capture;
            end
            if (latency < best) begin
                best = latency;
            end
            if (filled_lag > worst_filled_lag) begin
                worst_filled_lag = filled_lag;
            end
            measured++;
        end
    endtask

    initial begin
        measure(0);
    end

    initial begin
        measure(1);
    end

    initial begin
        #1;
        #((captures + 2) * WATCHDOG_PER_CAPTURE);
        $display("FAIL watchdog: %0d of %0d captures measured after %0.0f us", measured, captures, $realtime / 1000.0);
        $finish;
    end

    // block reset, tables of one beam in each half of a buffer, requests
    initial begin
        int file;
        int pushed;
        bit error;

        if (core_period <= 0.0) begin
            fail("no core period given (+period_ns)");
            $finish;
        end
        $display("info core_clk %0.4f ns", core_period);
        limit_ns = SMP_PERIOD + 7.0 * core_period;
        if ($value$plusargs("limit_ns=%f", limit_ns)) begin
            $display("info limit set to %0.2f ns", limit_ns);
        end
        captures = PHASES + 1;
        void'($value$plusargs("captures=%d", captures));
        if (captures > MAX_CAPTURES) begin
            fail($sformatf("%0d captures asked for, the sample numbering allows %0d", captures, MAX_CAPTURES));
            captures = 0;
        end

        foreach (beam_image[word]) begin
            beam_image[word] = 'x;
        end
        foreach (hyp_image[word]) begin
            hyp_image[word] = 'x;
        end
        file = $fopen("tests/cases/beam_table.hex", "r");
        if (file == 0) begin
            fail("no file tests/cases/beam_table.hex");
        end else begin
            $fclose(file);
            $readmemh("tests/cases/beam_table.hex", beam_image);
        end
        file = $fopen("tests/cases/hyp_table.hex", "r");
        if (file == 0) begin
            fail("no file tests/cases/hyp_table.hex");
        end else begin
            $fclose(file);
            $readmemh("tests/cases/hyp_table.hex", hyp_image);
        end

        #200;
        resets_n = 1'b1;
        #5000;

        for (int entry = 0; entry < 2; entry++) begin
            int beam;
            beam = (entry == 0) ? BEAM_LOW : BEAM_HIGH;
            for (int word = 4 * beam; word < 4 * beam + 4; word++) begin
                if ($isunknown(beam_image[word])) begin
                    fail($sformatf("beam table word %0d is not in tests/cases/beam_table.hex", word));
                end
                table_write(32'h1_0000 + 4 * word, beam_image[word]);
            end
            for (int word = 8 * beam; word < 8 * beam + 8; word++) begin
                if ($isunknown(hyp_image[word])) begin
                    fail($sformatf("hypothesis table word %0d is not in tests/cases/hyp_table.hex", word));
                end
                table_write(32'h2_0000 + 8 * word, hyp_image[word][31:0]);
                table_write(32'h2_0004 + 8 * word, hyp_image[word][63:32]);
            end
        end
        table_write(32'h0, 32'h31);

        // a full queue answers ERROR, and the push is tried again later
        pushed = 0;
        while (pushed < captures && failures == 0) begin
            ahb_write(32'h8, 32'(beam_of(pushed)), error);
            if (error) begin
                #2000;
            end else begin
                pushed++;
            end
        end

        wait (measured + failures >= captures || failures > 0);
        #100;

        $display("info %0d captures measured, %0d of them at phases stepped by %0.3f ns from %0.3f ns",
                 measured, (measured > 1) ? measured - 1 : 0, core_period / PHASES, FIRST_PHASE);
        $display("info gate closed at %0d of %0d capture done strobes, and in %0d core cycles during the captures",
                 gate_closed_at_done, filled_count, gate_closed_cycles);
        $display("info filled rises at most %0.2f ns after the last sample write, the first read follows it by at least %0.2f ns",
                 worst_filled_lag, best);
        $display("latency worst %0.2f ns, limit %0.2f ns", worst, limit_ns);
        if (measured == 0) begin
            fail("no measurement");
        end else if (measured < captures) begin
            fail($sformatf("%0d of %0d captures measured", measured, captures));
        end
        if (worst > limit_ns) begin
            fail($sformatf("latency of capture %0d, %0.2f ns, is over the limit of %0.2f ns", worst_capture, worst, limit_ns));
        end
        if (failures == 0) begin
            $display("PASS tb_capture_latency: worst %0.2f ns in %0d captures", worst, measured);
        end else begin
            $error("FAIL tb_capture_latency: %0d failures", failures);
        end
        $finish;
    end

endmodule
