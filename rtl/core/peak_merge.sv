module peak_merge #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   srst_n,
    input  logic                   block_rst_n,
    input  logic                   scan_en,

    input  logic                   sw_req_peak,
    input  logic                   sw_write,
    input  logic [1:0]             sw_select,
    input  logic [9:0]             sw_index,
    input  logic [31:0]            sw_wdata,
    output logic                   sw_ack,
    output logic                   sw_refused,
    output logic [31:0]            sw_rdata,

    input  logic [LANES-1:0]       result_valid,
    input  logic [LANES-1:0][28:0] result_metric,
    input  logic [LANES-1:0][9:0]  result_timing,
    input  logic [LANES-1:0][31:0] result_inc,
    input  logic [LANES-1:0][1:0]  result_pass,
    input  logic [28:0]            search_meta,
    output logic                   merge_taken,

    output logic                   best_valid,
    output logic [5:0]             best_beam,
    output logic [15:0]            best_search,
    output logic [3:0]             best_hyp,
    output logic [9:0]             best_timing,
    output logic [28:0]            best_metric,
    output logic [31:0]            best_inc,

    output logic                   sweeping
);

    localparam int PAIRS = (LANES + 1) / 2;
    localparam int PAIR_BITS = $clog2(PAIRS + 1);
    localparam int PAIR_SLOTS = 1 << PAIR_BITS;
    localparam int GROUPS = (LANES + 3) / 4;
    localparam int DATA_BITS = 46;
    // a lane's metric fits 29 bits, and the peak table stores it zero-extended
    localparam int METRIC_BITS = 29;

    typedef struct packed {
        logic                   valid;
        logic [3:0]             hyp;
        logic [9:0]             timing;
        logic [METRIC_BITS-1:0] metric;
    } entry_t;

    // memories. With an even lane count the two hypotheses of a pair differ in bit 0 alone,
    // so both memories take one address. The search number and the bits above the metric
    // and the timing are written alike to both.
    localparam int ADDRESSES = (LANES % 2 == 0) ? 1 : 2;

    logic [1:0]  mem_enable;
    logic        mem_write;
    logic [8:0]  mem_address [ADDRESSES];
    logic [21:0] wdata_upper;
    logic [2:0]  wdata_metric_upper;
    logic [9:0]  wdata_timing [2];
    logic [28:0] wdata_metric [2];
    logic [63:0] mem_wdata [2];
    logic        mask_high;
    logic        mask_low;
    logic [63:0] mem_mask;
    logic [63:0] mem_rdata [2];

    assign mem_mask = {{32{mask_high}}, {32{mask_low}}};

    sram_1p_512x64 u_peak_mem0 (
        .clk     (clk),
        .enable  (mem_enable[0]),
        .write   (mem_write),
        .address (mem_address[0]),
        .wdata   (mem_wdata[0]),
        .mask    (mem_mask),
        .rdata   (mem_rdata[0])
    );

    sram_1p_512x64 u_peak_mem1 (
        .clk     (clk),
        .enable  (mem_enable[1]),
        .write   (mem_write),
        .address (mem_address[ADDRESSES - 1]),
        .wdata   (mem_wdata[1]),
        .mask    (mem_mask),
        .rdata   (mem_rdata[1])
    );

    // software port
    // The unit answers the port itself rather than through sw_port_arbiter: a grant only sets
    // sw_go, which drives the memory inputs one cycle later, so that neither the request nor the
    // core reset reaches the wide write data multiplexers in the cycle of the grant.
    logic       sw_busy;
    logic       sw_pending;
    logic       sw_grant;
    logic       sw_refuse;
    logic [2:0] sw_wait;
    logic       sw_go;
    logic       sw_hold;
    logic [2:0] read_flight;
    logic       sw_read_memory;
    logic       sw_read_high;
    logic       unit_request;

    assign sw_pending = sw_req_peak & !sw_busy;

    // The unit keeps the memory for at most four cycles of a waiting request, so that a table
    // read answers within the bridge's timeout at 128 MHz.
    assign sw_grant = sw_pending & srst_n & (!unit_request | (sw_wait == 3'd4));
    assign sw_refuse = sw_pending & !srst_n;

    // Answers stay in the block-reset group, so that a core reset never turns an executed write
    // into a refusal. An access granted in the cycle before a core reset is not executed and is
    // refused.
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            sw_busy <= 1'b0;
            sw_wait <= 3'd0;
            sw_go <= 1'b0;
            sw_hold <= 1'b0;
            read_flight <= 3'd0;
            sw_ack <= 1'b0;
            sw_refused <= 1'b0;
        end else begin
            if (sw_grant | sw_refuse) begin
                sw_busy <= 1'b1;
            end else if (!sw_req_peak) begin
                sw_busy <= 1'b0;
            end

            if (sw_pending & !sw_grant & !sw_refuse) begin
                sw_wait <= sw_wait + 3'd1;
            end else begin
                sw_wait <= 3'd0;
            end

            sw_go <= sw_grant;
            // the unit waits while sw_go holds the memory inputs, and after a read, which
            // leaves the memory idle in the next cycle
            sw_hold <= sw_grant | (sw_go & !sw_write);
            read_flight <= {read_flight[1:0], sw_go & !sw_write & srst_n};
            sw_ack <= sw_refuse | (sw_go & (sw_write | !srst_n)) | read_flight[2];
            sw_refused <= sw_refuse | (sw_go & !srst_n);
        end
    end

    always_ff @(posedge clk) begin
        if (sw_go) begin
            sw_read_memory <= sw_select[0];
            sw_read_high <= sw_index[0];
        end
    end

    assign sw_rdata = sw_read_high ? mem_rdata[sw_read_memory][63:32] : mem_rdata[sw_read_memory][31:0];

    // lane results and search fields, each through two registers on the
    // synchronous reset before use
    logic [5:0]             meta_beam;
    logic [15:0]            meta_search;
    logic [4:0]             meta_hyp_count;
    logic [1:0]             meta_passes;
    logic [LANES-1:0]       lane_valid;
    logic                   result_event;
    logic                   result_last;

    assign meta_beam = search_meta[5:0];
    assign meta_search = search_meta[21:6];
    assign meta_hyp_count = search_meta[26:22];
    assign meta_passes = search_meta[28:27];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_valid[lane] = result_valid[lane] & (6'(result_pass[lane] * LANES + lane) < {1'b0, meta_hyp_count});
        end
    end

    assign result_event = |result_valid;
    assign result_last = ({1'b0, result_pass[0]} + 3'd1) == {1'b0, meta_passes};

    logic                   a_event;
    logic                   b_event;
    logic [LANES-1:0]       a_valid;
    logic [LANES-1:0]       b_valid;
    logic [LANES-1:0][28:0] a_lane_metric;
    logic [LANES-1:0][28:0] b_lane_metric;
    logic [LANES-1:0][9:0]  a_timing;
    logic [LANES-1:0][9:0]  b_timing;
    logic [LANES-1:0][31:0] a_inc;
    logic [LANES-1:0][31:0] b_inc;
    logic                   a_second;
    logic                   b_second;
    logic                   a_last;
    logic                   b_last;
    logic [5:0]             a_beam;
    logic [5:0]             b_beam;
    logic [15:0]            a_search;
    logic [15:0]            b_search;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            a_event <= 1'b0;
            b_event <= 1'b0;
            merge_taken <= 1'b0;
        end else begin
            a_event <= result_event;
            b_event <= a_event;
            merge_taken <= result_event & result_last;
        end
    end

    // Banks that load on an enable have their clock gates here rather than from synthesis, whose
    // gates behind the root gate the equivalence check does not prove.
    logic a_clk;
    logic b_clk;

    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (result_event),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always_ff @(posedge a_clk) begin
        a_valid <= lane_valid;
        a_lane_metric <= result_metric;
        a_timing <= result_timing;
        a_inc <= result_inc;
        a_second <= result_pass[0] != 2'd0;
        a_last <= result_last;
        a_beam <= meta_beam;
        a_search <= meta_search;
    end

    clock_gate u_b_gate (
        .clk         (clk),
        .enable      (a_event),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    always_ff @(posedge b_clk) begin
        b_valid <= a_valid;
        b_lane_metric <= a_lane_metric;
        b_timing <= a_timing;
        b_inc <= a_inc;
        b_second <= a_second;
        b_last <= a_last;
        b_beam <= a_beam;
        b_search <= a_search;
    end

    // hypothesis of each lane in the pass held in b
    logic [LANES-1:0][3:0]  b_hyp;
    logic                   b_swap;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            b_hyp[lane] = 4'(b_second ? LANES + lane : lane);
        end
    end

    assign b_swap = b_second & 1'(LANES % 2);

    // peak table writes, one lane pair a cycle, since consecutive hypotheses go
    // to opposite memories
    logic                        write_active;
    logic [PAIR_BITS-1:0]        write_pair;
    logic                        write_step;
    logic                        write_end;
    entry_t [2*PAIR_SLOTS-1:0]   pair_entry;
    entry_t                      even_entry;
    entry_t                      odd_entry;
    entry_t                      write_entry [2];
    logic                        sweep_active;
    logic [8:0]                  sweep_address;
    logic                        sweep_step;
    // Kept, so that the core reset in sweep_step chooses between the counter and its successor
    // instead of entering the carry chain as its carry input.
    (* keep *) logic [8:0]       sweep_following;

    always_comb begin
        pair_entry = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            pair_entry[lane] = {b_valid[lane], b_hyp[lane], b_timing[lane], b_lane_metric[lane]};
        end
    end

    assign even_entry = pair_entry[2 * write_pair];
    assign odd_entry = pair_entry[2 * write_pair + 1];
    assign write_entry[0] = b_swap ? odd_entry : even_entry;
    assign write_entry[1] = b_swap ? even_entry : odd_entry;

    assign sweep_step = sweep_active & srst_n & !sw_hold;
    assign write_step = write_active & !sweep_active & !sw_hold;
    assign write_end = write_pair == PAIR_BITS'(PAIRS - 1);
    assign unit_request = sweep_active | write_active;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            write_active <= 1'b0;
            write_pair <= '0;
        end else if (a_event) begin
            write_active <= 1'b1;
            write_pair <= '0;
        end else if (write_step) begin
            write_active <= !write_end;
            write_pair <= write_pair + 1'b1;
        end
    end

    // sweep after the block reset, which a core reset only pauses
    assign sweep_following = sweep_address + 9'd1;

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            sweep_active <= 1'b1;
            sweep_address <= 9'd0;
        end else if (sweep_step) begin
            sweep_active <= sweep_address != 9'd511;
            sweep_address <= sweep_following;
        end
    end

    assign sweeping = sweep_active;

    // memory inputs
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            mem_enable <= 2'b00;
            mem_write <= 1'b0;
        end else if (sw_go) begin
            mem_enable[0] <= sw_select == 2'd0;
            mem_enable[1] <= sw_select == 2'd1;
            mem_write <= sw_write;
        end else begin
            mem_enable[0] <= sweep_step | (write_step & write_entry[0].valid);
            mem_enable[1] <= sweep_step | (write_step & write_entry[1].valid);
            mem_write <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (sw_go) begin
            mask_high <= sw_index[0];
            mask_low <= !sw_index[0];
        end else begin
            mask_high <= 1'b1;
            mask_low <= 1'b1;
        end

        for (int m = 0; m < ADDRESSES; m++) begin
            if (sw_go) begin
                mem_address[m] <= sw_index[9:1];
            end else if (sweep_active) begin
                mem_address[m] <= sweep_address;
            end else begin
                mem_address[m] <= {b_beam, write_entry[m].hyp[3:1]};
            end
        end

        if (sw_go) begin
            wdata_upper <= sw_wdata[31:10];
            wdata_metric_upper <= sw_wdata[31:29];
        end else if (sweep_active) begin
            wdata_upper <= 22'd0;
            wdata_metric_upper <= 3'd0;
        end else begin
            wdata_upper <= {b_search, 6'd0};
            wdata_metric_upper <= 3'd0;
        end

        for (int m = 0; m < 2; m++) begin
            if (sw_go) begin
                wdata_timing[m] <= sw_wdata[9:0];
                wdata_metric[m] <= sw_wdata[28:0];
            end else if (sweep_active) begin
                wdata_timing[m] <= 10'd0;
                wdata_metric[m] <= 29'd0;
            end else begin
                wdata_timing[m] <= write_entry[m].timing;
                wdata_metric[m] <= write_entry[m].metric;
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            mem_wdata[m] = {wdata_upper, wdata_timing[m], wdata_metric_upper, wdata_metric[m]};
        end
    end

    // best hypothesis over groups of four lanes, then over the groups and the earlier pass, each
    // in a compare stage, a decision stage and a select stage
    logic [4:0]                            stage_event;
    logic [LANES-1:0][DATA_BITS-1:0]       lane_data;
    logic [GROUPS-1:0]                     group_valid;
    logic [GROUPS-1:0][METRIC_BITS-1:0]    group_metric;
    logic [GROUPS-1:0][DATA_BITS-1:0]      group_data;
    logic                                  running_valid;
    logic [METRIC_BITS-1:0]                running_metric;
    logic [DATA_BITS-1:0]                  running_data;
    logic [GROUPS:0]                       pass_chosen;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_data[lane] = {b_hyp[lane], b_timing[lane], b_inc[lane]};
        end
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            stage_event <= 5'd0;
            best_valid <= 1'b0;
        end else begin
            stage_event <= {stage_event[3:0], b_event};
            best_valid <= stage_event[4] & b_last;
        end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int FIRST = 4 * group;
        localparam int COUNT = (LANES - FIRST < 4) ? LANES - FIRST : 4;

        // a lone lane is taken as it stands, since b holds until the pass is merged
        if (COUNT == 1) begin : g_lone
            assign group_valid[group] = b_valid[FIRST];
            assign group_metric[group] = b_lane_metric[FIRST];
            assign group_data[group] = lane_data[FIRST];
        end else begin : g_select
            peak_select #(
                .COUNT       (COUNT),
                .METRIC_BITS (METRIC_BITS),
                .WIDTH       (DATA_BITS)
            ) u_select (
                .clk              (clk),
                .scan_en          (scan_en),
                .decide_enable    (stage_event[0]),
                .select_enable    (stage_event[1]),
                .candidate_valid  (b_valid[FIRST +: COUNT]),
                .candidate_metric (b_lane_metric[FIRST +: COUNT]),
                .candidate_data   (lane_data[FIRST +: COUNT]),
                .chosen           (),
                .best_valid       (group_valid[group]),
                .best_metric      (group_metric[group]),
                .best_data        (group_data[group])
            );
        end
    end

    // The running best of the search is candidate 0 of the pass stage, so the earlier pass,
    // which holds the lower hypotheses, keeps a tie. It takes part only in a second pass, and it
    // loads only in a first pass or when a group beats it.
    peak_select #(
        .COUNT       (GROUPS + 1),
        .METRIC_BITS (METRIC_BITS),
        .WIDTH       (DATA_BITS)
    ) u_select_pass (
        .clk              (clk),
        .scan_en          (scan_en),
        .decide_enable    (stage_event[3]),
        .select_enable    (stage_event[4] & (!b_second | (|pass_chosen[GROUPS:1]))),
        .candidate_valid  ({group_valid, running_valid & b_second}),
        .candidate_metric ({group_metric, running_metric}),
        .candidate_data   ({group_data, running_data}),
        .chosen           (pass_chosen),
        .best_valid       (running_valid),
        .best_metric      (running_metric),
        .best_data        (running_data)
    );

    logic best_clk;

    clock_gate u_best_gate (
        .clk         (clk),
        .enable      (stage_event[4]),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_beam <= b_beam;
        best_search <= b_search;
    end

    assign best_hyp = running_data[45:42];
    assign best_timing = running_data[41:32];
    assign best_inc = running_data[31:0];
    assign best_metric = running_metric;

    // checks
    pass_spacing: assert property (@(posedge clk) disable iff (!srst_n)
        result_event |-> !(a_event | b_event | write_active | (|stage_event)));
    software_reads_only: assert property (@(posedge clk) disable iff (!srst_n)
        (|mem_enable) && !mem_write |-> $past(sw_go));

endmodule
