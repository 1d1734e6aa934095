// Every change is taken one edge late, as a synchronizer whose first register resolves late
// does, so each crossing costs its longest time. The bench checks LATE to see this model in use.
module sync_bit #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    localparam bit LATE = 1'b1;

    logic held;
    logic meta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= RESET_VALUE;
            meta <= RESET_VALUE;
            q <= RESET_VALUE;
        end else begin
            held <= d;
            meta <= held;
            q <= meta;
        end
    end

endmodule
