module sram_2p_512x32 (
    input  logic        a_clk,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_clk,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read registers at the macro pins
    always_ff @(posedge a_clk) begin
        a_rdata <= a_dout;
    end

    logic b_read_issued;
    logic b_read_due;

    // port B reads on the core clock, where the macro's read data settles after more than one
    // cycle, so its read register samples on the second edge after the address and the
    // constraints give this path two cycles
    always_ff @(posedge b_clk) begin
        b_read_issued <= b_enable && !b_write;
        b_read_due <= b_read_issued;
    end

    always_ff @(posedge b_clk) begin
        if (b_read_due) begin
            b_rdata <= b_dout;
        end
    end

    // the output must hold until the second edge, so a read leaves port B idle for one cycle
    b_read_then_idle: assert property (@(posedge b_clk) b_enable && !b_write |=> !b_enable);

endmodule
