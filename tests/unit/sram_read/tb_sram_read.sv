module tb_sram_read;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 6.25;
    localparam real SAMPLE_PERIOD = 32.552;
    localparam int  READS = 400;

    logic clk = 1'b0;
    logic smp_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = !clk;
    always #(SAMPLE_PERIOD / 2.0) smp_clk = !smp_clk;

    // two-port wrapper, written on port A, read on port B
    logic        a_enable = 1'b0;
    logic        a_write = 1'b0;
    logic [8:0]  a_address = '0;
    logic [31:0] a_wdata = '0;
    logic        b_enable = 1'b0;
    logic [8:0]  b_address = '0;
    logic [31:0] b_rdata;

    sram_2p_512x32 u_two_port (
        .a_clk     (smp_clk),
        .a_enable  (a_enable),
        .a_write   (a_write),
        .a_address (a_address),
        .a_wdata   (a_wdata),
        .a_rdata   (),
        .b_clk     (clk),
        .b_enable  (b_enable),
        .b_write   (1'b0),
        .b_address (b_address),
        .b_wdata   (32'd0),
        .b_rdata   (b_rdata)
    );

    // single-port wrapper
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [8:0]  address = '0;
    logic [63:0] wdata = '0;
    logic [63:0] mask = '0;
    logic [63:0] rdata;

    sram_1p_512x64 u_one_port (
        .clk     (clk),
        .enable  (enable),
        .write   (write),
        .address (address),
        .wdata   (wdata),
        .mask    (mask),
        .rdata   (rdata)
    );

    logic [31:0] two_port_image [512];
    logic [63:0] one_port_image [512];

    int    failures = 0;
    int    checked = 0;
    string back_to_back = "";

    task automatic fail(string message);
        $display("FAIL %s", message);
        failures++;
    endtask

    // read data checks
    // After every edge the read register holds the word of the read whose enable was sampled two
    // edges before, or else the value it had after the previous edge. A back-to-back pair is
    // left unchecked, so that only the wrapper's assertion reports it.
    typedef struct {
        bit          valid;
        bit          checked;
        logic [63:0] data;
    } read_t;

    read_t       two_port_reads [2];
    read_t       one_port_reads [2];
    logic [31:0] b_rdata_held;
    logic [63:0] rdata_held;
    bit          unchecked_b = 1'b0;
    bit          unchecked = 1'b0;

    always @(posedge clk) begin
        read_t two_port_now;
        read_t one_port_now;

        two_port_now.valid = (b_enable === 1'b1);
        two_port_now.checked = !unchecked_b;
        two_port_now.data = {32'd0, two_port_image[b_address]};
        one_port_now.valid = (enable === 1'b1) && (write === 1'b0);
        one_port_now.checked = !unchecked;
        one_port_now.data = one_port_image[address];
        b_rdata_held = b_rdata;
        rdata_held = rdata;

        #1;
        if (two_port_reads[1].valid) begin
            if (two_port_reads[1].checked) begin
                checked++;
                if (b_rdata !== two_port_reads[1].data[31:0]) begin
                    fail($sformatf("two-port read gives %h on the second edge, expected %h", b_rdata,
                                   two_port_reads[1].data[31:0]));
                end
            end
        end else if (b_rdata !== b_rdata_held && !$isunknown(b_rdata_held)) begin
            fail($sformatf("two-port read register changes from %h to %h without a read due", b_rdata_held, b_rdata));
        end

        if (one_port_reads[1].valid) begin
            if (one_port_reads[1].checked) begin
                checked++;
                if (rdata !== one_port_reads[1].data) begin
                    fail($sformatf("single-port read gives %h on the second edge, expected %h", rdata,
                                   one_port_reads[1].data));
                end
            end
        end else if (rdata !== rdata_held && !$isunknown(rdata_held)) begin
            fail($sformatf("single-port read register changes from %h to %h without a read due", rdata_held, rdata));
        end

        two_port_reads[1] = two_port_reads[0];
        two_port_reads[0] = two_port_now;
        one_port_reads[1] = one_port_reads[0];
        one_port_reads[0] = one_port_now;
    end

    // stimulus, changed one time unit after an edge
    task automatic fill_two_port();
        for (int word = 0; word < 512; word++) begin
            @(posedge smp_clk);
            #1;
            two_port_image[word] = $urandom();
            a_enable = 1'b1;
            a_write = 1'b1;
            a_address = 9'(word);
            a_wdata = two_port_image[word];
        end
        @(posedge smp_clk);
        #1;
        a_enable = 1'b0;
        a_write = 1'b0;
        @(posedge smp_clk);
    endtask

    task automatic one_port_write(int word, logic [63:0] data, logic [63:0] bits);
        @(posedge clk);
        #1;
        enable = 1'b1;
        write = 1'b1;
        address = 9'(word);
        wdata = data;
        mask = bits;
        @(posedge clk);
        #1;
        enable = 1'b0;
        write = 1'b0;
        one_port_image[word] = (one_port_image[word] & ~bits) | (data & bits);
    endtask

    task automatic two_port_read(int word);
        @(posedge clk);
        #1;
        b_enable = 1'b1;
        b_address = 9'(word);
        @(posedge clk);
        #1;
        b_enable = 1'b0;
    endtask

    task automatic one_port_read(int word);
        @(posedge clk);
        #1;
        enable = 1'b1;
        write = 1'b0;
        address = 9'(word);
        @(posedge clk);
        #1;
        enable = 1'b0;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge clk);
        end
    endtask

    initial begin
        void'($value$plusargs("back_to_back=%s", back_to_back));

        fill_two_port();
        for (int word = 0; word < 512; word++) begin
            one_port_image[word] = 'x;
            one_port_write(word, {$urandom(), $urandom()}, '1);
        end

        // legal reads: one idle cycle after each read at the least, single-port writes between
        for (int read = 0; read < READS; read++) begin
            fork
                begin
                    two_port_read($urandom_range(511));
                end
                begin
                    if ($urandom_range(3) == 0) begin
                        one_port_write($urandom_range(511), {$urandom(), $urandom()}, {$urandom(), $urandom()});
                    end else begin
                        one_port_read($urandom_range(511));
                    end
                end
            join
            idle($urandom_range(3) == 0 ? $urandom_range(1, 3) : 0);
        end
        idle(4);

        // reads on two edges in a row, which the wrapper's assertion must refuse
        if (back_to_back == "two_port") begin
            @(posedge clk);
            #1;
            unchecked_b = 1'b1;
            b_enable = 1'b1;
            b_address = 9'd5;
            @(posedge clk);
            #1;
            b_address = 9'd6;
            @(posedge clk);
            #1;
            b_enable = 1'b0;
            idle(4);
        end else if (back_to_back == "one_port") begin
            @(posedge clk);
            #1;
            unchecked = 1'b1;
            enable = 1'b1;
            address = 9'd5;
            @(posedge clk);
            #1;
            address = 9'd6;
            @(posedge clk);
            #1;
            enable = 1'b0;
            idle(4);
        end else if (back_to_back != "") begin
            fail($sformatf("+back_to_back=%s names no wrapper (two_port, one_port)", back_to_back));
        end

        if (checked < READS) begin
            fail($sformatf("%0d reads checked, expected at least %0d", checked, READS));
        end
        if (failures == 0) begin
            $display("PASS tb_sram_read: %0d reads checked", checked);
        end else begin
            $error("FAIL tb_sram_read: %0d failures", failures);
        end
        $finish;
    end

endmodule
