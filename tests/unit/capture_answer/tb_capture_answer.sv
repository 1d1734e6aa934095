`timescale 1ns / 1ps

module tb_capture_answer;

    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    // The fabric side takes an answer on its third edge after the acknowledge changes, so
    // at least two fabric periods later.
    localparam real TAKE_DELAY = 2.0 * FAB_PERIOD;
    localparam logic [31:0] STATUS_ID = 32'h534D_5000;

    logic        clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bridge_rst_n = 1'b0;
    logic [1:0]  arm = 2'b00;
    logic [1:0]  filled;
    logic [1:0]  arm_echo;
    logic        heartbeat;
    logic        core_enable = 1'b0;
    logic [3:0]  cap_a_enable;
    logic [3:0]  cap_a_write;
    logic [8:0]  cap_a_address0;
    logic [8:0]  cap_a_address1;
    logic [31:0] cap_a_wdata;
    logic [31:0] cap_a_rdata [4];
    logic        smp_req = 1'b0;
    logic [1:0]  smp_tag = 2'd0;
    logic [19:0] smp_address = '0;
    logic        smp_ack;
    logic [1:0]  smp_ack_tag;
    logic        smp_error;
    logic [31:0] smp_rdata;

    always #(SMP_PERIOD / 2.0) clk = ~clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

    capture dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .bridge_rst_n   (bridge_rst_n),
        .iq_i           (12'd0),
        .iq_q           (12'd0),
        .iq_valid       (1'b0),
        .iq_slot        (1'b0),
        .arm            (arm),
        .filled         (filled),
        .arm_echo       (arm_echo),
        .heartbeat      (heartbeat),
        .core_enable    (core_enable),
        .cap_a_enable   (cap_a_enable),
        .cap_a_write    (cap_a_write),
        .cap_a_address0 (cap_a_address0),
        .cap_a_address1 (cap_a_address1),
        .cap_a_wdata    (cap_a_wdata),
        .cap_a_rdata0   (cap_a_rdata[0]),
        .cap_a_rdata1   (cap_a_rdata[1]),
        .cap_a_rdata2   (cap_a_rdata[2]),
        .cap_a_rdata3   (cap_a_rdata[3]),
        .smp_req        (smp_req),
        .smp_tag        (smp_tag),
        .smp_address    (smp_address),
        .smp_ack        (smp_ack),
        .smp_ack_tag    (smp_ack_tag),
        .smp_error      (smp_error),
        .smp_rdata      (smp_rdata)
    );

    // port A of the four buffer memories, port B idle
    for (genvar m = 0; m < 4; m++) begin : g_mem
        sram_2p_512x32 u_mem (
            .a_clk     (clk),
            .a_enable  (cap_a_enable[m]),
            .a_write   (cap_a_write[m]),
            .a_address ((m < 2) ? cap_a_address0 : cap_a_address1),
            .a_wdata   (cap_a_wdata),
            .a_rdata   (cap_a_rdata[m]),
            .b_clk     (1'b0),
            .b_enable  (1'b0),
            .b_write   (1'b0),
            .b_address (9'd0),
            .b_wdata   (32'd0),
            .b_rdata   ()
        );
    end

    function automatic logic [31:0] buffer_word(input int buffer, input int sample);
        return 32'hB000_0000 | (buffer << 20) | (sample * 32'h0000_1357 & 32'h000F_FFFF);
    endfunction

    task automatic load_buffers();
        for (int sample = 0; sample < 1024; sample += 2) begin
            g_mem[0].u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(0, sample);
            g_mem[1].u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(0, sample + 1);
            g_mem[2].u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(1, sample);
            g_mem[3].u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[sample / 2] = buffer_word(1, sample + 1);
        end
    endtask

    int failures = 0;
    int shown = 0;
    string label = "start";

    task automatic fail(input string what);
        failures++;
        shown++;
        if (shown <= 400) begin
            $display("FAIL %s: %s at %0t", label, what, $realtime);
        end
    endtask

    // the request in flight and its answer
    logic [1:0]  expected_tag = 2'd0;
    logic        expected_error = 1'b0;
    logic [31:0] expected_rdata = '0;
    bit          normal = 1'b1;
    bit          started = 1'b0;
    int          serial = 0;

    // answer monitor
    // From TAKE_DELAY after the acknowledge equals the request, the fabric side may take the
    // fields. From then until the next request they must hold, and an answer with the request's
    // tag must be right. A stale tag is an answer that the fabric side does not take.
    bit          given = 1'b0;
    realtime     given_at = 0.0;
    bit          holding = 1'b0;
    logic [1:0]  held_tag;
    logic        held_error;
    logic [31:0] held_rdata;
    int          answers = 0;
    int          stale = 0;

    always #0.5 begin
        if ((smp_ack === smp_req) != given) begin
            given = (smp_ack === smp_req);
            given_at = $realtime;
        end
        if (started && given && !holding && $realtime - given_at >= TAKE_DELAY) begin
            holding = 1'b1;
            held_tag = smp_ack_tag;
            held_error = smp_error;
            held_rdata = smp_rdata;
            if (smp_ack_tag == expected_tag) begin
                answers++;
                if (smp_error !== expected_error || (!expected_error && smp_rdata !== expected_rdata)) begin
                    fail($sformatf("answer error %b data 0x%08h, expected error %b data 0x%08h", smp_error,
                                   smp_rdata, expected_error, expected_rdata));
                end
            end else begin
                stale++;
                if (normal) begin
                    fail($sformatf("answer tag %0d, expected %0d", smp_ack_tag, expected_tag));
                end
            end
        end
        if (holding && (smp_ack_tag !== held_tag || smp_error !== held_error || smp_rdata !== held_rdata)) begin
            fail($sformatf("held answer changed from tag %0d error %b data 0x%08h to tag %0d error %b data 0x%08h",
                           held_tag, held_error, held_rdata, smp_ack_tag, smp_error, smp_rdata));
            held_tag = smp_ack_tag;
            held_error = smp_error;
            held_rdata = smp_rdata;
        end
    end

    // a new request from the fabric side, on a fabric edge
    task automatic request(input logic [19:0] address, input bit refused);
        int sample;
        int buffer;
        @(posedge fab_clk);
        core_enable <= refused;
        repeat (4) @(posedge clk);
        @(posedge fab_clk);
        expected_tag = smp_tag + 2'd1;
        expected_error = refused && !address[15];
        if (address[15]) begin
            expected_rdata = address[2] ? STATUS_ID : 32'd0;
        end else begin
            buffer = address[13];
            sample = address[12:2];
            expected_rdata = buffer_word(buffer, sample);
        end
        holding = 1'b0;
        started = 1'b1;
        smp_tag <= expected_tag;
        smp_address <= address;
        smp_req <= !smp_req;
        #1;
    endtask

    // the synchronized sample reset: asserted at any time, released on an edge
    task automatic sample_reset(input int cycles);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    task automatic wait_answer();
        fork
            begin
                wait (smp_ack == smp_req);
            end
            begin
                repeat (40) @(posedge clk);
                fail("no answer");
            end
        join_any
        disable fork;
        repeat (3) @(posedge clk);
    endtask

    typedef enum {
        NO_RESET,
        BEFORE_ACCEPT,
        BEFORE_TOGGLE,
        WHILE_HELD
    } place_t;

    // one access with a reset at PLACE, DELAY ns after the edge that marks it, and a buffer read
    // of another word each time
    task automatic answer_case(input logic [19:0] address, input bit refused, input place_t place,
                               input int edges, input real delay);
        serial++;
        if (!address[15]) begin
            address[11:2] = 10'((serial * 37) % 1024);
        end
        label = $sformatf("0x%05h%s, %s", address, refused ? " refused" : "",
                          place == NO_RESET ? "no reset" :
                          place == BEFORE_ACCEPT ? $sformatf("reset %0.1f ns after the request", delay) :
                          place == BEFORE_TOGGLE ? $sformatf("reset %0.1f ns after the accept", delay) :
                          $sformatf("reset %0d edges and %0.1f ns after the answer", edges, delay));
        normal = (place == NO_RESET);
        request(address, refused);
        case (place)
            BEFORE_ACCEPT: begin
                #(delay);
                sample_reset(5);
            end
            BEFORE_TOGGLE: begin
                do begin
                    @(posedge clk);
                end while (!dut.accept);
                #(delay);
                sample_reset(5);
            end
            WHILE_HELD: begin
                wait (smp_ack == smp_req);
                repeat (edges) @(posedge clk);
                #(delay);
                sample_reset(5);
            end
            default: ;
        endcase
        wait_answer();
        #(TAKE_DELAY + SMP_PERIOD);
    endtask

    logic [19:0] addresses [5] = '{20'h5_8000, 20'h5_8004, 20'h5_0010, 20'h5_2ffc, 20'h5_0404};
    bit          refusals [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    real         delays [8] = '{0.3, 4.1, 8.2, 12.4, 16.3, 20.5, 24.6, 30.9};

    initial begin
        $timeformat(-9, 1, " ns", 0);
        load_buffers();
        #100;
        // the block reset, which alone clears the bridge's handshake
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        bridge_rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // each case twice, so that the request toggles both ways
        foreach (addresses[index]) begin
            repeat (2) answer_case(addresses[index], refusals[index], NO_RESET, 0, 0.0);
            for (int step = 0; step < 14; step++) begin
                repeat (2) answer_case(addresses[index], refusals[index], BEFORE_ACCEPT, 0, 5.0 * step + 0.7);
            end
            foreach (delays[position]) begin
                repeat (2) answer_case(addresses[index], refusals[index], BEFORE_TOGGLE, 0, delays[position]);
            end
            for (int edges = 0; edges < 3; edges++) begin
                foreach (delays[position]) begin
                    repeat (2) answer_case(addresses[index], refusals[index], WHILE_HELD, edges, delays[position]);
                end
            end
        end

        $display("%0d answers taken, %0d stale answers left untaken", answers, stale);
        if (failures == 0) begin
            $display("PASS tb_capture_answer");
        end else begin
            $display("FAIL tb_capture_answer: %0d failed checks", failures);
        end
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_capture_answer: no end");
        $finish;
    end

endmodule
