module tb_capture_match;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 6.25;
    localparam int  NEW = 0;
    localparam int  RELEASE = 1;
    localparam int  MAX_PASSES = 2;
    localparam int  REPORTED = 10;

    // latency of the reader from the edge that samples read_start to the edge that samples the
    // first smp_valid: the new reader reads in two cycles
    localparam int  LATENCY [2] = '{7, 6};

    logic core_clk = 1'b0;
    logic smp_clk = 1'b0;
    real  smp_period = 0.0;
    logic smp_rst_n = 1'b0;
    logic arst_n = 1'b0;
    logic srst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    initial begin
        wait (smp_period > 0.0);
        forever begin
            #(smp_period / 2.0) smp_clk = !smp_clk;
        end
    end

    // inputs that both sides share
    logic [11:0] iq_i = '0;
    logic [11:0] iq_q = '0;
    logic        iq_valid = 1'b0;
    logic        iq_slot = 1'b0;
    logic [1:0]  arm = 2'b00;
    logic        core_enable = 1'b0;
    logic        smp_req = 1'b0;
    logic [1:0]  smp_tag = 2'd0;
    logic [19:0] smp_address = '0;

    // outputs and memory ports of each side
    logic [1:0]  filled [2];
    logic [1:0]  arm_echo [2];
    logic        heartbeat [2];
    logic        smp_ack [2];
    logic [1:0]  smp_ack_tag [2];
    logic        smp_error [2];
    logic [31:0] smp_rdata [2];
    logic [3:0]  cap_a_enable [2];
    logic [3:0]  cap_a_write [2];
    logic [8:0]  cap_a_address0 [2];
    logic [8:0]  cap_a_address1 [2];
    logic [31:0] cap_a_wdata [2];
    logic [31:0] cap_a_rdata [2][4];
    logic [3:0]  cap_b_enable [2];
    logic [8:0]  cap_b_address [2];
    logic [31:0] cap_b_rdata [2][4];

    logic        read_start [2] = '{1'b0, 1'b0};
    logic        read_buffer [2];
    logic [9:0]  read_first [2];
    logic [10:0] read_count [2];
    logic [1:0]  read_passes [2];
    logic        read_busy [2];
    logic        smp_valid [2];
    logic        smp_first [2];
    logic        smp_last [2];
    logic [1:0]  smp_pass [2];
    logic [15:0] smp_i [2];
    logic [15:0] smp_q [2];

    // new side
    capture u_capture (
        .clk            (smp_clk),
        .rst_n          (smp_rst_n),
        .bridge_rst_n   (smp_rst_n),
        .iq_i           (iq_i),
        .iq_q           (iq_q),
        .iq_valid       (iq_valid),
        .iq_slot        (iq_slot),
        .arm            (arm),
        .filled         (filled[NEW]),
        .arm_echo       (arm_echo[NEW]),
        .heartbeat      (heartbeat[NEW]),
        .core_enable    (core_enable),
        .cap_a_enable   (cap_a_enable[NEW]),
        .cap_a_write    (cap_a_write[NEW]),
        .cap_a_address0 (cap_a_address0[NEW]),
        .cap_a_address1 (cap_a_address1[NEW]),
        .cap_a_wdata    (cap_a_wdata[NEW]),
        .cap_a_rdata0   (cap_a_rdata[NEW][0]),
        .cap_a_rdata1   (cap_a_rdata[NEW][1]),
        .cap_a_rdata2   (cap_a_rdata[NEW][2]),
        .cap_a_rdata3   (cap_a_rdata[NEW][3]),
        .smp_req        (smp_req),
        .smp_tag        (smp_tag),
        .smp_address    (smp_address),
        .smp_ack        (smp_ack[NEW]),
        .smp_ack_tag    (smp_ack_tag[NEW]),
        .smp_error      (smp_error[NEW]),
        .smp_rdata      (smp_rdata[NEW])
    );

    for (genvar m = 0; m < 4; m++) begin : new_memory
        sram_2p_512x32 u_cap_mem (
            .a_clk     (smp_clk),
            .a_enable  (cap_a_enable[NEW][m]),
            .a_write   (cap_a_write[NEW][m]),
            .a_address (m < 2 ? cap_a_address0[NEW] : cap_a_address1[NEW]),
            .a_wdata   (cap_a_wdata[NEW]),
            .a_rdata   (cap_a_rdata[NEW][m]),
            .b_clk     (core_clk),
            .b_enable  (cap_b_enable[NEW][m]),
            .b_write   (1'b0),
            .b_address (cap_b_address[NEW]),
            .b_wdata   (32'd0),
            .b_rdata   (cap_b_rdata[NEW][m])
        );
    end

    capture_reader #(
        .MAX_PASSES (MAX_PASSES)
    ) u_capture_reader (
        .clk           (core_clk),
        .arst_n        (arst_n),
        .srst_n        (srst_n),
        .read_start    (read_start[NEW]),
        .read_buffer   (read_buffer[NEW]),
        .read_first    (read_first[NEW]),
        .read_count    (read_count[NEW]),
        .read_passes   (read_passes[NEW]),
        .read_busy     (read_busy[NEW]),
        .cap_b_enable  (cap_b_enable[NEW]),
        .cap_b_address (cap_b_address[NEW]),
        .cap_b_rdata0  (cap_b_rdata[NEW][0]),
        .cap_b_rdata1  (cap_b_rdata[NEW][1]),
        .cap_b_rdata2  (cap_b_rdata[NEW][2]),
        .cap_b_rdata3  (cap_b_rdata[NEW][3]),
        .smp_valid     (smp_valid[NEW]),
        .smp_first     (smp_first[NEW]),
        .smp_last      (smp_last[NEW]),
        .smp_pass      (smp_pass[NEW]),
        .smp_i         (smp_i[NEW]),
        .smp_q         (smp_q[NEW])
    );

    // release 3.0 side
    capture_release u_capture_release (
        .clk            (smp_clk),
        .rst_n          (smp_rst_n),
        .iq_i           (iq_i),
        .iq_q           (iq_q),
        .iq_valid       (iq_valid),
        .iq_slot        (iq_slot),
        .arm            (arm),
        .filled         (filled[RELEASE]),
        .arm_echo       (arm_echo[RELEASE]),
        .heartbeat      (heartbeat[RELEASE]),
        .core_enable    (core_enable),
        .cap_a_enable   (cap_a_enable[RELEASE]),
        .cap_a_write    (cap_a_write[RELEASE]),
        .cap_a_address0 (cap_a_address0[RELEASE]),
        .cap_a_address1 (cap_a_address1[RELEASE]),
        .cap_a_wdata    (cap_a_wdata[RELEASE]),
        .cap_a_rdata0   (cap_a_rdata[RELEASE][0]),
        .cap_a_rdata1   (cap_a_rdata[RELEASE][1]),
        .cap_a_rdata2   (cap_a_rdata[RELEASE][2]),
        .cap_a_rdata3   (cap_a_rdata[RELEASE][3]),
        .smp_req        (smp_req),
        .smp_tag        (smp_tag),
        .smp_address    (smp_address),
        .smp_ack        (smp_ack[RELEASE]),
        .smp_ack_tag    (smp_ack_tag[RELEASE]),
        .smp_error      (smp_error[RELEASE]),
        .smp_rdata      (smp_rdata[RELEASE])
    );

    for (genvar m = 0; m < 4; m++) begin : release_memory
        sram_2p_512x32_release u_cap_mem (
            .a_clk     (smp_clk),
            .a_enable  (cap_a_enable[RELEASE][m]),
            .a_write   (cap_a_write[RELEASE][m]),
            .a_address (m < 2 ? cap_a_address0[RELEASE] : cap_a_address1[RELEASE]),
            .a_wdata   (cap_a_wdata[RELEASE]),
            .a_rdata   (cap_a_rdata[RELEASE][m]),
            .b_clk     (core_clk),
            .b_enable  (cap_b_enable[RELEASE][m]),
            .b_write   (1'b0),
            .b_address (cap_b_address[RELEASE]),
            .b_wdata   (32'd0),
            .b_rdata   (cap_b_rdata[RELEASE][m])
        );
    end

    capture_reader_release #(
        .MAX_PASSES (MAX_PASSES)
    ) u_capture_reader_release (
        .clk           (core_clk),
        .arst_n        (arst_n),
        .srst_n        (srst_n),
        .read_start    (read_start[RELEASE]),
        .read_buffer   (read_buffer[RELEASE]),
        .read_first    (read_first[RELEASE]),
        .read_count    (read_count[RELEASE]),
        .read_passes   (read_passes[RELEASE]),
        .read_busy     (read_busy[RELEASE]),
        .cap_b_enable  (cap_b_enable[RELEASE]),
        .cap_b_address (cap_b_address[RELEASE]),
        .cap_b_rdata0  (cap_b_rdata[RELEASE][0]),
        .cap_b_rdata1  (cap_b_rdata[RELEASE][1]),
        .cap_b_rdata2  (cap_b_rdata[RELEASE][2]),
        .cap_b_rdata3  (cap_b_rdata[RELEASE][3]),
        .smp_valid     (smp_valid[RELEASE]),
        .smp_first     (smp_first[RELEASE]),
        .smp_last      (smp_last[RELEASE]),
        .smp_pass      (smp_pass[RELEASE]),
        .smp_i         (smp_i[RELEASE]),
        .smp_q         (smp_q[RELEASE])
    );

    // tallies
    int  seed = 1;
    int  captures = 10;
    int  sample_mismatches = 0;
    int  gap_errors = 0;
    int  software_mismatches = 0;
    int  other_errors = 0;
    int  compared = 0;
    int  reads_done [2] = '{0, 0};
    int  issued [2] = '{0, 0};
    int  odd_pass_joins = 0;
    int  software_reads = 0;
    int  software_refused = 0;
    bit  searches_done = 1'b0;

    function automatic bit report_error(ref int tally);
        tally++;
        return (sample_mismatches + gap_errors + software_mismatches + other_errors) <= REPORTED;
    endfunction

    // core cycle count, read by every process at the same edge before it changes
    longint core_cycle = 0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    // sample source: random I/Q, valid mostly high, random slot strobes
    int slot_odds = 40;

    initial begin
        wait (smp_period > 0.0);
        void'($urandom(seed + 101));
        forever begin
            @(posedge smp_clk);
            #(smp_period / 8.0);
            iq_valid = ($urandom_range(15) != 0);
            iq_slot = ($urandom_range(slot_odds - 1) == 0);
            iq_i = 12'($urandom);
            iq_q = 12'($urandom);
        end
    end

    // the sample side's outputs of both sides agree after every sample clock edge
    // The answer's tag and error are compared where software reads take them, because the head
    // has no reset on them, where release 3.0 cleared them.
    always @(posedge smp_clk) begin
        #(smp_period / 8.0);
        if (smp_rst_n) begin
            if (filled[NEW] !== filled[RELEASE] || arm_echo[NEW] !== arm_echo[RELEASE]
                || heartbeat[NEW] !== heartbeat[RELEASE] || smp_ack[NEW] !== smp_ack[RELEASE]) begin
                if (report_error(other_errors)) begin
                    $display("FAIL %0t: sample side differs: filled %b/%b echo %b/%b heartbeat %b/%b ack %b/%b",
                             $realtime, filled[NEW], filled[RELEASE], arm_echo[NEW], arm_echo[RELEASE], heartbeat[NEW],
                             heartbeat[RELEASE], smp_ack[NEW], smp_ack[RELEASE]);
                end
            end
        end
    end

    // buffers: the bench grants them like the scheduler, one at a time
    typedef enum int {
        BUFFER_FREE,
        BUFFER_GRANTED,
        BUFFER_FULL
    } buffer_state_t;

    buffer_state_t buffer_state [2] = '{BUFFER_FREE, BUFFER_FREE};
    int            full_buffers [$];
    bit            captured [2] = '{1'b0, 1'b0};

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge core_clk);
        end
    endtask

    task automatic run_captures();
        for (int capture = 0; capture < captures; capture++) begin
            int buffer;

            wait (buffer_state[0] == BUFFER_FREE || buffer_state[1] == BUFFER_FREE);
            if (buffer_state[0] == BUFFER_FREE && buffer_state[1] == BUFFER_FREE) begin
                buffer = $urandom_range(1);
            end else begin
                buffer = (buffer_state[0] == BUFFER_FREE) ? 0 : 1;
            end
            buffer_state[buffer] = BUFFER_GRANTED;
            @(posedge core_clk);
            #1;
            arm[buffer] = 1'b1;

            // a grant withdrawn during the capture, after which it starts again from sample 0
            if ($urandom_range(4) == 0) begin
                int wait_cycles;
                wait_cycles = $urandom_range(6000, 20);
                while (wait_cycles > 0 && filled[NEW][buffer] !== 1'b1) begin
                    @(posedge core_clk);
                    wait_cycles--;
                end
                if (filled[NEW][buffer] !== 1'b1) begin
                    #1;
                    arm[buffer] = 1'b0;
                    wait (arm_echo[NEW][buffer] === 1'b0 && filled[NEW][buffer] === 1'b0);
                    @(posedge core_clk);
                    #1;
                    arm[buffer] = 1'b1;
                end
            end

            wait (filled[NEW][buffer] === 1'b1);
            captured[buffer] = 1'b1;
            @(posedge core_clk);
            #1;
            arm[buffer] = 1'b0;
            wait (filled[NEW][buffer] === 1'b0);
            buffer_state[buffer] = BUFFER_FULL;
            full_buffers.push_back(buffer);
        end
    endtask

    // read commands, issued to each reader as soon as it is free and after the same delay
    typedef struct {
        logic        buffer;
        logic [9:0]  first;
        logic [10:0] count;
        logic [1:0]  passes;
        int          delay;
    } command_t;

    typedef struct {
        longint start;
        int     length;
        int     passes;
    } started_t;

    started_t started [2][$];

    function automatic int pass_length(logic [10:0] count);
        return int'(10'(count - 11'd1)) + 1;
    endfunction

    function automatic command_t random_command(int buffer);
        command_t command;
        int length;
        command.buffer = 1'(buffer);
        case ($urandom_range(9))
            0: command.first = 10'd0;
            1: command.first = 10'($urandom_range(513, 509));
            2: command.first = 10'($urandom_range(1023, 990));
            default: command.first = 10'($urandom);
        endcase
        case ($urandom_range(9))
            0: length = $urandom_range(4, 1);
            1: length = 1024 - int'(command.first);
            2: length = 2 * $urandom_range(60, 16) + 1;
            3, 4: length = $urandom_range(1024, 1);
            default: length = $urandom_range(300, 32);
        endcase
        // a pass past sample 1023 wraps to sample 0 on both sides
        if (int'(command.first) + length > 1024 && $urandom_range(7) != 0) begin
            length = 1024 - int'(command.first);
        end
        command.count = 11'(length);
        command.passes = 2'($urandom_range(MAX_PASSES, 1));
        command.delay = ($urandom_range(2) == 0) ? $urandom_range(4, 1) : 0;
        return command;
    endfunction

    task automatic drive_reader(int side, command_t commands [$]);
        foreach (commands[c]) begin
            do begin
                @(posedge core_clk);
            end while (read_busy[side] !== 1'b0);
            idle(commands[c].delay);
            #1;
            read_start[side] = 1'b1;
            read_buffer[side] = commands[c].buffer;
            read_first[side] = commands[c].first;
            read_count[side] = commands[c].count;
            read_passes[side] = commands[c].passes;
            @(posedge core_clk);
            #1;
            // the readers take their inputs only with read_start
            read_start[side] = 1'b0;
            read_buffer[side] = 1'($urandom);
            read_first[side] = 10'($urandom);
            read_count[side] = 11'($urandom);
            read_passes[side] = 2'($urandom);
        end
        issued[side] += commands.size();
        wait (reads_done[side] == issued[side]);
    endtask

    task automatic run_searches();
        for (int search = 0; search < captures; search++) begin
            int buffer;
            command_t commands [$];
            wait (full_buffers.size() > 0);
            buffer = full_buffers.pop_front();
            repeat ($urandom_range(4, 1)) begin
                commands.push_back(random_command(buffer));
            end
            fork
                drive_reader(NEW, commands);
                drive_reader(RELEASE, commands);
            join
            buffer_state[buffer] = BUFFER_FREE;
        end
        searches_done = 1'b1;
    endtask

    // sample streams: each side against its own commands, then side against side
    typedef struct packed {
        logic        first;
        logic        last;
        logic [1:0]  pass;
        logic [15:0] i;
        logic [15:0] q;
    } sample_t;

    sample_t  stream [2][$];
    started_t current [2];
    longint   last_valid [2] = '{0, 0};
    int       pass_samples [2] = '{0, 0};
    int       pass_number [2] = '{0, 0};

    always @(posedge core_clk) begin
        for (int side = 0; side < 2; side++) begin
            if (read_start[side] === 1'b1) begin
                started[side].push_back('{core_cycle, pass_length(read_count[side]), int'(read_passes[side])});
            end
            if (arst_n && smp_valid[side] === 1'b1) begin
                sample_t sample;
                string   name;
                longint  spacing;
                int      expected;
                name = (side == NEW) ? "new" : "release";
                sample = '{smp_first[side], smp_last[side], smp_pass[side], smp_i[side], smp_q[side]};
                spacing = core_cycle - last_valid[side];
                if ($isunknown(sample)) begin
                    if (report_error(other_errors)) begin
                        $display("FAIL %0t: %s reader gives an unknown sample %h", $realtime, name, sample);
                    end
                end
                if (sample.first && sample.pass == 2'd0) begin
                    if (started[side].size() == 0) begin
                        if (report_error(other_errors)) begin
                            $display("FAIL %0t: %s reader starts a read that was not asked for", $realtime, name);
                        end
                    end else begin
                        current[side] = started[side].pop_front();
                        if (core_cycle - current[side].start != LATENCY[side]) begin
                            if (report_error(gap_errors)) begin
                                $display("FAIL %0t: %s reader gives its first sample %0d cycles after read_start, expected %0d",
                                         $realtime, name, core_cycle - current[side].start, LATENCY[side]);
                            end
                        end
                    end
                    pass_number[side] = 0;
                    pass_samples[side] = 0;
                end else begin
                    // one idle cycle between passes only where a pass of odd length ends on the
                    // parity of the next pass's first sample, and only on the new side
                    expected = 1;
                    if (sample.first) begin
                        pass_number[side]++;
                        pass_samples[side] = 0;
                        if (side == NEW && current[side].length % 2 == 1) begin
                            expected = 2;
                            odd_pass_joins++;
                        end
                    end
                    if (spacing != expected) begin
                        if (report_error(gap_errors)) begin
                            $display("FAIL %0t: %s reader gives a sample %0d cycles after the one before, expected %0d (%s, pass of %0d samples)",
                                     $realtime, name, spacing, expected, sample.first ? "next pass" : "inside a pass",
                                     current[side].length);
                        end
                    end
                end
                pass_samples[side]++;
                if (int'(sample.pass) != pass_number[side]
                    || sample.last != (pass_samples[side] == current[side].length)) begin
                    if (report_error(other_errors)) begin
                        $display("FAIL %0t: %s reader marks sample %0d of pass %0d (of %0d samples) as pass %0d, last %b",
                                 $realtime, name, pass_samples[side], pass_number[side], current[side].length,
                                 sample.pass, sample.last);
                    end
                end
                if (sample.last && pass_number[side] == current[side].passes - 1) begin
                    reads_done[side]++;
                end
                last_valid[side] = core_cycle;
                stream[side].push_back(sample);
            end else if (arst_n && smp_valid[side] !== 1'b0) begin
                if (report_error(other_errors)) begin
                    $display("FAIL %0t: smp_valid of the %s reader is %b", $realtime, (side == NEW) ? "new" : "release",
                             smp_valid[side]);
                end
            end
        end

        while (stream[NEW].size() > 0 && stream[RELEASE].size() > 0) begin
            sample_t new_sample;
            sample_t release_sample;
            new_sample = stream[NEW].pop_front();
            release_sample = stream[RELEASE].pop_front();
            compared++;
            if (new_sample !== release_sample) begin
                if (report_error(sample_mismatches)) begin
                    $display("FAIL %0t: sample %0d: first %b last %b pass %0d i %h q %h, release 3.0 first %b last %b pass %0d i %h q %h",
                             $realtime, compared, new_sample.first, new_sample.last, new_sample.pass, new_sample.i,
                             new_sample.q, release_sample.first, release_sample.last, release_sample.pass,
                             release_sample.i, release_sample.q);
                end
            end
        end
    end

    // software reads of the capture windows and the status word through the sample bridge
    function automatic logic [19:0] random_address();
        int sample;
        case ($urandom_range(9))
            0: return 20'h5_8000 | 20'($urandom_range(1) << 2);
            1: sample = $urandom_range(513, 510);
            2: sample = $urandom_range(1, 0);
            3: sample = $urandom_range(1023, 1022);
            default: sample = $urandom_range(1023);
        endcase
        return 20'h5_0000 | 20'($urandom_range(1) << 13) | 20'(sample << 2);
    endfunction

    task automatic run_software();
        void'($urandom(seed + 303));
        while (!searches_done) begin
            logic [1:0] tag;
            bit         answered;
            #($urandom_range(2000, 20) * 1.0);
            if ($urandom_range(15) == 0) begin
                core_enable = !core_enable;
            end else if (core_enable && $urandom_range(1) == 0) begin
                core_enable = 1'b0;
            end
            tag = smp_tag + 2'd1;
            smp_tag = tag;
            smp_address = random_address();
            #1;
            smp_req = !smp_req;
            answered = 1'b0;
            fork
                begin
                    wait (smp_ack[NEW] === smp_req && smp_ack[RELEASE] === smp_req);
                    answered = 1'b1;
                end
                begin
                    #(40.0 * smp_period);
                end
            join_any
            disable fork;
            #1;
            software_reads++;
            if (!answered) begin
                if (report_error(software_mismatches)) begin
                    $display("FAIL %0t: software read of %h not answered by both sides (ack %b/%b)", $realtime,
                             smp_address, smp_ack[NEW], smp_ack[RELEASE]);
                end
                break;
            end
            if (smp_error[NEW] !== smp_error[RELEASE] || smp_ack_tag[NEW] !== tag || smp_ack_tag[RELEASE] !== tag) begin
                if (report_error(software_mismatches)) begin
                    $display("FAIL %0t: software read of %h answers error %b tag %0d, release 3.0 error %b tag %0d, sent tag %0d",
                             $realtime, smp_address, smp_error[NEW], smp_ack_tag[NEW], smp_error[RELEASE],
                             smp_ack_tag[RELEASE], tag);
                end
            end else if (smp_error[NEW]) begin
                software_refused++;
            end else if (smp_rdata[NEW] !== smp_rdata[RELEASE]
                         || ($isunknown(smp_rdata[NEW]) && (smp_address[15] || captured[smp_address[13]]))) begin
                if (report_error(software_mismatches)) begin
                    $display("FAIL %0t: software read of %h gives %h, release 3.0 %h", $realtime, smp_address,
                             smp_rdata[NEW], smp_rdata[RELEASE]);
                end
            end
        end
        core_enable = 1'b0;
    endtask

    initial begin
        real ratio;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("captures=%d", captures));
        void'($urandom(seed));
        ratio = 1.25 + $urandom_range(6750) / 1000.0;
        smp_period = CORE_PERIOD * ratio;
        slot_odds = $urandom_range(200, 2);
        $display("seed %0d: smp_clk %0.3f ns (%0.3f core cycles), a slot strobe in 1 of %0d sample cycles",
                 seed, smp_period, ratio, slot_odds);

        #(3.0 * smp_period);
        arst_n = 1'b1;
        srst_n = 1'b1;
        smp_rst_n = 1'b1;
        idle(10);

        fork
            run_captures();
            run_searches();
            run_software();
        join
        idle(20);

        $display("%0d samples compared in %0d reads, %0d joins of odd passes, %0d software reads (%0d refused)",
                 compared, reads_done[NEW], odd_pass_joins, software_reads, software_refused);
        if (stream[NEW].size() != 0 || stream[RELEASE].size() != 0 || reads_done[NEW] != reads_done[RELEASE]) begin
            void'(report_error(sample_mismatches));
            $display("FAIL streams of unequal length: %0d and %0d samples left, %0d and %0d reads",
                     stream[NEW].size(), stream[RELEASE].size(), reads_done[NEW], reads_done[RELEASE]);
        end
        if (compared == 0 || software_reads - software_refused == 0) begin
            void'(report_error(other_errors));
            $display("FAIL nothing compared");
        end
        if (sample_mismatches + gap_errors + software_mismatches + other_errors == 0) begin
            $display("PASS tb_capture_match: %0d samples and %0d software reads agree", compared, software_reads);
        end else begin
            $error("FAIL tb_capture_match: %0d mismatching samples, %0d timing errors, %0d software mismatches, %0d other errors",
                   sample_mismatches, gap_errors, software_mismatches, other_errors);
        end
        $finish;
    end

    initial begin
        #(20.0ms);
        $error("FAIL tb_capture_match: no end within 20 ms");
        $finish;
    end

endmodule
