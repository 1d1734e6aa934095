module lane_miter (
    input logic        clk,
    input logic        arst_n,
    input logic        scan_en,
    input logic        load,
    input logic [31:0] load_inc,
    input logic [63:0] taps,
    input logic        smp_valid,
    input logic        smp_first,
    input logic        smp_last,
    input logic [1:0]  smp_pass,
    input logic [15:0] smp_i,
    input logic [15:0] smp_q,
    input logic [9:0]  window_start,

    // registers cut out of both copies, driven here under lane_cut's rules
    input logic [22:0]  gated_i_cosine,
    input logic [22:0]  release_i_cosine,
    input logic [22:0]  gated_q_sine,
    input logic [22:0]  release_q_sine,
    input logic [22:0]  gated_q_cosine,
    input logic [22:0]  release_q_cosine,
    input logic [22:0]  gated_i_sine,
    input logic [22:0]  release_i_sine,
    input logic [63:0]  gated_partial_i,
    input logic [63:0]  release_partial_i,
    input logic [63:0]  gated_partial_q,
    input logic [63:0]  release_partial_q,
    input logic [5:0]   gated_correction_i,
    input logic [5:0]   release_correction_i,
    input logic [5:0]   gated_correction_q,
    input logic [5:0]   release_correction_q,
    input logic [17:0]  gated_corr_i,
    input logic [17:0]  release_corr_i,
    input logic [17:0]  gated_corr_q,
    input logic [17:0]  release_corr_q,
    input logic [13:0]  gated_high_squares,
    input logic [13:0]  release_high_squares,
    input logic [15:0]  gated_cross_products,
    input logic [15:0]  release_cross_products,
    input logic [16:0]  gated_low_squares,
    input logic [16:0]  release_low_squares,
    input logic [28:0]  gated_metric,
    input logic [28:0]  release_metric
);

    typedef struct packed {
        logic        valid;
        logic [28:0] metric;
        logic [9:0]  timing;
        logic [31:0] inc;
        logic [1:0]  pass;
    } result_t;

    result_t gated;
    result_t release_result;

    logic [31:0]    gated_inc_next;
    logic [31:0]    gated_inc_cur;
    logic [31:0]    gated_phase;
    logic [11:0]    gated_sample_i;
    logic [11:0]    gated_sample_q;
    logic [11:0]    gated_cosine;
    logic [11:0]    gated_sine;
    logic [415:0]   gated_line_sum;
    logic [383:0]   gated_line_difference;
    logic [31:0]    gated_swap;
    logic [31:0]    gated_negate_i;
    logic [31:0]    gated_negate_q;
    logic [5:0]     gated_fill;
    logic [6:0]     gated_tag_valid;
    logic [6:0]     gated_tag_first;
    logic [6:0]     gated_tag_last;
    logic [9:0]     gated_timing;

    logic [31:0]    release_inc_next;
    logic [31:0]    release_inc_cur;
    logic [31:0]    release_phase;
    logic [11:0]    release_sample_i;
    logic [11:0]    release_sample_q;
    logic [11:0]    release_cosine;
    logic [11:0]    release_sine;
    logic [415:0]   release_line_sum;
    logic [383:0]   release_line_difference;
    logic [31:0]    release_swap;
    logic [31:0]    release_negate_i;
    logic [31:0]    release_negate_q;
    logic [5:0]     release_fill;
    logic [6:0]     release_tag_valid;
    logic [6:0]     release_tag_first;
    logic [6:0]     release_tag_last;
    logic [9:0]     release_timing;

    logic           gated_clk;
    logic           gated_open;
    logic           draining;

    lane u_lane (
        .clk           (clk),
        .arst_n        (arst_n),
        .scan_en       (scan_en),
        .load          (load),
        .load_inc      (load_inc),
        .taps          (taps),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .window_start  (window_start),
        .result_valid  (gated.valid),
        .result_metric (gated.metric),
        .result_timing (gated.timing),
        .result_inc    (gated.inc),
        .result_pass   (gated.pass),
        .\u_nco.inc_next (gated_inc_next),
        .\u_nco.inc_cur (gated_inc_cur),
        .\u_nco.phase (gated_phase),
        .\u_rotator.sample_i (gated_sample_i),
        .\u_rotator.sample_q (gated_sample_q),
        .\u_rotator.cosine (gated_cosine),
        .\u_rotator.sine (gated_sine),
        .\u_correlator.line_sum[0] (gated_line_sum),
        .\u_correlator.line_difference[0] (gated_line_difference),
        .\u_correlator.swap (gated_swap),
        .\u_correlator.negate_i (gated_negate_i),
        .\u_correlator.negate_q (gated_negate_q),
        .fill (gated_fill),
        .tag_valid (gated_tag_valid),
        .tag_first (gated_tag_first),
        .tag_last (gated_tag_last),
        .timing (gated_timing),
        .\u_rotator.i_cosine (gated_i_cosine),
        .\u_rotator.q_sine (gated_q_sine),
        .\u_rotator.q_cosine (gated_q_cosine),
        .\u_rotator.i_sine (gated_i_sine),
        .\u_correlator.partial_i (gated_partial_i),
        .\u_correlator.partial_q (gated_partial_q),
        .\u_correlator.correction_i (gated_correction_i),
        .\u_correlator.correction_q (gated_correction_q),
        .\u_correlator.corr_i (gated_corr_i),
        .\u_correlator.corr_q (gated_corr_q),
        .high_squares (gated_high_squares),
        .cross_products (gated_cross_products),
        .low_squares (gated_low_squares),
        .metric (gated_metric),
        .datapath_clk  (gated_clk),
        .\u_clock_gate.u_gate.enable_latch (gated_open),
        .draining      (draining)
    );

    lane_release u_release (
        .clk           (clk),
        .arst_n        (arst_n),
        .load          (load),
        .load_inc      (load_inc),
        .taps          (taps),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .window_start  (window_start),
        .result_valid  (release_result.valid),
        .result_metric (release_result.metric),
        .result_timing (release_result.timing),
        .result_inc    (release_result.inc),
        .result_pass   (release_result.pass),
        .\u_nco.inc_next (release_inc_next),
        .\u_nco.inc_cur (release_inc_cur),
        .\u_nco.phase (release_phase),
        .\u_rotator.sample_i (release_sample_i),
        .\u_rotator.sample_q (release_sample_q),
        .\u_rotator.cosine (release_cosine),
        .\u_rotator.sine (release_sine),
        .\u_correlator.line_sum[0] (release_line_sum),
        .\u_correlator.line_difference[0] (release_line_difference),
        .\u_correlator.swap (release_swap),
        .\u_correlator.negate_i (release_negate_i),
        .\u_correlator.negate_q (release_negate_q),
        .fill (release_fill),
        .tag_valid (release_tag_valid),
        .tag_first (release_tag_first),
        .tag_last (release_tag_last),
        .timing (release_timing),
        .\u_rotator.i_cosine (release_i_cosine),
        .\u_rotator.q_sine (release_q_sine),
        .\u_rotator.q_cosine (release_q_cosine),
        .\u_rotator.i_sine (release_i_sine),
        .\u_correlator.partial_i (release_partial_i),
        .\u_correlator.partial_q (release_partial_q),
        .\u_correlator.correction_i (release_correction_i),
        .\u_correlator.correction_q (release_correction_q),
        .\u_correlator.corr_i (release_corr_i),
        .\u_correlator.corr_q (release_corr_q),
        .high_squares (release_high_squares),
        .cross_products (release_cross_products),
        .low_squares (release_low_squares),
        .metric (release_metric)
    );

    // arithmetic of both copies, each cut register any function of its support
    lane_cut #(
        .WIDTH   (92),
        .SUPPORT (48)
    ) u_products (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_sample_i, release_sample_q, release_cosine, release_sine}),
        .gated_support   ({gated_sample_i, gated_sample_q, gated_cosine, gated_sine}),
        .release_value   ({release_i_cosine, release_q_sine, release_q_cosine, release_i_sine}),
        .gated_value     ({gated_i_cosine, gated_q_sine, gated_q_cosine, gated_i_sine})
    );

    lane_cut #(
        .WIDTH   (128),
        .SUPPORT (896)
    ) u_partials (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_line_sum, release_line_difference, release_swap, release_negate_i, release_negate_q}),
        .gated_support   ({gated_line_sum, gated_line_difference, gated_swap, gated_negate_i, gated_negate_q}),
        .release_value   ({release_partial_i, release_partial_q}),
        .gated_value     ({gated_partial_i, gated_partial_q})
    );

    lane_cut #(
        .WIDTH   (12),
        .SUPPORT (64)
    ) u_corrections (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_negate_i, release_negate_q}),
        .gated_support   ({gated_negate_i, gated_negate_q}),
        .release_value   ({release_correction_i, release_correction_q}),
        .gated_value     ({gated_correction_i, gated_correction_q})
    );

    lane_cut #(
        .WIDTH   (36),
        .SUPPORT (140)
    ) u_sums (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_partial_i, release_partial_q, release_correction_i, release_correction_q}),
        .gated_support   ({gated_partial_i, gated_partial_q, gated_correction_i, gated_correction_q}),
        .release_value   ({release_corr_i, release_corr_q}),
        .gated_value     ({gated_corr_i, gated_corr_q})
    );

    lane_cut #(
        .WIDTH   (47),
        .SUPPORT (36)
    ) u_squares (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_corr_i, release_corr_q}),
        .gated_support   ({gated_corr_i, gated_corr_q}),
        .release_value   ({release_high_squares, release_cross_products, release_low_squares}),
        .gated_value     ({gated_high_squares, gated_cross_products, gated_low_squares})
    );

    lane_cut #(
        .WIDTH   (29),
        .SUPPORT (47)
    ) u_metric (
        .release_clk     (clk),
        .gated_clk       (gated_clk),
        .release_support ({release_high_squares, release_cross_products, release_low_squares}),
        .gated_support   ({gated_high_squares, gated_cross_products, gated_low_squares}),
        .release_value   (release_metric),
        .gated_value     (gated_metric)
    );

    // the clock toggles every step, and the inputs, driven by registers on the same clock,
    // change only with its rising edge
    logic first_step = 1'b1;

    always @($global_clock) begin
        first_step <= 1'b0;
        if (!first_step) begin
            assume (clk == !$past(clk));
            if (!(clk && !$past(clk))) begin
                assume ($stable({arst_n, scan_en, load, load_inc, taps, smp_valid, smp_first, smp_last,
                                 smp_pass, smp_i, smp_q, window_start}));
            end
        end
    end

    // pass protocol, as the lane asserts it
    logic pass_open;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            pass_open <= 1'b0;
        end else begin
            pass_open <= smp_valid && !smp_last;
        end
    end

`ifndef FREE_PASSES
    always_comb begin
        if (arst_n) begin
            assume ((smp_valid && !smp_first) == pass_open);
        end
    end
`endif

    // edges in a row at which the gated clock ran, and of those the ones since a pass start
    logic [5:0] run = 6'd0;
    logic [5:0] synced = 6'd0;

    always_ff @(posedge clk) begin
        if (!gated_open) begin
            run <= 6'd0;
            synced <= 6'd0;
        end else begin
            run <= (run == 6'd63) ? run : run + 6'd1;
            if (synced != 6'd0 || (smp_valid && smp_first)) begin
                synced <= (synced == 6'd63) ? synced : synced + 6'd1;
            end
        end
    end

    // edges since the last sample; from the eighth on, an idle lane keeps its gate shut
    logic [3:0] since_sample = 4'd15;

    always_ff @(posedge clk) begin
        if (smp_valid) begin
            since_sample <= 4'd1;
        end else if (since_sample != 4'd15) begin
            since_sample <= since_sample + 4'd1;
        end
    end

    always_comb begin
        if (!clk && !load && !smp_valid && !scan_en && since_sample >= 4'd8) begin
            assert (!gated_open);
        end
    end

    // a result is within reach
    always_comb begin
        cover (gated.valid && gated.metric != 29'd0);
    end

    // equal ports
    always_comb begin
        assert (gated == release_result);
    end

`ifndef PORTS_ONLY
    // control on the free clock, alike in both
    always_comb begin
        assert (gated_inc_next == release_inc_next);
        assert (gated_inc_cur == release_inc_cur);
        assert (gated_fill == release_fill);
        assert (gated_tag_valid == release_tag_valid);
        assert (gated_tag_first == release_tag_first);
        assert (gated_tag_last == release_tag_last);
        assert ((gated_tag_first & ~gated_tag_valid) == 7'd0);
        assert (synced <= run);
        for (int stage = 0; stage < 7; stage++) begin
            if (gated_tag_last[stage]) begin
                assert (since_sample <= 4'(stage + 1));
            end
        end
    end

`ifndef ANY_GATE
    // the drain follows the last sample's tag, and a correlation in flight keeps the clock
    // running until its result
    always_comb begin
        assert (draining == (gated_tag_last != 7'd0));
        assert (gated_timing == release_timing);
        if (pass_open) begin
            assert (gated_fill != 6'd0 && synced >= 6'(gated_fill));
        end
        for (int stage = 0; stage < 7; stage++) begin
            if (gated_tag_valid[stage]) begin
                assert (synced >= 6'(32 + stage));
                assert (pass_open || (gated_tag_last & 7'((2 << stage) - 1)) != 7'd0);
            end
        end
    end
`endif

    // datapath stages alike once the clock has run long enough since a pass start
    always_comb begin
        if (run >= 6'd1) begin
            assert (gated_sample_i == release_sample_i);
            assert (gated_sample_q == release_sample_q);
            assert (gated_swap == release_swap);
            assert (gated_negate_i == release_negate_i);
            assert (gated_negate_q == release_negate_q);
        end
        if (run >= 6'd2) begin
            assert (gated_correction_i == release_correction_i);
            assert (gated_correction_q == release_correction_q);
        end
        if (synced >= 6'd1) begin
            assert (gated_phase == release_phase);
            assert (gated_cosine == release_cosine);
            assert (gated_sine == release_sine);
        end
        if (synced >= 6'd2) begin
            assert (gated_i_cosine == release_i_cosine);
            assert (gated_q_sine == release_q_sine);
            assert (gated_q_cosine == release_q_cosine);
            assert (gated_i_sine == release_i_sine);
        end
        for (int position = 0; position < 32; position++) begin
            if (synced >= 6'(3 + position)) begin
                assert (gated_line_sum[13 * position +: 13] == release_line_sum[13 * position +: 13]);
                assert (gated_line_difference[12 * position +: 12] == release_line_difference[12 * position +: 12]);
            end
        end
        if (synced >= 6'd35) begin
            assert (gated_partial_i == release_partial_i);
            assert (gated_partial_q == release_partial_q);
        end
        if (synced >= 6'd36) begin
            assert (gated_corr_i == release_corr_i);
            assert (gated_corr_q == release_corr_q);
        end
        if (synced >= 6'd37) begin
            assert (gated_high_squares == release_high_squares);
            assert (gated_cross_products == release_cross_products);
            assert (gated_low_squares == release_low_squares);
        end
        if (synced >= 6'd38) begin
            assert (gated_metric == release_metric);
        end
    end
`endif

endmodule
