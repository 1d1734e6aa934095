// both units are read with LANES = 8, which the sby file sets
module peak_miter #(
    parameter int LANES = 8
) (
    input logic                   clk,
    input logic                   srst_n,
    input logic                   block_rst_n,
    input logic [LANES-1:0]       result_valid,
    input logic [LANES-1:0][28:0] result_metric,
    input logic [LANES-1:0][9:0]  result_timing,
    input logic [LANES-1:0][31:0] result_inc,
    input logic [LANES-1:0][1:0]  result_pass,
    input logic [28:0]            search_meta
);

    typedef struct packed {
        logic        merge_taken;
        logic        best_valid;
        logic [5:0]  best_beam;
        logic [15:0] best_search;
        logic [3:0]  best_hyp;
        logic [9:0]  best_timing;
        logic [28:0] best_metric;
        logic [31:0] best_inc;
        logic        sweeping;
        logic [8:0]  sweep_address;
        logic        a_event;
        logic        b_event;
        logic [4:0]  stage_event;
        logic        write_active;
        logic [2:0]  write_pair;
        logic        running_valid;
    } view_t;

    view_t head;
    view_t previous;

    // software stays away, so that both units see the same memory traffic
    peak_merge u_head (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (1'b0),
        .sw_req_peak   (1'b0),
        .sw_write      (1'b0),
        .sw_select     (2'd0),
        .sw_index      (10'd0),
        .sw_wdata      (32'd0),
        .sw_ack        (),
        .sw_refused    (),
        .sw_rdata      (),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (head.merge_taken),
        .best_valid    (head.best_valid),
        .best_beam     (head.best_beam),
        .best_search   (head.best_search),
        .best_hyp      (head.best_hyp),
        .best_timing   (head.best_timing),
        .best_metric   (head.best_metric),
        .best_inc      (head.best_inc),
        .sweeping      (head.sweeping),
        .sweep_address (head.sweep_address),
        .a_event       (head.a_event),
        .b_event       (head.b_event),
        .stage_event   (head.stage_event),
        .write_active  (head.write_active),
        .write_pair    (head.write_pair),
        .running_valid (head.running_valid)
    );

    peak_merge_release u_release (
        .clk           (clk),
        .srst_n        (srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (1'b0),
        .sw_req_peak   (1'b0),
        .sw_write      (1'b0),
        .sw_select     (2'd0),
        .sw_index      (10'd0),
        .sw_wdata      (32'd0),
        .sw_ack        (),
        .sw_refused    (),
        .sw_rdata      (),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (previous.merge_taken),
        .best_valid    (previous.best_valid),
        .best_beam     (previous.best_beam),
        .best_search   (previous.best_search),
        .best_hyp      (previous.best_hyp),
        .best_timing   (previous.best_timing),
        .best_metric   (previous.best_metric),
        .best_inc      (previous.best_inc),
        .sweeping      (previous.sweeping),
        .sweep_address (previous.sweep_address),
        .a_event       (previous.a_event),
        .b_event       (previous.b_event),
        .stage_event   (previous.stage_event),
        .write_active  (previous.write_active),
        .write_pair    (previous.write_pair),
        .running_valid (previous.running_valid)
    );

    // the clock toggles every step, and the inputs, driven by registers on the same clock,
    // change only with its rising edge
    logic first_step = 1'b1;

    always @($global_clock) begin
        first_step <= 1'b0;
        if (!first_step) begin
            assume (clk == !$past(clk));
            if (!(clk && !$past(clk))) begin
                assume ($stable({srst_n, block_rst_n, result_valid, result_metric, result_timing, result_inc, result_pass,
                                 search_meta}));
            end
        end
    end

    // a pass finds the stages and the writes idle, as release 3.0 asserts (pass_spacing)
    always_comb begin
        if (srst_n && (|result_valid)) begin
            assume (!(previous.a_event || previous.b_event || previous.write_active || previous.stage_event != 5'd0));
        end
    end

    // every output, the sweep counter, the event stages, the writes and the running best equal at
    // every step
    always_comb begin
        assert (head == previous);
    end

    // searches of two passes, whose best comes from either pass
    logic [1:0] passes_seen = 2'd0;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            passes_seen <= 2'd0;
        end else if (result_valid[0]) begin
            passes_seen <= (result_pass[0] == 2'd0) ? 2'd1 : (passes_seen == 2'd1) ? 2'd2 : 2'd0;
        end
    end

    always_comb begin
        cover (head.best_valid && passes_seen == 2'd2 && head.best_hyp >= 4'(LANES));
        cover (head.best_valid && passes_seen == 2'd2 && head.best_hyp < 4'(LANES));
    end

endmodule
