// the table memories' wrappers as empty boxes: the proofs cut them out and drive their read data
(* blackbox *)
module sram_1p_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] wdata,
    input  logic [31:0] mask,
    output logic [31:0] rdata
);
endmodule

(* blackbox *)
module sram_1p_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);
endmodule
