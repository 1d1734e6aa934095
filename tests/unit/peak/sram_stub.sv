// the peak memories for the proofs, which compare the best path only
module sram_1p_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);

    assign rdata = 64'd0;

endmodule

module sram_1p_512x64_release (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);

    assign rdata = 64'd0;

endmodule
