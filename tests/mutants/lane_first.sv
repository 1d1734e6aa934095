module lane_plain (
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
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass)
    );

endmodule

module lane_masked (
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

    lane u_lane (
        .clk           (clk),
        .arst_n        (arst_n),
        .scan_en       (scan_en),
        .load          (load),
        .load_inc      (load_inc),
        .taps          (taps),
        .smp_valid     (smp_valid),
        .smp_first     (smp_valid && smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .window_start  (window_start),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass)
    );

endmodule
