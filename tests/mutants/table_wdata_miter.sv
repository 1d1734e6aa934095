module table_wdata_miter (
    input logic        clk,
    input logic        arst_n,
    input logic        srst_n,
    input logic        block_rst_n,

    input logic        sw_req_search,
    input logic        sw_write,
    input logic [1:0]  sw_select,
    input logic [9:0]  sw_index,
    input logic [31:0] sw_wdata,

    input logic        search_valid,
    input logic        search_buffer,
    input logic [5:0]  search_beam,
    input logic [15:0] search_number,
    input logic        lookup_valid,
    input logic [5:0]  lookup_beam,
    input logic        read_busy,
    input logic        smp_first,
    input logic [1:0]  smp_pass,
    input logic        merge_taken,
    input logic        report_push,

    input logic [31:0] uw_rdata,
    input logic [63:0] hyp_rdata
);

    typedef struct packed {
        logic        sw_ack;
        logic        sw_refused;
        logic [31:0] sw_rdata;
        logic        search_take;
        logic        lookup_done;
        logic [23:0] lookup_freq;
        logic        read_start;
        logic        read_buffer;
        logic [9:0]  read_first;
        logic [10:0] read_count;
        logic [1:0]  read_passes;
        logic [63:0] lane_taps;
        logic [9:0]  window_start;
        logic [7:0]  lane_load;
        logic [31:0] lane_inc;
        logic [28:0] search_meta;
    } outputs_t;

    typedef struct packed {
        logic        uw_enable;
        logic        uw_write;
        logic [7:0]  uw_address;
        logic        hyp_enable;
        logic        hyp_write;
        logic [8:0]  hyp_address;
        logic        hyp_write_high;
        logic [31:0] table_wdata;
    } memory_pins_t;

    outputs_t     gold;
    outputs_t     mutant;
    memory_pins_t gold_pins;
    memory_pins_t mutant_pins;

    search_control u_gold (
        .clk            (clk),
        .arst_n         (arst_n),
        .srst_n         (srst_n),
        .block_rst_n    (block_rst_n),
        .sw_req_search  (sw_req_search),
        .sw_write       (sw_write),
        .sw_select      (sw_select),
        .sw_index       (sw_index),
        .sw_wdata       (sw_wdata),
        .sw_ack         (gold.sw_ack),
        .sw_refused     (gold.sw_refused),
        .sw_rdata       (gold.sw_rdata),
        .search_valid   (search_valid),
        .search_buffer  (search_buffer),
        .search_beam    (search_beam),
        .search_number  (search_number),
        .search_take    (gold.search_take),
        .lookup_valid   (lookup_valid),
        .lookup_beam    (lookup_beam),
        .lookup_done    (gold.lookup_done),
        .lookup_freq    (gold.lookup_freq),
        .read_start     (gold.read_start),
        .read_buffer    (gold.read_buffer),
        .read_first     (gold.read_first),
        .read_count     (gold.read_count),
        .read_passes    (gold.read_passes),
        .read_busy      (read_busy),
        .smp_first      (smp_first),
        .smp_pass       (smp_pass),
        .lane_taps      (gold.lane_taps),
        .window_start   (gold.window_start),
        .lane_load      (gold.lane_load),
        .lane_inc       (gold.lane_inc),
        .search_meta    (gold.search_meta),
        .merge_taken    (merge_taken),
        .report_push    (report_push),
        .uw_rdata       (uw_rdata),
        .hyp_rdata      (hyp_rdata),
        .uw_enable      (gold_pins.uw_enable),
        .uw_write       (gold_pins.uw_write),
        .uw_address     (gold_pins.uw_address),
        .hyp_enable     (gold_pins.hyp_enable),
        .hyp_write      (gold_pins.hyp_write),
        .hyp_address    (gold_pins.hyp_address),
        .hyp_write_high (gold_pins.hyp_write_high),
        .table_wdata    (gold_pins.table_wdata)
    );

    search_control_mutant u_mutant (
        .clk            (clk),
        .arst_n         (arst_n),
        .srst_n         (srst_n),
        .block_rst_n    (block_rst_n),
        .sw_req_search  (sw_req_search),
        .sw_write       (sw_write),
        .sw_select      (sw_select),
        .sw_index       (sw_index),
        .sw_wdata       (sw_wdata),
        .sw_ack         (mutant.sw_ack),
        .sw_refused     (mutant.sw_refused),
        .sw_rdata       (mutant.sw_rdata),
        .search_valid   (search_valid),
        .search_buffer  (search_buffer),
        .search_beam    (search_beam),
        .search_number  (search_number),
        .search_take    (mutant.search_take),
        .lookup_valid   (lookup_valid),
        .lookup_beam    (lookup_beam),
        .lookup_done    (mutant.lookup_done),
        .lookup_freq    (mutant.lookup_freq),
        .read_start     (mutant.read_start),
        .read_buffer    (mutant.read_buffer),
        .read_first     (mutant.read_first),
        .read_count     (mutant.read_count),
        .read_passes    (mutant.read_passes),
        .read_busy      (read_busy),
        .smp_first      (smp_first),
        .smp_pass       (smp_pass),
        .lane_taps      (mutant.lane_taps),
        .window_start   (mutant.window_start),
        .lane_load      (mutant.lane_load),
        .lane_inc       (mutant.lane_inc),
        .search_meta    (mutant.search_meta),
        .merge_taken    (merge_taken),
        .report_push    (report_push),
        .uw_rdata       (uw_rdata),
        .hyp_rdata      (hyp_rdata),
        .uw_enable      (mutant_pins.uw_enable),
        .uw_write       (mutant_pins.uw_write),
        .uw_address     (mutant_pins.uw_address),
        .hyp_enable     (mutant_pins.hyp_enable),
        .hyp_write      (mutant_pins.hyp_write),
        .hyp_address    (mutant_pins.hyp_address),
        .hyp_write_high (mutant_pins.hyp_write_high),
        .table_wdata    (mutant_pins.table_wdata)
    );

    // the bridge holds its write data while it requests
    logic        request_before = 1'b0;
    logic [31:0] wdata_before = 32'd0;

    always_ff @(posedge clk) begin
        request_before <= sw_req_search;
        wdata_before <= sw_wdata;
    end

`ifndef FREE_WDATA
    always_comb begin
        if (request_before) begin
            assume (sw_wdata == wdata_before);
        end
    end
`endif

    // a memory pin counts only where the macro takes it
    always_comb begin
        assert (mutant == gold);
        assert (mutant_pins.uw_enable == gold_pins.uw_enable);
        assert (mutant_pins.hyp_enable == gold_pins.hyp_enable);
        if (gold_pins.uw_enable) begin
            assert (mutant_pins.uw_write == gold_pins.uw_write);
            assert (mutant_pins.uw_address == gold_pins.uw_address);
            if (gold_pins.uw_write) begin
                assert (mutant_pins.table_wdata == gold_pins.table_wdata);
            end
        end
        if (gold_pins.hyp_enable) begin
            assert (mutant_pins.hyp_write == gold_pins.hyp_write);
            assert (mutant_pins.hyp_address == gold_pins.hyp_address);
            if (gold_pins.hyp_write) begin
                assert (mutant_pins.hyp_write_high == gold_pins.hyp_write_high);
                assert (mutant_pins.table_wdata == gold_pins.table_wdata);
            end
        end
    end

endmodule
