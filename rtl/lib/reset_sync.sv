module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic reset_in_n;
    logic meta;
    logic held_n;

    // shift mode holds every reset inactive
    assign reset_in_n = rst_n | test_mode;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            meta <= 1'b0;
            held_n <= 1'b0;
        end else begin
            meta <= 1'b1;
            held_n <= meta;
        end
    end

    assign rst_n_sync = held_n | test_mode;

endmodule
