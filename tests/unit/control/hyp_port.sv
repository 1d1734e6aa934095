// hyp_mem's port under every input sequence in which the bridge keeps its protocol: a read is
// followed by an idle cycle, which the memory's read register needs to take the word on the second
// edge
module hyp_port (
    input  logic         clk,
    input  logic         arst_n,
    input  logic         srst_n,
    input  logic         block_rst_n,
    input  logic         sw_req_search,
    input  logic         sw_write,
    input  logic [1:0]   sw_select,
    input  logic [9:0]   sw_index,
    input  logic [31:0]  sw_wdata,
    input  logic         search_valid,
    input  logic         search_buffer,
    input  logic [5:0]   search_beam,
    input  logic [15:0]  search_number,
    input  logic         lookup_valid,
    input  logic [5:0]   lookup_beam,
    input  logic         read_busy,
    input  logic         smp_first,
    input  logic [1:0]   smp_pass,
    input  logic         merge_taken,
    input  logic         report_push,
    input  logic [31:0]  uw_rdata,
    input  logic [63:0]  hyp_rdata
);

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
    logic        hyp_enable;
    logic        hyp_write;

    search_control u_search_control (
        .clk            (clk),
        .arst_n         (arst_n),
        .srst_n         (srst_n),
        .block_rst_n    (block_rst_n),
        .scan_en        (1'b0),
        .sw_req_search  (sw_req_search),
        .sw_write       (sw_write),
        .sw_select      (sw_select),
        .sw_index       (sw_index),
        .sw_wdata       (sw_wdata),
        .sw_ack         (sw_ack),
        .sw_refused     (sw_refused),
        .sw_rdata       (sw_rdata),
        .search_valid   (search_valid),
        .search_buffer  (search_buffer),
        .search_beam    (search_beam),
        .search_number  (search_number),
        .search_take    (search_take),
        .lookup_valid   (lookup_valid),
        .lookup_beam    (lookup_beam),
        .lookup_done    (lookup_done),
        .lookup_freq    (lookup_freq),
        .read_start     (read_start),
        .read_buffer    (read_buffer),
        .read_first     (read_first),
        .read_count     (read_count),
        .read_passes    (read_passes),
        .read_busy      (read_busy),
        .smp_first      (smp_first),
        .smp_pass       (smp_pass),
        .lane_taps      (lane_taps),
        .window_start   (window_start),
        .lane_load      (lane_load),
        .lane_inc       (lane_inc),
        .search_meta    (search_meta),
        .merge_taken    (merge_taken),
        .report_push    (report_push),
        .uw_rdata       (uw_rdata),
        .hyp_rdata      (hyp_rdata),
        .hyp_enable     (hyp_enable),
        .hyp_write      (hyp_write)
    );

    // the bridge holds the memory select while its request is high
    logic       requested;
    logic [1:0] requested_select;

    always_ff @(posedge clk) begin
        requested <= sw_req_search;
        requested_select <= sw_select;
    end

    always_comb begin
        if (requested && sw_req_search) begin
            assume (sw_select == requested_select);
        end
    end

    logic reading;

    always_ff @(posedge clk) begin
        reading <= hyp_enable && !hyp_write;
    end

    always_comb begin
        assert (!(reading && hyp_enable));
    end

endmodule
