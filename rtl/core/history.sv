module history (
    input  logic        clk,
    input  logic        srst_n,
    input  logic        block_rst_n,

    input  logic        sw_req_hist,
    input  logic        sw_write,
    input  logic [1:0]  sw_select,
    input  logic [9:0]  sw_index,
    input  logic [31:0] sw_wdata,
    output logic        sw_ack,
    output logic        sw_refused,
    output logic [31:0] sw_rdata,

    input  logic [2:0]  filter_shift,
    input  logic        best_valid,
    input  logic [5:0]  best_beam,
    input  logic [15:0] best_search,
    input  logic [3:0]  best_hyp,
    input  logic [9:0]  best_timing,
    input  logic [28:0] best_metric,
    input  logic [31:0] best_inc,

    output logic        report_valid,
    output logic [63:0] report_data,
    input  logic        report_ready,
    output logic        report_push,

    output logic        sweeping
);

    typedef enum logic [1:0] {
        HISTORY_IDLE,
        HISTORY_UPDATE,
        HISTORY_REPORT
    } history_state_t;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_READ_STATE,
        OP_READ_COUNT,
        OP_WRITE_STATE,
        OP_WRITE_COUNT,
        OP_SCAN
    } operation_t;

    typedef enum logic [1:0] {
        RETURN_STATE,
        RETURN_COUNT,
        RETURN_SCAN
    } return_t;

    // memories: 0 timing, 1 frequency, 2 power
    logic [2:0]  mem_enable;
    logic        mem_write;
    logic [7:0]  mem_address;
    logic [63:0] mem_wdata [3];
    logic        mask_high;
    logic        mask_low;
    logic [63:0] mem_mask;
    logic [63:0] mem_rdata [3];

    assign mem_mask = {{32{mask_high}}, {32{mask_low}}};

    sram_1p_256x64 u_hist_mem0 (
        .clk     (clk),
        .enable  (mem_enable[0]),
        .write   (mem_write),
        .address (mem_address),
        .wdata   (mem_wdata[0]),
        .mask    (mem_mask),
        .rdata   (mem_rdata[0])
    );

    sram_1p_256x64 u_hist_mem1 (
        .clk     (clk),
        .enable  (mem_enable[1]),
        .write   (mem_write),
        .address (mem_address),
        .wdata   (mem_wdata[1]),
        .mask    (mem_mask),
        .rdata   (mem_rdata[1])
    );

    sram_1p_256x64 u_hist_mem2 (
        .clk     (clk),
        .enable  (mem_enable[2]),
        .write   (mem_write),
        .address (mem_address),
        .wdata   (mem_wdata[2]),
        .mask    (mem_mask),
        .rdata   (mem_rdata[2])
    );

    // software port
    logic       sw_grant;
    logic [1:0] sw_read_memory;
    logic       sw_read_high;
    logic       unit_request;

    sw_port_arbiter u_sw_port (
        .clk          (clk),
        .block_rst_n  (block_rst_n),
        .srst_n       (srst_n),
        .sw_req       (sw_req_hist),
        .sw_write     (sw_write),
        .unit_request (unit_request),
        .grant        (sw_grant),
        .grant_next   (),
        .sw_ack       (sw_ack),
        .sw_refused   (sw_refused)
    );

    always_ff @(posedge clk) begin
        if (sw_grant) begin
            sw_read_memory <= sw_select;
            sw_read_high <= sw_index[0];
        end
    end

    logic [63:0] sw_read_word;

    assign sw_read_word = (sw_read_memory == 2'd0) ? mem_rdata[0] : (sw_read_memory == 2'd1) ? mem_rdata[1] : mem_rdata[2];
    assign sw_rdata = sw_read_high ? sw_read_word[63:32] : sw_read_word[31:0];

    // sweep after the block reset, which a core reset only pauses
    logic       sweep_active;
    logic [7:0] sweep_address;
    logic       sweep_step;

    assign sweep_step = sweep_active & srst_n & !sw_grant;

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_step) begin
            sweep_active <= sweep_address != 8'd255;
            sweep_address <= sweep_address + 8'd1;
        end
    end

    assign sweeping = sweep_active;

    // update sequence
    history_state_t state;
    operation_t     operation;
    logic           operation_step;
    logic [1:0]     read_phase;
    logic [1:0]     write_phase;
    logic [5:0]     scan_beam;
    logic [5:0]     scan_next;
    logic           scan_last;
    logic           scan_issued;
    logic [5:0]     operation_beam;

    logic [5:0]     beam;
    logic [15:0]    search;
    logic [3:0]     hyp;
    logic [9:0]     timing;
    logic [28:0]    metric;
    logic [31:0]    inc;
    logic [2:0]     shift;
    logic [5:0]     rank;

    // read returns, two edges behind the memory inputs
    logic [2:0]     return_valid;
    return_t        return_kind [3];
    logic [2:0]     return_below;
    logic [2:0]     return_last;
    logic           state_return;
    logic           count_return;
    logic           scan_return;

    // filter steps
    logic           filter_busy;
    logic [1:0]     filter_chunk;
    logic           filter_ready;

    // next state of the sequence
    history_state_t state_next;
    logic [1:0]     read_phase_next;
    logic [1:0]     write_phase_next;
    logic           scan_issued_next;
    logic           filter_ready_next;
    logic           report_valid_next;
    logic           filter_busy_next;
    logic [1:0]     filter_chunk_next;
    logic           scan_allowed_next;
    operation_t     update_operation_next;
    operation_t     update_operation;

    // The operation of an update is chosen one cycle ahead from the next state and held in
    // update_operation, so that the software grant and the memory inputs behind it start
    // from a register. It equals the choice that the current state would give.
    always_comb begin
        update_operation_next = OP_NONE;
        if (state_next == HISTORY_UPDATE) begin
            if (read_phase_next == 2'd0) begin
                update_operation_next = OP_READ_COUNT;
            end else if (read_phase_next == 2'd1) begin
                update_operation_next = OP_READ_STATE;
            end else if (write_phase_next == 2'd1) begin
                update_operation_next = OP_WRITE_STATE;
            end else if (write_phase_next == 2'd2) begin
                update_operation_next = OP_WRITE_COUNT;
            end else if (!scan_issued_next & scan_allowed_next) begin
                update_operation_next = OP_SCAN;
            end
        end
    end

    always_ff @(posedge clk) begin
        update_operation <= update_operation_next;
    end

    always_comb begin
        operation = update_operation;
        if (state == HISTORY_IDLE) begin
            operation = best_valid ? OP_READ_COUNT : OP_NONE;
        end
    end

    assign operation_step = (operation != OP_NONE) & !sw_grant & !sweep_active;
    assign operation_beam = (state == HISTORY_IDLE) ? best_beam : beam;
    assign unit_request = sweep_active | (operation != OP_NONE);

    // a scan read may go out once the new power state is ready by the time its
    // data returns, three cycles later
    assign scan_allowed_next = (filter_busy_next & (filter_chunk_next != 2'd0)) | filter_ready_next;

    // the scan visits every other beam in ascending order, and ends where the
    // next beam would be 64
    assign scan_next = 6'({1'b0, scan_beam} + 7'd1 + 7'(({1'b0, scan_beam} + 7'd1) == {1'b0, beam}));
    assign scan_last = (scan_beam == 6'd63) | ((scan_beam == 6'd62) & (beam == 6'd63));

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            return_valid <= 3'b000;
        end else begin
            return_valid <= {return_valid[1:0], operation_step & (operation != OP_WRITE_STATE) & (operation != OP_WRITE_COUNT)};
        end
    end

    always_ff @(posedge clk) begin
        case (operation)
            OP_READ_STATE: begin
                return_kind[0] <= RETURN_STATE;
            end
            OP_READ_COUNT: begin
                return_kind[0] <= RETURN_COUNT;
            end
            default: begin
                return_kind[0] <= RETURN_SCAN;
            end
        endcase
        return_below[0] <= scan_beam < beam;
        return_last[0] <= scan_last;
        return_kind[1] <= return_kind[0];
        return_kind[2] <= return_kind[1];
        return_below[2:1] <= return_below[1:0];
        return_last[2:1] <= return_last[1:0];
    end

    assign state_return = return_valid[2] & (return_kind[2] == RETURN_STATE);
    assign count_return = return_valid[2] & (return_kind[2] == RETURN_COUNT);
    assign scan_return = return_valid[2] & (return_kind[2] == RETURN_SCAN);

    // filters: s + ((m * 256 - s) >> n) is taken as s + (m * 256 >> n) + ~(s >> n)
    // + 1 - r, with r set when the low n bits of s are nonzero, which is exact
    // because m * 256 has eight zero low bits
    // the sum then runs through a 16-bit adder in four steps, because a 64-bit
    // add does not fit one cycle at the slow corner
    logic [63:0] measured [3];
    logic [63:0] scaled [3];
    logic [63:0] old_state [3];
    logic [63:0] kept_state [3];
    logic [63:0] state_term [3];
    logic [2:0]  remainder;
    logic [63:0] partial [3];
    logic [63:0] carries [3];
    logic [2:0]  carry;
    logic [16:0] chunk_sum [3];
    logic [2:0]  first_update;
    logic [15:0] old_count [3];
    logic [15:0] new_count [3];
    logic [63:0] new_state [3];

    // The cycle of the state read holds only the shift of the state and the
    // carry-save step. When the count returns, carries takes m * 256 >> n and each
    // filter takes its own copy of n: a one-hot select of n mod 4 and a bit for
    // n >= 4. The copy stays near its filter's registers, and the select is
    // empty for a first update, which then passes m * 256 with no carries.
    logic [3:0]  filter_select [3];
    logic [2:0]  filter_high;
    logic [6:0]  low_above [3];
    logic [6:0]  remainder_mask [3];
    logic [63:0] low_term [3];

    assign measured[0] = {54'd0, timing};
    assign measured[1] = {{32{inc[31]}}, inc};
    assign measured[2] = {35'd0, metric};

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            scaled[m] = {measured[m][55:0], 8'd0};
            old_state[m] = mem_rdata[m];
            old_count[m] = mem_rdata[m][63:48];
            kept_state[m] = first_update[m] ? 64'd0 : old_state[m];
            low_term[m] = 64'd0;
            for (int amount = 0; amount < 4; amount++) begin
                low_term[m] = low_term[m] | ({64{filter_select[m][amount]}} & ~64'(signed'(old_state[m]) >>> amount));
            end
            state_term[m] = filter_high[m] ? 64'(signed'(low_term[m]) >>> 4) : low_term[m];
            for (int bit_index = 0; bit_index < 7; bit_index++) begin
                low_above[m][bit_index] = |(filter_select[m] >> ((bit_index % 4) + 1));
                remainder_mask[m][bit_index] = (bit_index < 4) ? filter_high[m] | low_above[m][bit_index] : filter_high[m] & low_above[m][bit_index];
            end
            remainder[m] = |(old_state[m][6:0] & remainder_mask[m]);
            chunk_sum[m] = {1'b0, partial[m][15:0]} + {1'b0, carries[m][15:0]} + 17'(carry[m]);
            new_state[m] = partial[m];
        end
    end

    always_comb begin
        filter_busy_next = filter_busy;
        filter_chunk_next = filter_chunk;
        if (!srst_n) begin
            filter_busy_next = 1'b0;
            filter_chunk_next = 2'd0;
        end else if (state_return) begin
            filter_busy_next = 1'b1;
            filter_chunk_next = 2'd0;
        end else if (filter_busy) begin
            filter_busy_next = filter_chunk != 2'd3;
            filter_chunk_next = filter_chunk + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        filter_busy <= filter_busy_next;
        filter_chunk <= filter_chunk_next;
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            if (count_return) begin
                first_update[m] <= old_count[m] == 16'd0;
                new_count[m] <= (old_count[m] == 16'hFFFF) ? old_count[m] : old_count[m] + 16'd1;
                if (old_count[m] == 16'd0) begin
                    filter_select[m] <= 4'd0;
                    carries[m] <= scaled[m];
                end else begin
                    filter_select[m] <= 4'd1 << shift[1:0];
                    filter_high[m] <= shift[2];
                    carries[m] <= 64'(signed'(scaled[m]) >>> shift);
                end
            end

            if (state_return) begin
                partial[m] <= kept_state[m] ^ carries[m] ^ state_term[m];
                carries[m] <= {(kept_state[m][62:0] & carries[m][62:0]) | (kept_state[m][62:0] & state_term[m][62:0]) | (carries[m][62:0] & state_term[m][62:0]), 1'b0};
                carry[m] <= !first_update[m] & !remainder[m];
            end else if (filter_busy) begin
                partial[m] <= {chunk_sum[m][15:0], partial[m][63:16]};
                carries[m] <= {16'd0, carries[m][63:16]};
                carry[m] <= chunk_sum[m][16];
            end
        end
    end

    // rank against the new power state, compared a byte at a time and combined
    // in the next cycle, because a 64-bit compare behind the read register was
    // too deep for one cycle
    logic       rank_valid;
    logic       rank_below;
    logic       rank_last;
    logic [7:0] byte_greater;
    logic [7:0] byte_equal;
    logic       rank_up;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            rank_valid <= 1'b0;
        end else begin
            rank_valid <= scan_return;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_return) begin
            for (int byte_index = 0; byte_index < 7; byte_index++) begin
                byte_greater[byte_index] <= mem_rdata[2][8 * byte_index +: 8] > new_state[2][8 * byte_index +: 8];
            end
            byte_greater[7] <= signed'(mem_rdata[2][63:56]) > signed'(new_state[2][63:56]);
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
                byte_equal[byte_index] <= mem_rdata[2][8 * byte_index +: 8] == new_state[2][8 * byte_index +: 8];
            end
            rank_below <= return_below[2];
            rank_last <= return_last[2];
        end
    end

    always_comb begin
        rank_up = rank_below;
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            rank_up = byte_greater[byte_index] | (byte_equal[byte_index] & rank_up);
        end
    end

    always_comb begin
        state_next = state;
        read_phase_next = read_phase;
        write_phase_next = write_phase;
        scan_issued_next = scan_issued;
        filter_ready_next = filter_ready;
        report_valid_next = report_valid;

        case (state)
            HISTORY_IDLE: begin
                if (best_valid) begin
                    state_next = HISTORY_UPDATE;
                    read_phase_next = operation_step ? 2'd1 : 2'd0;
                    write_phase_next = 2'd0;
                    scan_issued_next = 1'b0;
                    filter_ready_next = 1'b0;
                end
            end
            HISTORY_UPDATE: begin
                if (operation_step) begin
                    case (operation)
                        OP_READ_COUNT: begin
                            read_phase_next = 2'd1;
                        end
                        OP_READ_STATE: begin
                            read_phase_next = 2'd2;
                        end
                        OP_WRITE_STATE: begin
                            write_phase_next = 2'd2;
                        end
                        OP_WRITE_COUNT: begin
                            write_phase_next = 2'd3;
                        end
                        default: begin
                            scan_issued_next = scan_last;
                        end
                    endcase
                end

                if (filter_busy & (filter_chunk == 2'd3)) begin
                    filter_ready_next = 1'b1;
                    write_phase_next = 2'd1;
                end

                // the writes go out ahead of the last scan reads
                if (rank_valid & rank_last) begin
                    state_next = HISTORY_REPORT;
                    report_valid_next = 1'b1;
                end
            end
            default: begin
                if (report_ready) begin
                    state_next = HISTORY_IDLE;
                    report_valid_next = 1'b0;
                end
            end
        endcase

        if (!srst_n) begin
            state_next = HISTORY_IDLE;
            read_phase_next = 2'd0;
            write_phase_next = 2'd0;
            scan_issued_next = 1'b0;
            filter_ready_next = 1'b0;
            report_valid_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        state <= state_next;
        read_phase <= read_phase_next;
        write_phase <= write_phase_next;
        scan_issued <= scan_issued_next;
        filter_ready <= filter_ready_next;
        report_valid <= report_valid_next;
    end

    always_ff @(posedge clk) begin
        if ((state == HISTORY_IDLE) & best_valid) begin
            beam <= best_beam;
            search <= best_search;
            hyp <= best_hyp;
            timing <= best_timing;
            metric <= best_metric;
            inc <= best_inc;
            shift <= filter_shift;
            scan_beam <= (best_beam == 6'd0) ? 6'd1 : 6'd0;
        end else if (operation_step & (operation == OP_SCAN)) begin
            scan_beam <= scan_next;
        end

        if ((state == HISTORY_IDLE) & best_valid) begin
            rank <= 6'd0;
        end else if (rank_valid) begin
            rank <= rank + 6'(rank_up);
        end
    end

    // memory inputs, one address for all three
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            mem_enable <= 3'b000;
            mem_write <= 1'b0;
        end else if (sw_grant) begin
            for (int m = 0; m < 3; m++) begin
                mem_enable[m] <= (sw_select == 2'(m)) & !sw_index[9];
            end
            mem_write <= sw_write;
        end else if (sweep_active) begin
            mem_enable <= {3{sweep_step}};
            mem_write <= 1'b1;
        end else begin
            mem_enable[0] <= operation_step & (operation != OP_SCAN);
            mem_enable[1] <= operation_step & (operation != OP_SCAN);
            mem_enable[2] <= operation_step;
            mem_write <= (operation == OP_WRITE_STATE) | (operation == OP_WRITE_COUNT);
        end
    end

    always_ff @(posedge clk) begin
        if (sw_grant) begin
            mem_address <= sw_index[8:1];
            mask_high <= sw_index[0];
            mask_low <= !sw_index[0];
        end else if (sweep_active) begin
            mem_address <= sweep_address;
            mask_high <= 1'b1;
            mask_low <= 1'b1;
        end else begin
            case (operation)
                OP_READ_COUNT, OP_WRITE_COUNT: begin
                    mem_address <= {operation_beam, 2'd1};
                end
                OP_SCAN: begin
                    mem_address <= {scan_beam, 2'd0};
                end
                default: begin
                    mem_address <= {operation_beam, 2'd0};
                end
            endcase
            mask_high <= 1'b1;
            mask_low <= 1'b1;
        end

        for (int m = 0; m < 3; m++) begin
            if (sw_grant) begin
                mem_wdata[m] <= {sw_wdata, sw_wdata};
            end else if (sweep_active) begin
                mem_wdata[m] <= 64'd0;
            end else begin
                mem_wdata[m] <= (write_phase == 2'd1) ? new_state[m] : {new_count[m], search, measured[m][31:0]};
            end
        end
    end

    // report
    assign report_data = {search, beam, hyp, timing, rank, 3'd0, metric[28:10]};
    assign report_push = report_valid & report_ready;

    // checks
    best_while_idle: assert property (@(posedge clk) disable iff (!srst_n)
        best_valid |-> (state == HISTORY_IDLE));

endmodule
