module lane (
    input  logic        clk,
    input  logic        arst_n,
    input  logic        scan_en,

    input  logic        load,
    input  logic [31:0] load_inc,
    input  logic [63:0] taps,

    input  logic        smp_valid,
    input  logic        smp_first,
    input  logic        smp_last,
    input  logic [1:0]  smp_pass,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic [9:0]  window_start,

    output logic        result_valid,
    output logic [28:0] result_metric,
    output logic [9:0]  result_timing,
    output logic [31:0] result_inc,
    output logic [1:0]  result_pass
);

    logic               datapath_enable;
    logic               datapath_clk;
    logic               draining;
    logic               start;
    logic               finish;
    logic [5:0]         fill;
    logic               corr_valid;
    logic               corr_first;
    logic [6:0]         tag_valid;
    logic [6:0]         tag_first;
    logic [6:0]         tag_last;
    logic [7:0]         angle;
    logic signed [12:0] rotated_i;
    logic signed [12:0] rotated_q;
    logic signed [17:0] corr_i;
    logic signed [17:0] corr_q;
    logic signed [14:0] scaled_i;
    logic signed [14:0] scaled_q;
    logic signed [6:0]  high_i;
    logic signed [6:0]  high_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;
    logic [12:0]        high_square_i;
    logic [12:0]        high_square_q;
    logic signed [14:0] cross_i;
    logic signed [14:0] cross_q;
    logic [15:0]        low_square_i;
    logic [15:0]        low_square_q;
    logic [13:0]        high_squares;
    logic signed [15:0] cross_products;
    logic [16:0]        low_squares;
    logic [28:0]        metric;
    logic [28:0]        best_metric;
    logic [9:0]         timing;

    assign start = smp_valid && smp_first;
    assign finish = smp_valid && smp_last;

    // samples of the pass so far, held at 32. Sample 31 completes the first correlation.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            fill <= 6'd0;
        end else if (start) begin
            fill <= 6'd1;
        end else if (smp_valid && !fill[5]) begin
            fill <= fill + 6'd1;
        end
    end

    assign corr_valid = smp_valid && !smp_first && (fill[5] || fill == 6'd31);
    assign corr_first = smp_valid && !smp_first && fill == 6'd31;

    // tags beside the datapath: rotator 2, correlator 3, metric 2
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            tag_valid <= 7'd0;
            tag_first <= 7'd0;
            tag_last <= 7'd0;
        end else begin
            tag_valid <= {tag_valid[5:0], corr_valid};
            tag_first <= {tag_first[5:0], corr_first};
            tag_last <= {tag_last[5:0], finish};
        end
    end

    // datapath clock, open for a table load, every sample and the seven cycles after a
    // pass's last sample. The stages hold stale values between passes, which never reach a
    // result because a pass rewrites every stage it reads before its first result.
    // The enable reaches the gate ahead of the lane's clock leaves, so it stays an OR of registers.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            draining <= 1'b0;
        end else begin
            draining <= finish || tag_last[5:0] != 6'd0;
        end
    end

    assign datapath_enable = load || smp_valid || draining;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    nco u_nco (
        .clk      (datapath_clk),
        .load     (load),
        .load_inc (load_inc),
        .start    (start),
        .finish   (finish),
        .angle    (angle),
        .pass_inc (result_inc)
    );

    // the capture stores sign-extended 12-bit samples, so bits 15:12 carry nothing
    rotator u_rotator (
        .clk   (datapath_clk),
        .angle (angle),
        .x_i   (smp_i[11:0]),
        .x_q   (smp_q[11:0]),
        .y_i   (rotated_i),
        .y_q   (rotated_q)
    );

    correlator u_correlator (
        .clk    (datapath_clk),
        .taps   (taps),
        .y_i    (rotated_i),
        .y_q    (rotated_q),
        .corr_i (corr_i),
        .corr_q (corr_q)
    );

    // squares in two stages, from s = 256h + l and s^2 = 65536h^2 + 512hl + l^2
    assign scaled_i = 15'(corr_i >>> 3);
    assign scaled_q = 15'(corr_q >>> 3);
    assign high_i = scaled_i[14:8];
    assign high_q = scaled_q[14:8];
    assign low_i = {1'b0, scaled_i[7:0]};
    assign low_q = {1'b0, scaled_q[7:0]};

    assign high_square_i = high_i * high_i;
    assign high_square_q = high_q * high_q;
    assign cross_i = high_i * low_i;
    assign cross_q = high_q * low_q;
    assign low_square_i = low_i[7:0] * low_i[7:0];
    assign low_square_q = low_q[7:0] * low_q[7:0];

    always_ff @(posedge datapath_clk) begin
        high_squares <= high_square_i + high_square_q;
        cross_products <= cross_i + cross_q;
        low_squares <= low_square_i + low_square_q;
    end

    always_ff @(posedge datapath_clk) begin
        metric <= ({15'd0, high_squares} << 16) + (29'(cross_products) << 9) + 29'(low_squares);
    end

    // peak, where only a greater metric replaces, so the earliest timing wins a tie
    always_ff @(posedge datapath_clk) begin
        if (tag_first[6]) begin
            best_metric <= metric;
            result_timing <= window_start;
            timing <= window_start + 10'd1;
        end else if (tag_valid[6]) begin
            timing <= timing + 10'd1;
            if (metric > best_metric) begin
                best_metric <= metric;
                result_timing <= timing;
            end
        end
    end

    assign result_metric = best_metric;

    always_ff @(posedge datapath_clk) begin
        if (finish) begin
            result_pass <= smp_pass;
        end
    end

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= tag_valid[6] && tag_last[6];
        end
    end

    // the gating relies on the capture reader's passes: each opens with its first sample and
    // runs without a gap to its last
    pass_opens_first: assert property (@(posedge clk) disable iff (!arst_n)
        smp_valid && !smp_first |-> $past(smp_valid && !smp_last));
    pass_contiguous: assert property (@(posedge clk) disable iff (!arst_n)
        $past(smp_valid && !smp_last) |-> smp_valid && !smp_first);

endmodule
