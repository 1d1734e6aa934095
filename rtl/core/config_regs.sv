module config_regs #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        block_rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        stopping,

    input  logic        core_req,
    input  logic [1:0]  core_tag,
    input  logic        core_write,
    input  logic [19:0] core_address,
    input  logic [31:0] core_wdata,
    output logic        core_ack,
    output logic [1:0]  core_ack_tag,
    output logic        core_error,
    output logic [31:0] core_rdata,
    output logic        bridge_busy,

    output logic        enable,
    output logic [2:0]  filter_shift,
    output logic [2:0]  watchdog_extra,

    output logic        push_valid,
    output logic [5:0]  push_beam,
    input  logic        queue_full,

    input  logic [3:0]  queue_count,
    input  logic        searching,
    input  logic [1:0]  buffer0_state,
    input  logic [1:0]  buffer1_state,
    input  logic        sweeping,
    input  logic        tuning,
    input  logic [2:0]  report_count,
    input  logic [15:0] next_search,
    input  logic [15:0] dropped_count,
    input  logic [15:0] dropped_last,
    input  logic [31:0] reported,
    input  logic        discard,

    output logic        sw_req_search,
    output logic        sw_req_peak,
    output logic        sw_req_hist,
    output logic        sw_write,
    output logic [1:0]  sw_select,
    output logic [9:0]  sw_index,
    output logic [31:0] sw_wdata,
    input  logic        sw_ack_search,
    input  logic        sw_refused_search,
    input  logic [31:0] sw_rdata_search,
    input  logic        sw_ack_peak,
    input  logic        sw_refused_peak,
    input  logic [31:0] sw_rdata_peak,
    input  logic        sw_ack_hist,
    input  logic        sw_refused_hist,
    input  logic [31:0] sw_rdata_hist
);

    localparam logic [31:0] ID_VALUE = 32'h4E42_4D00 | LANES;
    localparam logic [31:0] REVISION_VALUE = 32'h0000_0401;

    localparam logic [3:0] REG_CTRL = 4'd0;
    localparam logic [3:0] REG_STATUS = 4'd1;
    localparam logic [3:0] REG_REQUEST = 4'd2;
    localparam logic [3:0] REG_NEXT_SEARCH = 4'd3;
    localparam logic [3:0] REG_DROPPED = 4'd4;
    localparam logic [3:0] REG_REPORTED = 4'd5;
    localparam logic [3:0] REG_ID = 4'd6;
    localparam logic [3:0] REG_REVISION = 4'd7;

    typedef enum logic [1:0] {
        BRIDGE_IDLE,
        BRIDGE_DECODE,
        BRIDGE_MEMORY,
        BRIDGE_ANSWER
    } bridge_step_t;

    bridge_step_t bridge_step;
    logic         req_sync;
    logic         write;
    logic [19:0]  address;
    logic [31:0]  wdata;

    logic         aligned;
    logic         register_window;
    logic [3:0]   register_offset;
    logic         uw_window;
    logic         hyp_window;
    logic         peak_window;
    logic         hist_window;
    logic         memory_window;
    logic         register_known;
    logic         register_writable;
    logic         register_error;
    logic         memory_error;
    logic [31:0]  register_rdata;
    logic [31:0]  status;
    logic [1:0]   memory_select;
    logic [9:0]   memory_index;
    logic         ctrl_written;
    logic         withdrawn;

    logic         memory_ack;
    logic         memory_refused;
    logic [31:0]  memory_rdata;

    // the fields hold while core_req is high, so only the request is synchronized
    sync_bit u_req_sync (
        .clk   (clk),
        .rst_n (block_rst_n),
        .d     (core_req),
        .q     (req_sync)
    );

    assign bridge_busy = req_sync || core_ack || (bridge_step != BRIDGE_IDLE);

    // address decode
    assign aligned = (address[1:0] == 2'd0);
    assign register_window = (address[19:6] == 14'd0);
    assign register_offset = address[5:2];
    assign uw_window = (address[19:16] == 4'h1) && (address[15:10] == 6'd0);
    assign hyp_window = (address[19:16] == 4'h2) && (address[15:12] == 4'd0);
    assign peak_window = (address[19:16] == 4'h3) && (address[15:13] == 3'd0);
    assign hist_window = (address[19:16] == 4'h4) && (address[15:13] == 3'd0) && (address[12:11] != 2'd3);
    assign memory_window = uw_window || hyp_window || peak_window || hist_window;

    assign register_known = (register_offset <= REG_REVISION);
    assign register_writable = (register_offset == REG_CTRL) || (register_offset == REG_REQUEST);
    assign register_error = !aligned
        || !register_known
        || (write && !register_writable)
        || (write && (register_offset == REG_REQUEST) && queue_full);

    assign memory_error = !aligned || !memory_window || !srst_n;

    // memory word and half, as the address map places them
    always_comb begin
        memory_select = 2'd0;
        memory_index = {2'b00, address[9:2]};
        if (hyp_window) begin
            memory_select = 2'd1;
            memory_index = address[11:2];
        end else if (peak_window) begin
            memory_select = {1'b0, address[3]};
            memory_index = {address[12:4], address[2]};
        end else if (hist_window) begin
            memory_select = address[12:11];
            memory_index = {1'b0, address[10:2]};
        end
    end

    // register read
    assign status = {
        17'd0,
        withdrawn,
        report_count,
        tuning,
        sweeping,
        buffer1_state,
        buffer0_state,
        searching,
        queue_count
    };

    always_comb begin
        case (register_offset)
            REG_CTRL: register_rdata = {20'd0, watchdog_extra, 2'd0, filter_shift, 3'd0, enable};
            REG_STATUS: register_rdata = status;
            REG_NEXT_SEARCH: register_rdata = {16'd0, next_search};
            REG_DROPPED: register_rdata = {dropped_last, dropped_count};
            REG_REPORTED: register_rdata = reported;
            REG_ID: register_rdata = ID_VALUE;
            REG_REVISION: register_rdata = REVISION_VALUE;
            default: register_rdata = 32'd0;
        endcase
    end

    // memory answer
    // The answering unit is told apart by a register of its own, so that the far-reaching
    // sw_req_* lines steer no read data.
    logic [1:0] memory_unit;

    always_comb begin
        case (memory_unit)
            2'd1: begin
                memory_ack = sw_ack_peak;
                memory_refused = sw_refused_peak;
                memory_rdata = sw_rdata_peak;
            end
            2'd2: begin
                memory_ack = sw_ack_hist;
                memory_refused = sw_refused_hist;
                memory_rdata = sw_rdata_hist;
            end
            default: begin
                memory_ack = sw_ack_search;
                memory_refused = sw_refused_search;
                memory_rdata = sw_rdata_search;
            end
        endcase
    end

    // access fields
    // Banks that load on an enable have their clock gates here rather than from synthesis, whose
    // gates behind the root gate the equivalence check does not prove.
    logic fields_clk;

    clock_gate u_fields_gate (
        .clk         (clk),
        .enable      ((bridge_step == BRIDGE_IDLE) && req_sync),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
        address <= core_address;
        wdata <= core_wdata;
    end

    assign sw_write = write;
    assign sw_wdata = wdata;
    assign push_beam = wdata[5:0];

    // withdrawn captures, where a discard wins over a clearing write in the same cycle
    assign ctrl_written = (bridge_step == BRIDGE_DECODE) && !stopping && register_window && write
        && !register_error && (register_offset == REG_CTRL);

    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            withdrawn <= 1'b0;
        end else if (discard) begin
            withdrawn <= 1'b1;
        end else if (ctrl_written && wdata[8]) begin
            withdrawn <= 1'b0;
        end
    end

    // read data of the answer
    // The register only loads in BRIDGE_DECODE for a register access or in BRIDGE_MEMORY for a
    // memory answer, so the step alone selects its data, and stopping and the address decode reach
    // only the gate.
    logic register_answer;
    logic memory_answer;
    logic rdata_clk;

    assign register_answer = (bridge_step == BRIDGE_DECODE) && !stopping && register_window;
    assign memory_answer = (bridge_step == BRIDGE_MEMORY) && memory_ack;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (register_answer || memory_answer),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            core_rdata <= 32'd0;
        end else begin
            core_rdata <= (bridge_step == BRIDGE_DECODE) ? register_rdata : memory_rdata;
        end
    end

    // bridge sequence
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            bridge_step <= BRIDGE_IDLE;
            core_ack <= 1'b0;
            core_ack_tag <= 2'd0;
            write <= 1'b0;
            core_error <= 1'b0;
            push_valid <= 1'b0;
            sw_req_search <= 1'b0;
            sw_req_peak <= 1'b0;
            sw_req_hist <= 1'b0;
            memory_unit <= 2'd0;
            sw_select <= 2'd0;
            sw_index <= 10'd0;
            enable <= 1'b0;
            filter_shift <= 3'd3;
            watchdog_extra <= 3'd0;
        end else begin
            push_valid <= 1'b0;

            // loaded in every decode step, which keeps it off the enable of the memory fields
            if (bridge_step == BRIDGE_DECODE) begin
                memory_unit <= peak_window ? 2'd1 : hist_window ? 2'd2 : 2'd0;
            end

            case (bridge_step)
                BRIDGE_IDLE: begin
                    if (req_sync) begin
                        core_ack_tag <= core_tag;
                        write <= core_write;
                        bridge_step <= BRIDGE_DECODE;
                    end
                end

                BRIDGE_DECODE: begin
                    if (stopping) begin
                        core_error <= 1'b1;
                        core_ack <= 1'b1;
                        bridge_step <= BRIDGE_ANSWER;
                    end else if (register_window) begin
                        core_error <= register_error;
                        core_ack <= 1'b1;
                        bridge_step <= BRIDGE_ANSWER;
                        if (ctrl_written) begin
                            enable <= wdata[0];
                            filter_shift <= wdata[6:4];
                            watchdog_extra <= wdata[11:9];
                        end
                        if (write && !register_error && (register_offset == REG_REQUEST)) begin
                            push_valid <= 1'b1;
                        end
                    end else if (memory_error) begin
                        core_error <= 1'b1;
                        core_ack <= 1'b1;
                        bridge_step <= BRIDGE_ANSWER;
                    end else begin
                        sw_req_search <= uw_window || hyp_window;
                        sw_req_peak <= peak_window;
                        sw_req_hist <= hist_window;
                        sw_select <= memory_select;
                        sw_index <= memory_index;
                        bridge_step <= BRIDGE_MEMORY;
                    end
                end

                BRIDGE_MEMORY: begin
                    if (memory_ack) begin
                        sw_req_search <= 1'b0;
                        sw_req_peak <= 1'b0;
                        sw_req_hist <= 1'b0;
                        core_error <= memory_refused;
                        core_ack <= 1'b1;
                        bridge_step <= BRIDGE_ANSWER;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        core_ack <= 1'b0;
                        bridge_step <= BRIDGE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
