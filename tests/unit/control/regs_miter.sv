module regs_miter (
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
    input logic        discard,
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

    // in shift every gate opens, and the scan chains, not these paths, carry the data
    logic scan_en;

    assign scan_en = 1'b0;

    config_regs #(
        .LANES (8)
    ) u_head (
        .clk (clk), .block_rst_n (block_rst_n), .srst_n (srst_n), .scan_en (scan_en),
        .stopping (stopping), .core_req (core_req), .core_tag (core_tag), .core_write (core_write),
        .core_address (core_address), .core_wdata (core_wdata), .core_ack (head.core_ack),
        .core_ack_tag (head.core_ack_tag), .core_error (head.core_error), .core_rdata (head.core_rdata),
        .bridge_busy (head.bridge_busy), .enable (head.enable), .filter_shift (head.filter_shift),
        .push_valid (head.push_valid), .push_beam (head.push_beam), .queue_full (queue_full),
        .queue_count (queue_count), .searching (searching), .buffer0_state (buffer0_state),
        .buffer1_state (buffer1_state), .sweeping (sweeping), .tuning (tuning),
        .report_count (report_count), .next_search (next_search), .dropped_count (dropped_count),
        .dropped_last (dropped_last), .reported (reported), .discard (discard),
        .sw_req_search (head.sw_req_search), .sw_req_peak (head.sw_req_peak), .sw_req_hist (head.sw_req_hist),
        .sw_write (head.sw_write), .sw_select (head.sw_select), .sw_index (head.sw_index),
        .sw_wdata (head.sw_wdata),
        .sw_ack_search (sw_ack_search), .sw_refused_search (sw_refused_search), .sw_rdata_search (sw_rdata_search),
        .sw_ack_peak (sw_ack_peak), .sw_refused_peak (sw_refused_peak), .sw_rdata_peak (sw_rdata_peak),
        .sw_ack_hist (sw_ack_hist), .sw_refused_hist (sw_refused_hist), .sw_rdata_hist (sw_rdata_hist)
    );

    config_regs_release #(
        .LANES (8)
    ) u_release (
        .clk (clk), .block_rst_n (block_rst_n), .srst_n (srst_n), .scan_en (scan_en),
        .stopping (stopping), .core_req (core_req), .core_tag (core_tag), .core_write (core_write),
        .core_address (core_address), .core_wdata (core_wdata), .core_ack (release_out.core_ack),
        .core_ack_tag (release_out.core_ack_tag), .core_error (release_out.core_error),
        .core_rdata (release_out.core_rdata), .bridge_busy (release_out.bridge_busy),
        .enable (release_out.enable), .filter_shift (release_out.filter_shift),
        .push_valid (release_out.push_valid), .push_beam (release_out.push_beam), .queue_full (queue_full),
        .queue_count (queue_count), .searching (searching), .buffer0_state (buffer0_state),
        .buffer1_state (buffer1_state), .sweeping (sweeping), .tuning (tuning),
        .report_count (report_count), .next_search (next_search), .dropped_count (dropped_count),
        .dropped_last (dropped_last), .reported (reported), .discard (discard),
        .sw_req_search (release_out.sw_req_search), .sw_req_peak (release_out.sw_req_peak),
        .sw_req_hist (release_out.sw_req_hist), .sw_write (release_out.sw_write),
        .sw_select (release_out.sw_select), .sw_index (release_out.sw_index), .sw_wdata (release_out.sw_wdata),
        .sw_ack_search (sw_ack_search), .sw_refused_search (sw_refused_search), .sw_rdata_search (sw_rdata_search),
        .sw_ack_peak (sw_ack_peak), .sw_refused_peak (sw_refused_peak), .sw_rdata_peak (sw_rdata_peak),
        .sw_ack_hist (sw_ack_hist), .sw_refused_hist (sw_refused_hist), .sw_rdata_hist (sw_rdata_hist)
    );

    // every output at every step, with the units' answers free
    always_comb begin
        assert (head == release_out);
    end

endmodule
