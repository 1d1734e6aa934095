// the kit's gate as plain logic for the proofs, which compare the gated clock as a net
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    assign GCLK = CLK & (GATE | SCE);

endmodule
