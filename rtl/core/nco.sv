module nco (
    input  logic        clk,
    input  logic        load,
    input  logic [31:0] load_inc,
    input  logic        start,
    input  logic        finish,
    output logic [7:0]  angle,
    output logic [31:0] pass_inc
);

    logic [31:0] inc_next;
    logic [31:0] inc_cur;
    logic [31:0] phase;

    // the first sample of a pass restarts the phase
    always_ff @(posedge clk) begin
        if (load) begin
            inc_next <= load_inc;
        end
        if (start) begin
            inc_cur <= inc_next;
        end
        if (finish) begin
            pass_inc <= inc_cur;
        end
        phase <= start ? inc_next : phase + inc_cur;
    end

    assign angle = start ? 8'd0 : phase[31:24];

endmodule
