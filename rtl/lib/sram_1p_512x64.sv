module sram_1p_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);

    logic [63:0] macro_dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    logic read_issued;
    logic read_due;

    // the macro's read data settles after more than one core cycle, so the read register samples on
    // the second edge after the address and the constraints give this path two cycles
    always_ff @(posedge clk) begin
        read_issued <= enable && !write;
        read_due <= read_issued;
    end

    // read register at the macro pins
    always_ff @(posedge clk) begin
        if (read_due) begin
            rdata <= macro_dout;
        end
    end

    // the output must hold until the second edge, so a read leaves the port idle for one cycle
    read_then_idle: assert property (@(posedge clk) enable && !write |=> !enable);

endmodule
