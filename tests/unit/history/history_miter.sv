module history_miter (
    input logic        clk,
    input logic        srst_n,
    input logic        block_rst_n,
    input logic        sw_req_hist,
    input logic        sw_write,
    input logic [1:0]  sw_select,
    input logic [9:0]  sw_index,
    input logic [31:0] sw_wdata,
    input logic [2:0]  filter_shift,
    input logic        best_valid,
    input logic [5:0]  best_beam,
    input logic [15:0] best_search,
    input logic [3:0]  best_hyp,
    input logic [9:0]  best_timing,
    input logic [28:0] best_metric,
    input logic [31:0] best_inc,
    input logic        report_ready,

    // what the three macros give, the same to both copies, since their inputs are equal
    input logic [63:0] dout0,
    input logic [63:0] dout1,
    input logic [63:0] dout2
);

    // registers that both copies have, under the same names, in the order of the list below
    typedef struct packed {
        logic          sw_ack;
        logic          sw_refused;
        logic [31:0]   sw_rdata;
        logic          report_valid;
        logic [63:0]   report_data;
        logic          report_push;
        logic          sweeping;
        logic [1:0]    sw_read_memory;
        logic          sw_read_high;
        logic          sweep_active;
        logic [7:0]    sweep_address;
        logic          port_busy;
        logic [2:0]    port_wait_count;
        logic [1:0]    port_read_flight;
        logic [1:0]    state;
        logic [1:0]    read_phase;
        logic [1:0]    write_phase;
        logic          scan_issued;
        logic          filter_ready;
        logic [5:0]    beam;
        logic [15:0]   search;
        logic [3:0]    hyp;
        logic [9:0]    timing;
        logic [28:0]   metric;
        logic [31:0]   inc;
        logic [2:0]    shift;
        logic [5:0]    scan_beam;
        logic [5:0]    rank;
        logic [2:0]    return_valid;
        logic [5:0]    return_kind;
        logic [2:0]    return_below;
        logic [2:0]    return_last;
        logic          filter_busy;
        logic [1:0]    filter_chunk;
        logic [2:0]    first_update;
        logic [47:0]   new_count;
        logic [191:0]  partial;
        logic [2:0]    carry;
        logic          rank_valid;
        logic          rank_below;
        logic          rank_last;
        logic [2:0]    mem_enable;
        logic          mem_write;
        logic [7:0]    mem_address;
        logic          mask_high;
        logic          mask_low;
        logic [191:0]  mem_wdata;
        logic [191:0]  rdata;
    } common_t;

    common_t unit;
    common_t release_unit;

    logic [255:0] unit_partial;
    logic [255:0] release_partial;
    logic [255:0] unit_carries;
    logic [255:0] release_carries;
    logic [255:0] unit_mem_wdata;
    logic [255:0] release_mem_wdata;
    logic [63:0]  unit_new_count;
    logic [63:0]  release_new_count;
    logic [7:0]   unit_return_kind;
    logic [7:0]   release_return_kind;
    logic [2:0][63:0] unit_rdata;
    logic [2:0][63:0] release_rdata;

    logic [15:0]  filter_select;
    logic [2:0]   filter_high;
    logic [7:0]   byte_greater;
    logic [7:0]   byte_equal;
    logic [2:0]   update_operation;
    logic         high_greater;
    logic         high_equal;
    logic         low_greater;
    logic         low_equal;
    logic [2:0]   operation;

    history u_history (
        .clk                         (clk),
        .srst_n                      (srst_n),
        .block_rst_n                 (block_rst_n),
        .sw_req_hist                 (sw_req_hist),
        .sw_write                    (sw_write),
        .sw_select                   (sw_select),
        .sw_index                    (sw_index),
        .sw_wdata                    (sw_wdata),
        .sw_ack                      (unit.sw_ack),
        .sw_refused                  (unit.sw_refused),
        .sw_rdata                    (unit.sw_rdata),
        .filter_shift                (filter_shift),
        .best_valid                  (best_valid),
        .best_beam                   (best_beam),
        .best_search                 (best_search),
        .best_hyp                    (best_hyp),
        .best_timing                 (best_timing),
        .best_metric                 (best_metric),
        .best_inc                    (best_inc),
        .report_valid                (unit.report_valid),
        .report_data                 (unit.report_data),
        .report_ready                (report_ready),
        .report_push                 (unit.report_push),
        .sweeping                    (unit.sweeping),
        .\u_hist_mem0.macro_dout     (dout0),
        .\u_hist_mem1.macro_dout     (dout1),
        .\u_hist_mem2.macro_dout     (dout2),
        .sw_read_memory              (unit.sw_read_memory),
        .sw_read_high                (unit.sw_read_high),
        .sweep_active                (unit.sweep_active),
        .sweep_address               (unit.sweep_address),
        .\u_sw_port.busy             (unit.port_busy),
        .\u_sw_port.wait_count       (unit.port_wait_count),
        .\u_sw_port.read_flight      (unit.port_read_flight),
        .\u_sw_port.sw_ack           (),
        .\u_sw_port.sw_refused       (),
        .state                       (unit.state),
        .read_phase                  (unit.read_phase),
        .write_phase                 (unit.write_phase),
        .scan_issued                 (unit.scan_issued),
        .filter_ready                (unit.filter_ready),
        .beam                        (unit.beam),
        .search                      (unit.search),
        .hyp                         (unit.hyp),
        .timing                      (unit.timing),
        .metric                      (unit.metric),
        .inc                         (unit.inc),
        .shift                       (unit.shift),
        .scan_beam                   (unit.scan_beam),
        .rank                        (unit.rank),
        .return_valid                (unit.return_valid),
        .\return_kind[0]             (unit_return_kind),
        .return_below                (unit.return_below),
        .return_last                 (unit.return_last),
        .filter_busy                 (unit.filter_busy),
        .filter_chunk                (unit.filter_chunk),
        .first_update                (unit.first_update),
        .\new_count[0]               (unit_new_count),
        .\partial[0]                 (unit_partial),
        .\carries[0]                 (unit_carries),
        .carry                       (unit.carry),
        .rank_valid                  (unit.rank_valid),
        .rank_below                  (unit.rank_below),
        .rank_last                   (unit.rank_last),
        .mem_enable                  (unit.mem_enable),
        .mem_write                   (unit.mem_write),
        .mem_address                 (unit.mem_address),
        .mask_high                   (unit.mask_high),
        .mask_low                    (unit.mask_low),
        .\mem_wdata[0]               (unit_mem_wdata),
        .\u_hist_mem0.rdata          (unit_rdata[0]),
        .\u_hist_mem1.rdata          (unit_rdata[1]),
        .\u_hist_mem2.rdata          (unit_rdata[2]),
        .\filter_select[0]           (filter_select),
        .filter_high                 (filter_high),
        .byte_greater                (byte_greater),
        .byte_equal                  (byte_equal),
        .update_operation            (update_operation)
    );

    history_release u_release (
        .clk                         (clk),
        .srst_n                      (srst_n),
        .block_rst_n                 (block_rst_n),
        .sw_req_hist                 (sw_req_hist),
        .sw_write                    (sw_write),
        .sw_select                   (sw_select),
        .sw_index                    (sw_index),
        .sw_wdata                    (sw_wdata),
        .sw_ack                      (release_unit.sw_ack),
        .sw_refused                  (release_unit.sw_refused),
        .sw_rdata                    (release_unit.sw_rdata),
        .filter_shift                (filter_shift),
        .best_valid                  (best_valid),
        .best_beam                   (best_beam),
        .best_search                 (best_search),
        .best_hyp                    (best_hyp),
        .best_timing                 (best_timing),
        .best_metric                 (best_metric),
        .best_inc                    (best_inc),
        .report_valid                (release_unit.report_valid),
        .report_data                 (release_unit.report_data),
        .report_ready                (report_ready),
        .report_push                 (release_unit.report_push),
        .sweeping                    (release_unit.sweeping),
        .\u_hist_mem0.macro_dout     (dout0),
        .\u_hist_mem1.macro_dout     (dout1),
        .\u_hist_mem2.macro_dout     (dout2),
        .sw_read_memory              (release_unit.sw_read_memory),
        .sw_read_high                (release_unit.sw_read_high),
        .sweep_active                (release_unit.sweep_active),
        .sweep_address               (release_unit.sweep_address),
        .\u_sw_port.busy             (release_unit.port_busy),
        .\u_sw_port.wait_count       (release_unit.port_wait_count),
        .\u_sw_port.read_flight      (release_unit.port_read_flight),
        .\u_sw_port.sw_ack           (),
        .\u_sw_port.sw_refused       (),
        .state                       (release_unit.state),
        .read_phase                  (release_unit.read_phase),
        .write_phase                 (release_unit.write_phase),
        .scan_issued                 (release_unit.scan_issued),
        .filter_ready                (release_unit.filter_ready),
        .beam                        (release_unit.beam),
        .search                      (release_unit.search),
        .hyp                         (release_unit.hyp),
        .timing                      (release_unit.timing),
        .metric                      (release_unit.metric),
        .inc                         (release_unit.inc),
        .shift                       (release_unit.shift),
        .scan_beam                   (release_unit.scan_beam),
        .rank                        (release_unit.rank),
        .return_valid                (release_unit.return_valid),
        .\return_kind[0]             (release_return_kind),
        .return_below                (release_unit.return_below),
        .return_last                 (release_unit.return_last),
        .filter_busy                 (release_unit.filter_busy),
        .filter_chunk                (release_unit.filter_chunk),
        .first_update                (release_unit.first_update),
        .\new_count[0]               (release_new_count),
        .\partial[0]                 (release_partial),
        .\carries[0]                 (release_carries),
        .carry                       (release_unit.carry),
        .rank_valid                  (release_unit.rank_valid),
        .rank_below                  (release_unit.rank_below),
        .rank_last                   (release_unit.rank_last),
        .mem_enable                  (release_unit.mem_enable),
        .mem_write                   (release_unit.mem_write),
        .mem_address                 (release_unit.mem_address),
        .mask_high                   (release_unit.mask_high),
        .mask_low                    (release_unit.mask_low),
        .\mem_wdata[0]               (release_mem_wdata),
        .\u_hist_mem0.rdata          (release_rdata[0]),
        .\u_hist_mem1.rdata          (release_rdata[1]),
        .\u_hist_mem2.rdata          (release_rdata[2]),
        .high_greater                (high_greater),
        .high_equal                  (high_equal),
        .low_greater                 (low_greater),
        .low_equal                   (low_equal),
        .operation                   (operation)
    );

    // the arrays come out as memories of four words, of which the first three are used
    assign unit.return_kind = unit_return_kind[5:0];
    assign release_unit.return_kind = release_return_kind[5:0];
    assign unit.new_count = unit_new_count[47:0];
    assign release_unit.new_count = release_new_count[47:0];
    assign unit.partial = unit_partial[191:0];
    assign release_unit.partial = release_partial[191:0];
    assign unit.mem_wdata = unit_mem_wdata[191:0];
    assign release_unit.mem_wdata = release_mem_wdata[191:0];
    assign unit.rdata = unit_rdata;
    assign release_unit.rdata = release_rdata;

    // where the release's update stands
    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] UPDATE = 2'd1;
    localparam logic [1:0] RETURN_STATE = 2'd0;
    localparam logic [1:0] RETURN_COUNT = 2'd1;
    localparam logic [1:0] RETURN_SCAN = 2'd2;

    logic count_in_flight;
    logic count_back;
    logic state_pending;

    always_comb begin
        count_in_flight = 1'b0;
        for (int stage = 0; stage < 3; stage++) begin
            count_in_flight |= release_unit.return_valid[stage] & (release_unit.return_kind[2 * stage +: 2] == RETURN_COUNT);
        end
    end

    assign count_back = (release_unit.state == UPDATE) & (release_unit.read_phase != 2'd0) & !count_in_flight;
    assign state_pending = count_back & !release_unit.filter_busy & !release_unit.filter_ready;

    // what the unit must hold once the count is back: m * 256 >> n in carries until the state
    // returns, and each filter's shift
    logic [2:0][63:0] scaled;
    logic [2:0][63:0] scaled_term;

    assign scaled[0] = {46'd0, release_unit.timing, 8'd0};
    assign scaled[1] = {{24{release_unit.inc[31]}}, release_unit.inc, 8'd0};
    assign scaled[2] = {27'd0, release_unit.metric, 8'd0};

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            if (release_unit.first_update[m]) begin
                scaled_term[m] = scaled[m];
            end else begin
                scaled_term[m] = $signed(scaled[m]) >>> release_unit.shift;
            end
        end
    end

    // the release's rank flags from the unit's byte flags
    function automatic logic [1:0] combine(input logic [3:0] greater, input logic [3:0] equal);
        logic above;
        above = 1'b0;
        for (int index = 0; index < 4; index++) begin
            above = greater[index] | (equal[index] & above);
        end
        combine = {above, &equal};
    endfunction

    // The release's reads return in the order they went out, count, state, then scans, and
    // only during an update, whose phases follow one another. The windows above rest on this,
    // so it is proved here as well.
    logic returns_ordered;
    logic phases_ordered;
    logic state_in_flight;

    always_comb begin
        state_in_flight = 1'b0;
        for (int stage = 0; stage < 3; stage++) begin
            state_in_flight |= release_unit.return_valid[stage] & (release_unit.return_kind[2 * stage +: 2] == RETURN_STATE);
        end
    end

    always_comb begin
        phases_ordered = 1'b1;
        if (release_unit.state != UPDATE && (release_unit.return_valid != 3'd0 || release_unit.filter_busy)) begin
            phases_ordered = 1'b0;
        end
        if (release_unit.state != UPDATE && release_unit.rank_valid) begin
            phases_ordered = 1'b0;
        end
        if (release_unit.rank_valid && release_unit.rank_last && release_unit.return_valid != 3'd0) begin
            phases_ordered = 1'b0;
        end
        if (release_unit.state == UPDATE) begin
            if (release_unit.read_phase != 2'd2
                && (release_unit.write_phase != 2'd0 || release_unit.scan_issued || release_unit.filter_busy || release_unit.filter_ready)) begin
                phases_ordered = 1'b0;
            end
            if (release_unit.read_phase == 2'd0 && release_unit.return_valid != 3'd0) begin
                phases_ordered = 1'b0;
            end
            if (release_unit.read_phase == 2'd3) begin
                phases_ordered = 1'b0;
            end
            if (release_unit.filter_busy && (release_unit.write_phase != 2'd0 || release_unit.filter_ready)) begin
                phases_ordered = 1'b0;
            end
            if (release_unit.filter_ready != (release_unit.write_phase != 2'd0)) begin
                phases_ordered = 1'b0;
            end
            if (release_unit.read_phase == 2'd2 && !release_unit.filter_busy && !release_unit.filter_ready && !state_in_flight) begin
                phases_ordered = 1'b0;
            end
        end
    end

    function automatic logic [1:0] return_rank(input logic [1:0] kind);
        return_rank = (kind == RETURN_COUNT) ? 2'd0 : (kind == RETURN_STATE) ? 2'd1 : 2'd2;
    endfunction

    always_comb begin
        returns_ordered = 1'b1;
        for (int stage = 0; stage < 3; stage++) begin
            if (release_unit.return_valid[stage]) begin
                if (release_unit.state != UPDATE || release_unit.return_kind[2 * stage +: 2] == 2'd3) begin
                    returns_ordered = 1'b0;
                end
                if (release_unit.return_kind[2 * stage +: 2] != RETURN_COUNT && release_unit.read_phase == 2'd1) begin
                    returns_ordered = 1'b0;
                end
                if (release_unit.return_kind[2 * stage +: 2] == RETURN_STATE
                    && (release_unit.read_phase != 2'd2 || release_unit.filter_busy || release_unit.filter_ready)) begin
                    returns_ordered = 1'b0;
                end
                if (release_unit.return_kind[2 * stage +: 2] == RETURN_SCAN
                    && (release_unit.read_phase != 2'd2 || !(release_unit.filter_busy || release_unit.filter_ready))) begin
                    returns_ordered = 1'b0;
                end
                // nothing goes out after the last scan
                if (release_unit.return_kind[2 * stage +: 2] == RETURN_SCAN && release_unit.return_last[stage]) begin
                    if (!release_unit.scan_issued) begin
                        returns_ordered = 1'b0;
                    end
                    for (int newer = 0; newer < stage; newer++) begin
                        if (release_unit.return_valid[newer]) begin
                            returns_ordered = 1'b0;
                        end
                    end
                end
                for (int older = stage + 1; older < 3; older++) begin
                    if (release_unit.return_valid[older]
                        && (return_rank(release_unit.return_kind[2 * stage +: 2]) < return_rank(release_unit.return_kind[2 * older +: 2])
                            || (release_unit.return_kind[2 * stage +: 2] != RETURN_SCAN
                                && release_unit.return_kind[2 * stage +: 2] == release_unit.return_kind[2 * older +: 2]))) begin
                        returns_ordered = 1'b0;
                    end
                end
            end
        end
    end

    // the relations that carry the unit's own registers from cycle to cycle
    logic carries_held;
    logic select_held;
    logic flags_held;
    logic operation_held;

    always_comb begin
        carries_held = 1'b1;
        select_held = 1'b1;
        for (int m = 0; m < 3; m++) begin
            if (release_unit.filter_busy && unit_carries[64 * m +: 64] != release_carries[64 * m +: 64]) begin
                carries_held = 1'b0;
            end
            if (state_pending && unit_carries[64 * m +: 64] != scaled_term[m]) begin
                carries_held = 1'b0;
            end
            if (count_back && release_unit.first_update[m] && filter_select[4 * m +: 4] != 4'd0) begin
                select_held = 1'b0;
            end
            if (count_back && !release_unit.first_update[m]
                && (filter_select[4 * m +: 4] != 4'd1 << release_unit.shift[1:0] || filter_high[m] != release_unit.shift[2])) begin
                select_held = 1'b0;
            end
        end
        flags_held = combine(byte_greater[7:4], byte_equal[7:4]) == {high_greater, high_equal}
            && combine(byte_greater[3:0], byte_equal[3:0]) == {low_greater, low_equal};
        operation_held = release_unit.state == IDLE || update_operation == operation;
    end

    // both start from registers at zero, and stay in step
    always @(*) begin
        assert (unit == release_unit);
        assert (carries_held);
        assert (select_held);
        assert (flags_held);
        assert (operation_held);
        assert (returns_ordered);
        assert (phases_ordered);
    end

endmodule
