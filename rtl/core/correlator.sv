module correlator (
    input  logic               clk,
    input  logic [63:0]        taps,
    input  logic signed [12:0] y_i,
    input  logic signed [12:0] y_q,
    output logic signed [17:0] corr_i,
    output logic signed [17:0] corr_q
);

    localparam int GROUPS = 4;
    localparam int GROUP_TAPS = 32 / GROUPS;

    logic signed [12:0] difference_in;
    logic signed [12:0] line_sum [32];
    logic [11:0]        line_difference [32];
    logic signed [12:0] difference [32];
    logic [31:0]        swap;
    logic [31:0]        negate_i;
    logic [31:0]        negate_q;
    logic signed [12:0] term_i [32];
    logic signed [12:0] term_q [32];
    logic [5:0]         count_i;
    logic [5:0]         count_q;
    logic [5:0]         correction_i;
    logic [5:0]         correction_q;
    logic signed [15:0] group_i [GROUPS];
    logic signed [15:0] group_q [GROUPS];
    logic signed [15:0] partial_i [GROUPS];
    logic signed [15:0] partial_q [GROUPS];
    logic signed [17:0] total_i;
    logic signed [17:0] total_q;

    // every tap adds +-(yI + yQ) to one output and +-(yI - yQ) to the other, so
    // the line holds the sum and the difference. Both fit 13 bits for 12-bit samples.
    // They have the same low bit, so the difference line keeps bits 12:1 (as 11:0)
    // and takes bit 0 from the sum line.
    assign difference_in = 13'(y_i - y_q);

    always_ff @(posedge clk) begin
        line_sum[0] <= 13'(y_i + y_q);
        line_difference[0] <= difference_in[12:1];
        for (int position = 1; position < 32; position++) begin
            line_sum[position] <= line_sum[position - 1];
            line_difference[position] <= line_difference[position - 1];
        end
    end

    always_comb begin
        for (int position = 0; position < 32; position++) begin
            difference[position] = {line_difference[position], line_sum[position][0]};
        end
    end

    // the taps come across the die from the search control, so each lane takes
    // its own registered copy of the tap controls
    always_ff @(posedge clk) begin
        for (int tap = 0; tap < 32; tap++) begin
            swap[tap] <= taps[2 * tap] ^ taps[2 * tap + 1];
            negate_i[tap] <= taps[2 * tap];
            negate_q[tap] <= !taps[2 * tap + 1];
        end
    end

    // tap k meets line position 31 - k. With ak = bk, CI takes the sum and CQ the
    // difference, else the other way round. A negated term enters as its complement.
    always_comb begin
        for (int tap = 0; tap < 32; tap++) begin
            term_i[tap] = (swap[tap] ? difference[31 - tap] : line_sum[31 - tap]) ^ {13{negate_i[tap]}};
            term_q[tap] = (swap[tap] ? line_sum[31 - tap] : difference[31 - tap]) ^ {13{negate_q[tap]}};
        end
    end

    // ones missing from the complemented terms. The taps hold for a whole search,
    // so the count may lag them by two cycles.
    always_comb begin
        count_i = 6'd0;
        count_q = 6'd0;
        for (int tap = 0; tap < 32; tap++) begin
            count_i = count_i + 6'(negate_i[tap]);
            count_q = count_q + 6'(negate_q[tap]);
        end
    end

    always_ff @(posedge clk) begin
        correction_i <= count_i;
        correction_q <= count_q;
    end

    // adder tree in two stages
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_i[group] = 16'sd0;
            group_q[group] = 16'sd0;
            for (int member = 0; member < GROUP_TAPS; member++) begin
                group_i[group] = group_i[group] + 16'(term_i[group * GROUP_TAPS + member]);
                group_q[group] = group_q[group] + 16'(term_q[group * GROUP_TAPS + member]);
            end
        end
    end

    always_ff @(posedge clk) begin
        partial_i <= group_i;
        partial_q <= group_q;
    end

    always_comb begin
        total_i = 18'(correction_i);
        total_q = 18'(correction_q);
        for (int group = 0; group < GROUPS; group++) begin
            total_i = total_i + 18'(partial_i[group]);
            total_q = total_q + 18'(partial_q[group]);
        end
    end

    always_ff @(posedge clk) begin
        corr_i <= total_i;
        corr_q <= total_q;
    end

endmodule
