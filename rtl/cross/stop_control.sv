module stop_control #(
    parameter int BUSY_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  block_rst_n,
    input  logic                  stop_req,
    input  logic                  core_req,
    input  logic [1:0]            filled,
    input  logic [BUSY_WIDTH-1:0] core_busy,
    input  logic                  bridge_busy,
    input  logic                  rpt_valid,
    input  logic                  core_in_reset,
    input  logic                  core_reset_waiting,
    output logic                  gate_enable,
    output logic                  stop_ack,
    output logic                  stopping,
    output logic                  resumed
);

    localparam logic [4:0] HOLD_CYCLES = 5'd31;

    logic       stop_sync;
    logic       request_sync;
    logic [1:0] filled_sync;
    logic [1:0] filled_seen;
    logic       wake;
    logic [4:0] hold;
    logic       gated_edge;
    logic [2:0] stop_edges;
    logic       bridge_idle;
    logic       idle;
    logic       stop_ready;

    // wake synchronizers
    sync_bit u_stop_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (stop_req),
        .q     (stop_sync)
    );

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (core_req),
        .q     (request_sync)
    );

    sync_bit u_filled0_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (filled[0]),
        .q     (filled_sync[0])
    );

    sync_bit u_filled1_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (filled[1]),
        .q     (filled_sync[1])
    );

    // wake hold
    // A wake keeps the gate open for 31 cycles after its level is gone, so that the gate stays open
    // between two AHB accesses of a row at every core clock up to 184.3 MHz (reset and clock-stop
    // specification, Wake hold).
    assign wake = request_sync | (filled_sync != filled_seen) | core_in_reset;

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            filled_seen <= 2'b00;
            hold <= HOLD_CYCLES;
        end else begin
            filled_seen <= filled_sync;
            if (wake) begin
                hold <= HOLD_CYCLES;
            end else if (hold != 5'd0) begin
                hold <= hold - 5'd1;
            end
        end
    end

    // close conditions
    assign bridge_idle = ~request_sync & ~bridge_busy;
    assign idle = ~(|core_busy) & bridge_idle & ~rpt_valid & ~wake & (hold == 5'd0);
    assign stop_ready = bridge_idle & ~rpt_valid & ~core_reset_waiting
                        & ((stop_edges >= 3'd2) | ~(|core_busy));

    // the latch in the root gate passes the enable of this cycle to the next edge
    assign gated_edge = gate_enable;

    // stop handshake
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            gate_enable <= 1'b1;
            stop_ack <= 1'b0;
            stopping <= 1'b0;
            stop_edges <= 3'd0;
        end else if (stop_ack) begin
            if (!stop_sync) begin
                gate_enable <= 1'b1;
                stop_ack <= 1'b0;
                stop_edges <= 3'd0;
            end
        end else if (stopping && stop_sync) begin
            gate_enable <= ~stop_ready;
            stop_ack <= stop_ready & ~gate_enable;
            if (gated_edge && stop_edges != 3'd4) begin
                stop_edges <= stop_edges + 3'd1;
            end
        end else if (stopping) begin
            gate_enable <= 1'b1;
            if (stop_edges == 3'd4) begin
                stopping <= 1'b0;
            end else if (gated_edge) begin
                stop_edges <= stop_edges + 3'd1;
            end
        end else if (stop_sync) begin
            stopping <= 1'b1;
            stop_edges <= 3'd0;
        end else begin
            gate_enable <= ~idle;
        end
    end

    // first gated edge after a stop
    // Set while the gate is closed for a stop and cleared one cycle after it opens, so the
    // gated units see it on exactly the first edge that the gate passes.
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            resumed <= 1'b0;
        end else begin
            resumed <= stopping & ~gate_enable;
        end
    end

    // never offer a report behind a closed gate
    always_ff @(posedge clk) begin
        if (block_rst_n) begin
            assert (!(stop_ack && rpt_valid));
        end
    end

endmodule
