module unit_activity #(
    parameter string KIND = "unit",
    parameter string NAME = "",
    parameter string CLOCK = "",
    parameter int    WIDTH = 1
) (
    input logic             clk,
    input logic             window,
    input logic [WIDTH-1:0] state
);

    logic [WIDTH-1:0] last;
    bit     started = 1'b0;
    longint cycles = 0;
    longint changed = 0;
    longint window_cycles = 0;
    longint toggles = 0;
    longint window_toggles = 0;

    // sampled on the clock edge, before the registers take their next state, so each sample is
    // the state of one whole cycle
    always @(posedge clk) begin
        int flipped;
        flipped = $countones(state ^ last);
        if (started) begin
            cycles++;
            if (state !== last)
                changed++;
            toggles += flipped;
            if (window) begin
                window_cycles++;
                window_toggles += flipped;
            end
        end
        started = 1'b1;
        last = state;
    end

    final
        $display("ACTIVITY %s %s %s %0d %0d %0d %0d %0d %0d", KIND, NAME, CLOCK, WIDTH, cycles, changed,
                 window_cycles, toggles, window_toggles);

endmodule
