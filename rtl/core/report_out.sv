module report_out #(
    parameter int ZERO_FIRST = 1,
    parameter int ZERO_BITS = 0
) (
    input  logic        clk,
    input  logic        block_rst_n,
    input  logic        scan_en,
    input  logic        stopping,

    input  logic        report_valid,
    input  logic [63:0] report_data,
    output logic        report_ready,

    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    input  logic        rpt_ready,

    output logic [2:0]  report_count,
    output logic [31:0] reported
);

    // Report bits ZERO_FIRST + ZERO_BITS - 1 to ZERO_FIRST, which the source holds at 0, are
    // left out of the queue and put back on the report bus
    localparam int STORED_BITS = 64 - ZERO_BITS;
    localparam int ZERO_END = ZERO_FIRST + ZERO_BITS;

    typedef logic [STORED_BITS-1:0] stored_t;

    function automatic stored_t stored(input logic [63:0] report);
        return {report[63:ZERO_END], report[ZERO_FIRST-1:0]};
    endfunction

    function automatic logic [63:0] expanded(input stored_t entry);
        logic [63:0] report;
        report = '0;
        report[63:ZERO_END] = entry[STORED_BITS-1:ZERO_FIRST];
        report[ZERO_FIRST-1:0] = entry[ZERO_FIRST-1:0];
        return report;
    endfunction

    // three entries wait behind the output register, four reports in all
    stored_t     rpt_stored;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    stored_t     head;
    logic [1:0]  waiting;
    logic        waiting_any;
    logic        push;
    logic        offer;
    logic        unloading;

    assign waiting_any = (waiting != 2'd0);
    assign report_ready = (waiting != 2'd3);
    assign push = report_valid && report_ready;

    // while stopping, no new report is offered and an offered one stays until taken
    assign offer = (waiting_any || push) && !stopping;
    assign unloading = waiting_any && !stopping;

    assign report_count = {1'b0, waiting} + {2'b00, rpt_valid};

    // Banks that load on an enable have their clock gates here rather than from synthesis, whose
    // gates behind the root gate the equivalence check does not prove.

    // every push writes the slot at write_pointer, which is free, to keep rpt_ready off these enables
    logic [2:0] slot_clk;

    // Each slot is a variable of its own, because an array written on three clocks is read as a
    // memory, which the sign-off's mutant prover cannot model.
    for (genvar k = 0; k < 3; k++) begin : g_slot
        stored_t entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == 2'(k))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[k])
        );

        always_ff @(posedge slot_clk[k]) begin
            entry <= stored(report_data);
        end
    end

    always_comb begin
        case (read_pointer)
            2'd0: head = g_slot[0].entry;
            2'd1: head = g_slot[1].entry;
            default: head = g_slot[2].entry;
        endcase
    end

    // rpt_ready arrives late in the cycle. Each next state is formed both for an open output
    // register (rpt_ready high or rpt_valid low) and for a full one, and rpt_ready selects last.
    logic [1:0] read_next;
    logic [1:0] write_next;
    logic [1:0] read_open;
    logic [1:0] write_open;
    logic [1:0] write_full;
    logic [1:0] waiting_open;
    logic [1:0] waiting_full;
    logic [1:0] read_held;
    logic [1:0] write_held;
    logic [1:0] waiting_held;
    logic       valid_held;

    assign read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    assign write_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

    assign read_open = unloading ? read_next : read_pointer;
    assign write_open = (push && (waiting_any || stopping)) ? write_next : write_pointer;
    assign write_full = push ? write_next : write_pointer;
    assign waiting_open = push ? (stopping ? waiting + 2'd1 : waiting) : unloading ? waiting - 2'd1 : waiting;
    assign waiting_full = push ? waiting + 2'd1 : waiting;

    assign read_held = rpt_valid ? read_pointer : read_open;
    assign write_held = rpt_valid ? write_full : write_open;
    assign waiting_held = rpt_valid ? waiting_full : waiting_open;
    assign valid_held = rpt_valid || offer;

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            waiting <= 2'd0;
            rpt_valid <= 1'b0;
        end else begin
            read_pointer <= rpt_ready ? read_open : read_held;
            write_pointer <= rpt_ready ? write_open : write_held;
            waiting <= rpt_ready ? waiting_open : waiting_held;
            rpt_valid <= rpt_ready ? offer : valid_held;
        end
    end

    // report bus
    // A waiting entry always goes out before a pushed one, so the data select needs no rpt_ready
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rpt_ready ? offer : !rpt_valid && offer),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            rpt_stored <= '0;
        end else begin
            rpt_stored <= waiting_any ? head : stored(report_data);
        end
    end

    assign rpt_data = expanded(rpt_stored);

    // reports pushed
    logic count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            reported <= 32'd0;
        end else begin
            reported <= reported + 32'd1;
        end
    end

endmodule
