module rotator (
    input  logic               clk,
    input  logic [7:0]         angle,
    input  logic signed [11:0] x_i,
    input  logic signed [11:0] x_q,
    output logic signed [12:0] y_i,
    output logic signed [12:0] y_q
);

    logic [1:0]         quadrant;
    logic [10:0]        table_cosine;
    logic [10:0]        table_sine;
    logic [10:0]        cosine_magnitude;
    logic [10:0]        sine_magnitude;
    logic               cosine_negative;
    logic               sine_negative;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [22:0] i_cosine;
    logic signed [22:0] q_sine;
    logic signed [22:0] q_cosine;
    logic signed [22:0] i_sine;

    sincos_table u_table (
        .index  (angle[5:0]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    // other quadrants from the first
    assign quadrant = angle[7:6];
    assign cosine_magnitude = quadrant[0] ? table_sine : table_cosine;
    assign sine_magnitude = quadrant[0] ? table_cosine : table_sine;
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_negative = quadrant[1];

    always_ff @(posedge clk) begin
        cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
        sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
        sample_i <= x_i;
        sample_q <= x_q;
    end

    // products
    always_ff @(posedge clk) begin
        i_cosine <= sample_i * cosine;
        q_sine <= sample_q * sine;
        q_cosine <= sample_q * cosine;
        i_sine <= sample_i * sine;
    end

    // round to nearest, ties upward
    assign y_i = 13'((24'(i_cosine) + 24'(q_sine) + 24'sd1024) >>> 11);
    assign y_q = 13'((24'(q_cosine) - 24'(i_sine) + 24'sd1024) >>> 11);

endmodule
