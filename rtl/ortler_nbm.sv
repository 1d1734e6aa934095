module ortler_nbm #(
    parameter int LANES = 8
) (
    input  logic        core_clk,
    input  logic        smp_clk,
    input  logic        fab_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        smp_rst_n,
    input  logic        fab_rst_n,
    input  logic [11:0] iq_i,
    input  logic [11:0] iq_q,
    input  logic        iq_valid,
    input  logic        iq_slot,
    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    input  logic        ahb_hsel,
    input  logic [31:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic        ahb_hmastlock,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    input  logic        stop_req,
    output logic        stop_ack,
    output logic        tune_req,
    output logic [5:0]  tune_beam,
    output logic [23:0] tune_freq,
    input  logic        tune_ack,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // clocks and resets
    logic core_root_clk;
    logic core_gated_clk;
    logic smp_root_clk;
    logic fab_root_clk;
    logic block_rst_n;
    logic core_arst_n;
    logic core_srst_n;
    logic core_in_reset;
    logic core_reset_waiting;
    logic smp_rst_n_s;
    logic smp_in_reset;
    logic fab_rst_n_s;
    logic fab_block_rst_n;
    logic smp_block_rst_n;
    logic gate_enable;
    logic stopping;
    logic resumed;

    // buffer grant
    logic [1:0] arm;
    logic [1:0] filled;
    logic [1:0] arm_echo;
    logic       heartbeat;

    // bridges
    logic        core_req;
    logic [1:0]  core_tag;
    logic        core_write;
    logic [19:0] core_address;
    logic [31:0] core_wdata;
    logic        core_ack;
    logic [1:0]  core_ack_tag;
    logic        core_error;
    logic [31:0] core_rdata;
    logic        bridge_busy;
    logic        smp_req;
    logic [1:0]  smp_tag;
    logic [19:0] smp_address;
    logic        smp_ack;
    logic [1:0]  smp_ack_tag;
    logic        smp_error;
    logic [31:0] smp_rdata;

    // capture buffers
    logic [3:0]  cap_a_enable;
    logic [3:0]  cap_a_write;
    logic [8:0]  cap_a_address0;
    logic [8:0]  cap_a_address1;
    logic [31:0] cap_a_wdata;
    logic [31:0] cap_a_rdata0;
    logic [31:0] cap_a_rdata1;
    logic [31:0] cap_a_rdata2;
    logic [31:0] cap_a_rdata3;
    logic [3:0]  cap_b_enable;
    logic [8:0]  cap_b_address;
    logic [31:0] cap_b_rdata0;
    logic [31:0] cap_b_rdata1;
    logic [31:0] cap_b_rdata2;
    logic [31:0] cap_b_rdata3;

    // configuration and status
    logic        enable;
    logic [2:0]  filter_shift;
    logic [2:0]  watchdog_extra;
    logic        push_valid;
    logic [5:0]  push_beam;
    logic        queue_full;
    logic [3:0]  queue_count;
    logic        searching;
    logic [1:0]  buffer0_state;
    logic [1:0]  buffer1_state;
    logic        peak_sweeping;
    logic        history_sweeping;
    logic        tuning;
    logic [2:0]  report_count;
    logic [15:0] next_search;
    logic [15:0] dropped_count;
    logic [15:0] dropped_last;
    logic        discard;
    logic [31:0] reported;
    logic        scheduler_busy;

    // software memory port
    logic        sw_req_search;
    logic        sw_req_peak;
    logic        sw_req_hist;
    logic        sw_write;
    logic [1:0]  sw_select;
    logic [9:0]  sw_index;
    logic [31:0] sw_wdata;
    logic        sw_ack_search;
    logic        sw_refused_search;
    logic [31:0] sw_rdata_search;
    logic        sw_ack_peak;
    logic        sw_refused_peak;
    logic [31:0] sw_rdata_peak;
    logic        sw_ack_hist;
    logic        sw_refused_hist;
    logic [31:0] sw_rdata_hist;

    // search
    logic        lookup_valid;
    logic [5:0]  lookup_beam;
    logic        lookup_done;
    logic [23:0] lookup_freq;
    logic        search_valid;
    logic        search_buffer;
    logic [5:0]  search_beam;
    logic [15:0] search_number;
    logic        search_take;
    logic        read_start;
    logic        read_buffer;
    logic [9:0]  read_first;
    logic [10:0] read_count;
    logic [1:0]  read_passes;
    logic        read_busy;
    logic [63:0] lane_taps;
    logic [9:0]  window_start;
    logic [LANES-1:0] lane_load;
    logic [31:0] lane_inc;
    logic [28:0] search_meta;
    logic        merge_taken;

    // sample broadcast
    logic        smp_valid;
    logic        smp_first;
    logic        smp_last;
    logic [1:0]  smp_pass;
    logic [15:0] smp_i;
    logic [15:0] smp_q;

    // lane results
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0][28:0] result_metric;
    logic [LANES-1:0][9:0]  result_timing;
    logic [LANES-1:0][31:0] result_inc;
    logic [LANES-1:0][1:0]  result_pass;

    // best hypothesis and report
    logic        best_valid;
    logic [5:0]  best_beam;
    logic [15:0] best_search;
    logic [3:0]  best_hyp;
    logic [9:0]  best_timing;
    logic [28:0] best_metric;
    logic [31:0] best_inc;
    logic        report_valid;
    logic [63:0] report_data;
    logic        report_ready;
    logic        report_push;

    // scan chains are stitched by the layout flow
    assign scan_out = '0;

    clock_reset u_clock_reset (
        .core_clk           (core_clk),
        .smp_clk            (smp_clk),
        .fab_clk            (fab_clk),
        .scan_clk           (scan_clk),
        .test_mode          (test_mode),
        .core_rst_n         (core_rst_n),
        .smp_rst_n          (smp_rst_n),
        .fab_rst_n          (fab_rst_n),
        .gate_enable        (gate_enable),
        .core_root_clk      (core_root_clk),
        .core_gated_clk     (core_gated_clk),
        .smp_root_clk       (smp_root_clk),
        .fab_root_clk       (fab_root_clk),
        .block_rst_n        (block_rst_n),
        .core_arst_n        (core_arst_n),
        .core_srst_n        (core_srst_n),
        .core_in_reset      (core_in_reset),
        .core_reset_waiting (core_reset_waiting),
        .smp_rst_n_s        (smp_rst_n_s),
        .smp_in_reset       (smp_in_reset),
        .fab_rst_n_s        (fab_rst_n_s),
        .fab_block_rst_n    (fab_block_rst_n),
        .smp_block_rst_n    (smp_block_rst_n)
    );

    stop_control #(
        .BUSY_WIDTH (6)
    ) u_stop_control (
        .clk                (core_root_clk),
        .block_rst_n        (block_rst_n),
        .stop_req           (stop_req),
        .core_req           (core_req),
        .filled             (filled),
        .core_busy          ({scheduler_busy, peak_sweeping, history_sweeping, report_count}),
        .bridge_busy        (bridge_busy),
        .rpt_valid          (rpt_valid),
        .core_in_reset      (core_in_reset),
        .core_reset_waiting (core_reset_waiting),
        .gate_enable        (gate_enable),
        .stop_ack           (stop_ack),
        .stopping           (stopping),
        .resumed            (resumed)
    );

    ahb_slave u_ahb_slave (
        .clk           (fab_root_clk),
        .rst_n         (fab_rst_n_s),
        .bridge_rst_n  (fab_block_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr[19:0]),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .core_stopped  (stop_ack),
        .core_in_reset (core_in_reset),
        .smp_in_reset  (smp_in_reset),
        .core_req      (core_req),
        .core_tag      (core_tag),
        .core_write    (core_write),
        .core_address  (core_address),
        .core_wdata    (core_wdata),
        .core_ack      (core_ack),
        .core_ack_tag  (core_ack_tag),
        .core_error    (core_error),
        .core_rdata    (core_rdata),
        .smp_req       (smp_req),
        .smp_tag       (smp_tag),
        .smp_address   (smp_address),
        .smp_ack       (smp_ack),
        .smp_ack_tag   (smp_ack_tag),
        .smp_error     (smp_error),
        .smp_rdata     (smp_rdata)
    );

    capture u_capture (
        .clk            (smp_root_clk),
        .rst_n          (smp_rst_n_s),
        .bridge_rst_n   (smp_block_rst_n),
        .iq_i           (iq_i),
        .iq_q           (iq_q),
        .iq_valid       (iq_valid),
        .iq_slot        (iq_slot),
        .arm            (arm),
        .filled         (filled),
        .arm_echo       (arm_echo),
        .heartbeat      (heartbeat),
        .core_enable    (enable),
        .cap_a_enable   (cap_a_enable),
        .cap_a_write    (cap_a_write),
        .cap_a_address0 (cap_a_address0),
        .cap_a_address1 (cap_a_address1),
        .cap_a_wdata    (cap_a_wdata),
        .cap_a_rdata0   (cap_a_rdata0),
        .cap_a_rdata1   (cap_a_rdata1),
        .cap_a_rdata2   (cap_a_rdata2),
        .cap_a_rdata3   (cap_a_rdata3),
        .smp_req        (smp_req),
        .smp_tag        (smp_tag),
        .smp_address    (smp_address),
        .smp_ack        (smp_ack),
        .smp_ack_tag    (smp_ack_tag),
        .smp_error      (smp_error),
        .smp_rdata      (smp_rdata)
    );

    // capture buffers: port A sample side, port B core side
    sram_2p_512x32 u_cap_mem0 (
        .a_clk     (smp_root_clk),
        .a_enable  (cap_a_enable[0]),
        .a_write   (cap_a_write[0]),
        .a_address (cap_a_address0),
        .a_wdata   (cap_a_wdata),
        .a_rdata   (cap_a_rdata0),
        .b_clk     (core_gated_clk),
        .b_enable  (cap_b_enable[0]),
        .b_write   (1'b0),
        .b_address (cap_b_address),
        .b_wdata   (32'd0),
        .b_rdata   (cap_b_rdata0)
    );

    sram_2p_512x32 u_cap_mem1 (
        .a_clk     (smp_root_clk),
        .a_enable  (cap_a_enable[1]),
        .a_write   (cap_a_write[1]),
        .a_address (cap_a_address0),
        .a_wdata   (cap_a_wdata),
        .a_rdata   (cap_a_rdata1),
        .b_clk     (core_gated_clk),
        .b_enable  (cap_b_enable[1]),
        .b_write   (1'b0),
        .b_address (cap_b_address),
        .b_wdata   (32'd0),
        .b_rdata   (cap_b_rdata1)
    );

    sram_2p_512x32 u_cap_mem2 (
        .a_clk     (smp_root_clk),
        .a_enable  (cap_a_enable[2]),
        .a_write   (cap_a_write[2]),
        .a_address (cap_a_address1),
        .a_wdata   (cap_a_wdata),
        .a_rdata   (cap_a_rdata2),
        .b_clk     (core_gated_clk),
        .b_enable  (cap_b_enable[2]),
        .b_write   (1'b0),
        .b_address (cap_b_address),
        .b_wdata   (32'd0),
        .b_rdata   (cap_b_rdata2)
    );

    sram_2p_512x32 u_cap_mem3 (
        .a_clk     (smp_root_clk),
        .a_enable  (cap_a_enable[3]),
        .a_write   (cap_a_write[3]),
        .a_address (cap_a_address1),
        .a_wdata   (cap_a_wdata),
        .a_rdata   (cap_a_rdata3),
        .b_clk     (core_gated_clk),
        .b_enable  (cap_b_enable[3]),
        .b_write   (1'b0),
        .b_address (cap_b_address),
        .b_wdata   (32'd0),
        .b_rdata   (cap_b_rdata3)
    );

    // the search control runs one or two passes
    capture_reader #(
        .MAX_PASSES (2)
    ) u_capture_reader (
        .clk           (core_gated_clk),
        .arst_n        (core_arst_n),
        .srst_n        (core_srst_n),
        .read_start    (read_start),
        .read_buffer   (read_buffer),
        .read_first    (read_first),
        .read_count    (read_count),
        .read_passes   (read_passes),
        .read_busy     (read_busy),
        .cap_b_enable  (cap_b_enable),
        .cap_b_address (cap_b_address),
        .cap_b_rdata0  (cap_b_rdata0),
        .cap_b_rdata1  (cap_b_rdata1),
        .cap_b_rdata2  (cap_b_rdata2),
        .cap_b_rdata3  (cap_b_rdata3),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .smp_pass      (smp_pass),
        .smp_i         (smp_i),
        .smp_q         (smp_q)
    );

    search_control #(
        .LANES (LANES)
    ) u_search_control (
        .clk           (core_gated_clk),
        .arst_n        (core_arst_n),
        .srst_n        (core_srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (scan_en),
        .sw_req_search (sw_req_search),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (sw_ack_search),
        .sw_refused    (sw_refused_search),
        .sw_rdata      (sw_rdata_search),
        .search_valid  (search_valid),
        .search_buffer (search_buffer),
        .search_beam   (search_beam),
        .search_number (search_number),
        .search_take   (search_take),
        .lookup_valid  (lookup_valid),
        .lookup_beam   (lookup_beam),
        .lookup_done   (lookup_done),
        .lookup_freq   (lookup_freq),
        .read_start    (read_start),
        .read_buffer   (read_buffer),
        .read_first    (read_first),
        .read_count    (read_count),
        .read_passes   (read_passes),
        .read_busy     (read_busy),
        .smp_first     (smp_first),
        .smp_pass      (smp_pass),
        .lane_taps     (lane_taps),
        .window_start  (window_start),
        .lane_load     (lane_load),
        .lane_inc      (lane_inc),
        .search_meta   (search_meta),
        .merge_taken   (merge_taken),
        .report_push   (report_push)
    );

    for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
        lane u_lane (
            .clk           (core_gated_clk),
            .arst_n        (core_arst_n),
            .scan_en       (scan_en),
            .load          (lane_load[lane_index]),
            .load_inc      (lane_inc),
            .taps          (lane_taps),
            .window_start  (window_start),
            .smp_valid     (smp_valid),
            .smp_first     (smp_first),
            .smp_last      (smp_last),
            .smp_pass      (smp_pass),
            .smp_i         (smp_i),
            .smp_q         (smp_q),
            .result_valid  (result_valid[lane_index]),
            .result_metric (result_metric[lane_index]),
            .result_timing (result_timing[lane_index]),
            .result_inc    (result_inc[lane_index]),
            .result_pass   (result_pass[lane_index])
        );
    end

    peak_merge #(
        .LANES (LANES)
    ) u_peak_merge (
        .clk           (core_gated_clk),
        .srst_n        (core_srst_n),
        .block_rst_n   (block_rst_n),
        .scan_en       (scan_en),
        .sw_req_peak   (sw_req_peak),
        .sw_write      (sw_write),
        .sw_select     (sw_select),
        .sw_index      (sw_index),
        .sw_wdata      (sw_wdata),
        .sw_ack        (sw_ack_peak),
        .sw_refused    (sw_refused_peak),
        .sw_rdata      (sw_rdata_peak),
        .result_valid  (result_valid),
        .result_metric (result_metric),
        .result_timing (result_timing),
        .result_inc    (result_inc),
        .result_pass   (result_pass),
        .search_meta   (search_meta),
        .merge_taken   (merge_taken),
        .best_valid    (best_valid),
        .best_beam     (best_beam),
        .best_search   (best_search),
        .best_hyp      (best_hyp),
        .best_timing   (best_timing),
        .best_metric   (best_metric),
        .best_inc      (best_inc),
        .sweeping      (peak_sweeping)
    );

    history u_history (
        .clk          (core_gated_clk),
        .srst_n       (core_srst_n),
        .block_rst_n  (block_rst_n),
        .sw_req_hist  (sw_req_hist),
        .sw_write     (sw_write),
        .sw_select    (sw_select),
        .sw_index     (sw_index),
        .sw_wdata     (sw_wdata),
        .sw_ack       (sw_ack_hist),
        .sw_refused   (sw_refused_hist),
        .sw_rdata     (sw_rdata_hist),
        .filter_shift (filter_shift),
        .best_valid   (best_valid),
        .best_beam    (best_beam),
        .best_search  (best_search),
        .best_hyp     (best_hyp),
        .best_timing  (best_timing),
        .best_metric  (best_metric),
        .best_inc     (best_inc),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (report_ready),
        .report_push  (report_push),
        .sweeping     (history_sweeping)
    );

    scheduler u_scheduler (
        .clk           (core_gated_clk),
        .block_rst_n   (block_rst_n),
        .srst_n        (core_srst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .watchdog_extra (watchdog_extra),
        .push_valid    (push_valid),
        .push_beam     (push_beam),
        .queue_full    (queue_full),
        .queue_count   (queue_count),
        .lookup_valid  (lookup_valid),
        .lookup_beam   (lookup_beam),
        .lookup_done   (lookup_done),
        .lookup_freq   (lookup_freq),
        .tune_req      (tune_req),
        .tune_beam     (tune_beam),
        .tune_freq     (tune_freq),
        .tune_ack      (tune_ack),
        .arm           (arm),
        .filled        (filled),
        .arm_echo      (arm_echo),
        .heartbeat     (heartbeat),
        .resumed       (resumed),
        .search_valid  (search_valid),
        .search_buffer (search_buffer),
        .search_beam   (search_beam),
        .search_number (search_number),
        .search_take   (search_take),
        .report_push   (report_push),
        .buffer0_state (buffer0_state),
        .buffer1_state (buffer1_state),
        .searching     (searching),
        .tuning        (tuning),
        .next_search   (next_search),
        .dropped_count (dropped_count),
        .dropped_last  (dropped_last),
        .discard       (discard),
        .busy          (scheduler_busy)
    );

    // report bits 21:19 carry metric bits 31:29, which are always 0
    report_out #(
        .ZERO_FIRST (19),
        .ZERO_BITS  (3)
    ) u_report_out (
        .clk          (core_gated_clk),
        .block_rst_n  (block_rst_n),
        .scan_en      (scan_en),
        .stopping     (stopping),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (report_ready),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data),
        .rpt_ready    (rpt_ready),
        .report_count (report_count),
        .reported     (reported)
    );

    config_regs #(
        .LANES (LANES)
    ) u_config_regs (
        .clk               (core_gated_clk),
        .block_rst_n       (block_rst_n),
        .srst_n            (core_srst_n),
        .scan_en           (scan_en),
        .stopping          (stopping),
        .core_req          (core_req),
        .core_tag          (core_tag),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_wdata        (core_wdata),
        .core_ack          (core_ack),
        .core_ack_tag      (core_ack_tag),
        .core_error        (core_error),
        .core_rdata        (core_rdata),
        .bridge_busy       (bridge_busy),
        .enable            (enable),
        .filter_shift      (filter_shift),
        .watchdog_extra    (watchdog_extra),
        .push_valid        (push_valid),
        .push_beam         (push_beam),
        .queue_full        (queue_full),
        .queue_count       (queue_count),
        .searching         (searching),
        .buffer0_state     (buffer0_state),
        .buffer1_state     (buffer1_state),
        .sweeping          (peak_sweeping),
        .tuning            (tuning),
        .report_count      (report_count),
        .next_search       (next_search),
        .dropped_count     (dropped_count),
        .dropped_last      (dropped_last),
        .reported          (reported),
        .discard           (discard),
        .sw_req_search     (sw_req_search),
        .sw_req_peak       (sw_req_peak),
        .sw_req_hist       (sw_req_hist),
        .sw_write          (sw_write),
        .sw_select         (sw_select),
        .sw_index          (sw_index),
        .sw_wdata          (sw_wdata),
        .sw_ack_search     (sw_ack_search),
        .sw_refused_search (sw_refused_search),
        .sw_rdata_search   (sw_rdata_search),
        .sw_ack_peak       (sw_ack_peak),
        .sw_refused_peak   (sw_refused_peak),
        .sw_rdata_peak     (sw_rdata_peak),
        .sw_ack_hist       (sw_ack_hist),
        .sw_refused_hist   (sw_refused_hist),
        .sw_rdata_hist     (sw_rdata_hist)
    );

endmodule
