module lane_cut #(
    parameter int WIDTH = 1,
    parameter int SUPPORT = 1
) (
    input logic               release_clk,
    input logic               gated_clk,
    input logic [SUPPORT-1:0] release_support,
    input logic [SUPPORT-1:0] gated_support,
    input logic [WIDTH-1:0]   release_value,
    input logic [WIDTH-1:0]   gated_value
);

    // a register whose next value is any function of its support: each copy holds it between
    // its own clock edges, and where both copies clock with equal support they take the same value
    logic first = 1'b1;

    always @($global_clock) begin
        first <= 1'b0;
        if (first) begin
            assume (gated_value == release_value);
        end else begin
            if (!(release_clk && !$past(release_clk))) begin
                assume (release_value == $past(release_value));
            end
            if (!(gated_clk && !$past(gated_clk))) begin
                assume (gated_value == $past(gated_value));
            end
            if (release_clk && !$past(release_clk) && gated_clk && !$past(gated_clk)
                && $past(release_support) == $past(gated_support)) begin
                assume (gated_value == release_value);
            end
        end
    end

endmodule
