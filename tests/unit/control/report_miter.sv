module report_miter (
    input logic        clk,
    input logic        block_rst_n,
    input logic        stopping,
    input logic        report_valid,
    input logic [63:0] report_data,
    input logic        rpt_ready
);

    typedef struct packed {
        logic        report_ready;
        logic        rpt_valid;
        logic [63:0] rpt_data;
        logic [2:0]  report_count;
        logic [31:0] reported;
    } outputs_t;

    outputs_t head;
    outputs_t release_out;

    // in shift every gate opens, and the scan chains, not these paths, carry the data
    logic scan_en;

    assign scan_en = 1'b0;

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

    // every output at every step, the gated clocks and the resets running free
    always_comb begin
        assert (head == release_out);
    end

endmodule
