module peak_select #(
    parameter int COUNT = 4,
    parameter int METRIC_BITS = 29,
    parameter int WIDTH = 46
) (
    input  logic                              clk,
    input  logic                              scan_en,
    input  logic                              decide_enable,
    input  logic                              select_enable,
    input  logic [COUNT-1:0]                  candidate_valid,
    input  logic [COUNT-1:0][METRIC_BITS-1:0] candidate_metric,
    input  logic [COUNT-1:0][WIDTH-1:0]       candidate_data,
    output logic [COUNT-1:0]                  chosen,
    output logic                              best_valid,
    output logic [METRIC_BITS-1:0]            best_metric,
    output logic [WIDTH-1:0]                  best_data
);

    // the candidates hold from the edge before decide_enable until select_enable, and the lower
    // index wins a tie; COUNT is at least 2
    localparam int PAIRS = COUNT * (COUNT - 1) / 2;
    localparam int SEGMENT_BITS = 10;
    localparam int SEGMENTS = (METRIC_BITS + SEGMENT_BITS - 1) / SEGMENT_BITS;

    function automatic int pair_index(input int lower, input int upper);
        int index;
        index = 0;
        for (int row = 0; row < lower; row++) begin
            index = index + COUNT - 1 - row;
        end
        return index + upper - lower - 1;
    endfunction

    function automatic logic [SEGMENT_BITS-1:0] segment(input logic [METRIC_BITS-1:0] metric, input int number);
        logic [SEGMENTS*SEGMENT_BITS-1:0] padded;
        padded = (SEGMENTS * SEGMENT_BITS)'(metric);
        return padded[number * SEGMENT_BITS +: SEGMENT_BITS];
    endfunction

    // A full-width compare ripples through one cell per bit, too long for the core period, so
    // each pair compares in segments of ten bits and the segments combine in the next stage.
    logic [PAIRS-1:0]               low_at_least;
    logic [PAIRS-1:0][SEGMENTS-1:1] segment_greater;
    logic [PAIRS-1:0][SEGMENTS-1:1] segment_equal;
    logic [PAIRS-1:0]               at_least;
    logic [COUNT-1:0]               wins;
    logic [METRIC_BITS-1:0]         chosen_metric;
    logic [WIDTH-1:0]               chosen_data;

    // Segment compares load on every edge, without an enable in front of them, since their
    // candidates hold through the cycle before the decision.
    always_ff @(posedge clk) begin
        for (int lower = 0; lower < COUNT; lower++) begin
            for (int upper = lower + 1; upper < COUNT; upper++) begin
                low_at_least[pair_index(lower, upper)] <=
                    segment(candidate_metric[lower], 0) >= segment(candidate_metric[upper], 0);
                for (int number = 1; number < SEGMENTS; number++) begin
                    segment_greater[pair_index(lower, upper)][number] <=
                        segment(candidate_metric[lower], number) > segment(candidate_metric[upper], number);
                    segment_equal[pair_index(lower, upper)][number] <=
                        segment(candidate_metric[lower], number) == segment(candidate_metric[upper], number);
                end
            end
        end
    end

    // one-hot choice
    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            at_least[pair] = low_at_least[pair];
            for (int number = 1; number < SEGMENTS; number++) begin
                at_least[pair] = segment_greater[pair][number] | (segment_equal[pair][number] & at_least[pair]);
            end
        end

        for (int index = 0; index < COUNT; index++) begin
            wins[index] = candidate_valid[index];
            for (int other = 0; other < COUNT; other++) begin
                if (other < index) begin
                    wins[index] = wins[index] & (!candidate_valid[other] | !at_least[pair_index(other, index)]);
                end else if (other > index) begin
                    wins[index] = wins[index] & (!candidate_valid[other] | at_least[pair_index(index, other)]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide_enable) begin
            chosen <= wins;
        end
    end

    // selection
    always_comb begin
        chosen_metric = '0;
        chosen_data = '0;
        for (int index = 0; index < COUNT; index++) begin
            chosen_metric = chosen_metric | ({METRIC_BITS{chosen[index]}} & candidate_metric[index]);
            chosen_data = chosen_data | ({WIDTH{chosen[index]}} & candidate_data[index]);
        end
    end

    logic select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_enable),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        best_valid <= |chosen;
        best_metric <= chosen_metric;
        best_data <= chosen_data;
    end

endmodule
