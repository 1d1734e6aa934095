module bridge_fields (
    input logic        clk,
    input logic        block_rst_n,
    input logic        srst_n,
    input logic        stopping,

    input logic        core_req,
    input logic [1:0]  core_tag,
    input logic        core_write,
    input logic [19:0] core_address,
    input logic [31:0] core_wdata,

    input logic        queue_full,
    input logic [3:0]  queue_count,
    input logic        searching,
    input logic [1:0]  buffer0_state,
    input logic [1:0]  buffer1_state,
    input logic        sweeping,
    input logic        tuning,
    input logic [2:0]  report_count,
    input logic [15:0] next_search,
    input logic [15:0] dropped_count,
    input logic [15:0] dropped_last,
    input logic [31:0] reported,

    input logic        sw_ack_search,
    input logic        sw_refused_search,
    input logic [31:0] sw_rdata_search,
    input logic        sw_ack_peak,
    input logic        sw_refused_peak,
    input logic [31:0] sw_rdata_peak,
    input logic        sw_ack_hist,
    input logic        sw_refused_hist,
    input logic [31:0] sw_rdata_hist
);

    logic        sw_req_search;
    logic [31:0] sw_wdata;

    config_regs u_config_regs (
        .clk               (clk),
        .block_rst_n       (block_rst_n),
        .srst_n            (srst_n),
        .stopping          (stopping),
        .core_req          (core_req),
        .core_tag          (core_tag),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_wdata        (core_wdata),
        .core_ack          (),
        .core_ack_tag      (),
        .core_error        (),
        .core_rdata        (),
        .bridge_busy       (),
        .enable            (),
        .filter_shift      (),
        .push_valid        (),
        .push_beam         (),
        .queue_full        (queue_full),
        .queue_count       (queue_count),
        .searching         (searching),
        .buffer0_state     (buffer0_state),
        .buffer1_state     (buffer1_state),
        .sweeping          (sweeping),
        .tuning            (tuning),
        .report_count      (report_count),
        .next_search       (next_search),
        .dropped_count     (dropped_count),
        .dropped_last      (dropped_last),
        .reported          (reported),
        .sw_req_search     (sw_req_search),
        .sw_req_peak       (),
        .sw_req_hist       (),
        .sw_write          (),
        .sw_select         (),
        .sw_index          (),
        .sw_wdata          (sw_wdata),
        .sw_ack_search     (sw_ack_search),
        .sw_refused_search (sw_refused_search),
        .sw_rdata_search   (sw_rdata_search),
        .sw_ack_peak       (sw_ack_peak),
        .sw_refused_peak   (sw_refused_peak),
        .sw_rdata_peak     (sw_rdata_peak),
        .sw_ack_hist       (sw_ack_hist),
        .sw_refused_hist   (sw_refused_hist),
        .sw_rdata_hist     (sw_rdata_hist)
    );

    logic        request_before = 1'b0;
    logic [31:0] wdata_before = 32'd0;

    always_ff @(posedge clk) begin
        request_before <= sw_req_search;
        wdata_before <= sw_wdata;
    end

    always_comb begin
        if (request_before) begin
            assert (sw_wdata == wdata_before);
        end
    end

endmodule
