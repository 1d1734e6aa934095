module sw_port_arbiter #(
    parameter int READ_LATENCY = 3,
    parameter int KEEP_CYCLES = 6
) (
    input  logic clk,
    input  logic block_rst_n,
    input  logic srst_n,
    input  logic sw_req,
    input  logic sw_write,
    input  logic unit_request,
    output logic grant,
    output logic grant_next,
    output logic sw_ack,
    output logic sw_refused
);

    logic       busy;
    logic       pending;
    logic       refuse;
    logic [2:0] wait_count;

    // a read is answered READ_LATENCY cycles after its grant, at least 3
    logic [READ_LATENCY-2:0] read_flight;

    assign pending = sw_req & !busy;

    // the unit keeps the memory for at most KEEP_CYCLES cycles of a waiting request
    assign grant = pending & srst_n & (!unit_request | (wait_count == 3'(KEEP_CYCLES)));
    assign refuse = pending & !srst_n;

    // the answer is kept in the block-reset group, so that a core reset never
    // turns an executed write into a refusal
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            busy <= 1'b0;
            wait_count <= 3'd0;
            grant_next <= 1'b0;
            read_flight <= '0;
            sw_ack <= 1'b0;
            sw_refused <= 1'b0;
        end else begin
            if (grant | refuse) begin
                busy <= 1'b1;
            end else if (!sw_req) begin
                busy <= 1'b0;
            end

            if (pending & !grant & !refuse) begin
                wait_count <= wait_count + 3'd1;
            end else begin
                wait_count <= 3'd0;
            end

            // the forced grant comes in the next cycle unless the core reset takes it; a register,
            // so that it reaches the unit's own issue logic early in the cycle
            grant_next <= pending & srst_n & unit_request & (wait_count == 3'(KEEP_CYCLES - 2));

            read_flight <= {read_flight[READ_LATENCY-3:0], grant & !sw_write};
            sw_ack <= (grant & sw_write) | read_flight[READ_LATENCY-2] | refuse;
            sw_refused <= refuse;
        end
    end

endmodule
