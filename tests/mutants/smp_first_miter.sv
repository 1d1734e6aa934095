// The mutant changes only the reset and the load of smp_first, so the proof keeps one reader
// with both versions of that register, each loaded from its near_first. The reader's other
// outputs are then the same logic in both versions and are not compared.
module smp_first_miter (
    input logic        clk,
    input logic        arst_n,
    input logic        srst_n,

    input logic        read_start,
    input logic        read_buffer,
    input logic [9:0]  read_first,
    input logic [10:0] read_count,
    input logic [1:0]  read_passes,
    input logic [31:0] cap_b_rdata0,
    input logic [31:0] cap_b_rdata1,
    input logic [31:0] cap_b_rdata2,
    input logic [31:0] cap_b_rdata3
);

    logic smp_valid;
    logic gold_first;
    logic mutant_first;

    capture_reader_mutant u_reader (
        .clk              (clk),
        .arst_n           (arst_n),
        .srst_n           (srst_n),
        .read_start       (read_start),
        .read_buffer      (read_buffer),
        .read_first       (read_first),
        .read_count       (read_count),
        .read_passes      (read_passes),
        .read_busy        (),
        .cap_b_enable     (),
        .cap_b_address    (),
        .cap_b_rdata0     (cap_b_rdata0),
        .cap_b_rdata1     (cap_b_rdata1),
        .cap_b_rdata2     (cap_b_rdata2),
        .cap_b_rdata3     (cap_b_rdata3),
        .smp_valid        (smp_valid),
        .smp_first        (gold_first),
        .smp_first_mutant (mutant_first),
        .smp_last         (),
        .smp_pass         (),
        .smp_i            (),
        .smp_q            ()
    );

    // reset asserted at the start
    logic started = 1'b0;

    always @($global_clock) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!arst_n);
        end
    end

    // a rising clock edge since the reset was released
    logic clk_before = 1'b0;
    logic settled_before = 1'b0;
    logic settled;

    assign settled = arst_n && (settled_before || (clk && !clk_before));

    always @($global_clock) begin
        clk_before <= clk;
        settled_before <= settled;
    end

    always_comb begin
        if (smp_valid || settled) begin
            assert (mutant_first == gold_first);
        end
    end

    // the two registers apart, and a pass's first sample
    always_comb begin
        cover (mutant_first != gold_first);
        cover (smp_valid && gold_first);
    end

endmodule
