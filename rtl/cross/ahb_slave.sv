module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bridge_rst_n,

    input  logic        ahb_hsel,
    input  logic [19:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    input  logic        core_stopped,
    input  logic        core_in_reset,
    input  logic        smp_in_reset,

    output logic        core_req,
    output logic [1:0]  core_tag,
    output logic        core_write,
    output logic [19:0] core_address,
    output logic [31:0] core_wdata,
    input  logic        core_ack,
    input  logic [1:0]  core_ack_tag,
    input  logic        core_error,
    input  logic [31:0] core_rdata,

    output logic        smp_req,
    output logic [1:0]  smp_tag,
    output logic [19:0] smp_address,
    input  logic        smp_ack,
    input  logic [1:0]  smp_ack_tag,
    input  logic        smp_error,
    input  logic [31:0] smp_rdata
);

    // an unanswered access ends in ERROR in the 16th cycle of its data phase
    localparam logic [3:0] TIMEOUT_COUNT = 4'd13;

    // A held access is forwarded only up to these counts, so that the far end's answer still
    // comes before the timeout (reset and clock-stop specification, section AHB timeout).
    localparam logic [3:0] CORE_FORWARD_LAST = 4'd4;
    localparam logic [3:0] SMP_FORWARD_LAST = 4'd1;

    typedef enum logic [2:0] {
        BUS_IDLE,
        BUS_HOLD_CORE,
        BUS_WAIT_CORE,
        BUS_HOLD_SMP,
        BUS_WAIT_SMP,
        BUS_ERROR_FIRST,
        BUS_ERROR_SECOND
    } bus_state_t;

    bus_state_t bus_state;
    logic       ready_out;
    logic [3:0] wait_count;
    logic [2:0] fresh_count;

    logic stopped_sync;
    logic core_reset_sync;
    logic smp_reset_sync;
    logic core_ack_sync;
    logic smp_ack_sync;

    logic        address_phase;
    logic        replay_seen;
    logic        replay;
    logic        start;
    logic        access;
    logic        legal_size;
    logic        register_window;
    logic        uw_window;
    logic        hyp_window;
    logic        peak_window;
    logic        hist_window;
    logic        buffer_window;
    logic        status_window;
    logic        core_target;
    logic        smp_target;
    logic [19:0] phase_address;
    logic        phase_write;
    logic        phase_core;
    logic        phase_smp;
    logic [19:0] access_address;
    logic        access_write;
    logic        access_core;
    logic        access_smp;
    logic        fresh;
    logic        smp_open;
    logic        core_refused;
    logic        smp_refused;
    logic        core_ready;
    logic        smp_ready;
    logic        core_held_forward;
    logic        smp_held_forward;
    logic        core_forward;
    logic        smp_forward;
    logic        core_answer;
    logic        smp_answer;
    logic        timeout;

    // status and acknowledge synchronizers
    // These run through the fabric reset, so that the first access after it sees the
    // present state of the other domains.
    sync_bit u_stopped_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_stopped),
        .q     (stopped_sync)
    );

    sync_bit u_core_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_in_reset),
        .q     (core_reset_sync)
    );

    sync_bit u_smp_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (smp_in_reset),
        .q     (smp_reset_sync)
    );

    sync_bit u_core_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_ack),
        .q     (core_ack_sync)
    );

    sync_bit u_smp_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (smp_ack),
        .q     (smp_ack_sync)
    );

    // first cycles after the fabric reset
    // After a block reset the other domains leave their reset a few fabric cycles after this
    // one, so an access in these cycles waits for their status instead of ending in ERROR.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_count <= 3'd7;
        end else if (fresh_count != 3'd0) begin
            fresh_count <= fresh_count - 3'd1;
        end
    end

    assign fresh = (fresh_count != 3'd0);

    // address phase decode
    assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign start = rst_n && address_phase
                   && ((bus_state == BUS_IDLE) || (bus_state == BUS_ERROR_SECOND));
    assign legal_size = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);

    assign register_window = (ahb_haddr[19:6] == 14'd0);
    assign uw_window = (ahb_haddr[19:16] == 4'h1) && (ahb_haddr[15:10] == 6'd0);
    assign hyp_window = (ahb_haddr[19:16] == 4'h2) && (ahb_haddr[15:12] == 4'd0);
    assign peak_window = (ahb_haddr[19:16] == 4'h3) && (ahb_haddr[15:13] == 3'd0);
    assign hist_window = (ahb_haddr[19:16] == 4'h4) && (ahb_haddr[15:13] == 3'd0)
                         && (ahb_haddr[12:11] != 2'd3);
    assign buffer_window = (ahb_haddr[19:16] == 4'h5) && (ahb_haddr[15:14] == 2'd0)
                           && !ahb_haddr[12];
    assign status_window = (ahb_haddr[19:3] == 17'h0B000);

    assign core_target = legal_size
                         && (register_window || uw_window || hyp_window || peak_window || hist_window);
    assign smp_target = legal_size && (buffer_window || status_window);

    // address phase register
    // The synchronized fabric reset is released two edges after the pin, one edge after the
    // master's first address phase. An address phase taken on the last edge in reset is served
    // in the next cycle, with ahb_hreadyout held low meanwhile.
    always_ff @(posedge clk) begin
        if (start || (!rst_n && address_phase)) begin
            phase_address <= ahb_haddr;
            phase_write <= ahb_hwrite;
            phase_core <= core_target;
            phase_smp <= smp_target;
        end
        replay_seen <= !rst_n && address_phase;
    end

    assign replay = replay_seen && rst_n;
    assign access = start || replay;

    assign access_address = replay ? phase_address : ahb_haddr;
    assign access_write = replay ? phase_write : ahb_hwrite;
    assign access_core = replay ? phase_core : core_target;
    assign access_smp = replay ? phase_smp : smp_target;

    // refusals at the address phase
    // An unanswered core access refuses the next one, except in the first cycles after the
    // fabric reset, where the next one waits for the answer to an access that the reset cut.
    // While the block reset holds the bridge ends, the far domains report themselves in reset
    // (the core until its release, the sample side until its bridge end is released), and the
    // fabric side's own ends are held by bridge_rst_n.
    assign core_refused = stopped_sync || ((core_reset_sync || !bridge_rst_n || core_req) && !fresh);

    // the sample bridge toggles, so an answered access leaves it idle at once
    assign smp_open = (smp_req != smp_ack_sync);
    assign smp_refused = ((smp_reset_sync || !bridge_rst_n) && !fresh) || smp_open || access_write;

    // forwarding
    // An access is forwarded only when both ends of its bridge are out of reset, so that the
    // request always changes and only the acknowledge of that request answers it.
    assign core_ready = bridge_rst_n && !core_req && !core_ack_sync && !core_reset_sync;
    assign smp_ready = bridge_rst_n && !smp_open && !smp_reset_sync;
    assign core_held_forward = (bus_state == BUS_HOLD_CORE) && core_ready && (wait_count <= CORE_FORWARD_LAST);
    assign smp_held_forward = (bus_state == BUS_HOLD_SMP) && smp_ready && (wait_count <= SMP_FORWARD_LAST);
    assign core_forward = core_held_forward
                          || (access && access_core && !core_refused && core_ready && !access_write);
    assign smp_forward = smp_held_forward || (access && access_smp && !smp_refused && smp_ready);

    assign core_answer = core_req && core_ack_sync && (core_ack_tag == core_tag);
    assign smp_answer = !smp_open && (smp_ack_tag == smp_tag);
    assign timeout = (wait_count >= TIMEOUT_COUNT);

    // bus response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
            ready_out <= 1'b1;
            ahb_hresp <= 1'b0;
            wait_count <= 4'd0;
        end else begin
            wait_count <= wait_count + 4'd1;

            case (bus_state)
                BUS_IDLE, BUS_ERROR_SECOND: begin
                    ready_out <= 1'b1;
                    ahb_hresp <= 1'b0;
                    bus_state <= BUS_IDLE;
                    wait_count <= 4'd0;
                    if (access) begin
                        ready_out <= 1'b0;
                        // a replayed access had its address phase one cycle earlier
                        wait_count <= replay ? 4'd1 : 4'd0;
                        if (access_core && !core_refused) begin
                            bus_state <= core_forward ? BUS_WAIT_CORE : BUS_HOLD_CORE;
                        end else if (access_smp && !smp_refused) begin
                            bus_state <= smp_forward ? BUS_WAIT_SMP : BUS_HOLD_SMP;
                        end else begin
                            ahb_hresp <= 1'b1;
                            bus_state <= BUS_ERROR_FIRST;
                        end
                    end
                end

                BUS_HOLD_CORE: begin
                    if (core_held_forward) begin
                        bus_state <= BUS_WAIT_CORE;
                    end else if (timeout) begin
                        ahb_hresp <= 1'b1;
                        bus_state <= BUS_ERROR_FIRST;
                    end
                end

                BUS_HOLD_SMP: begin
                    if (smp_held_forward) begin
                        bus_state <= BUS_WAIT_SMP;
                    end else if (timeout) begin
                        ahb_hresp <= 1'b1;
                        bus_state <= BUS_ERROR_FIRST;
                    end
                end

                BUS_WAIT_CORE: begin
                    if (core_answer) begin
                        ready_out <= !core_error;
                        ahb_hresp <= core_error;
                        bus_state <= core_error ? BUS_ERROR_FIRST : BUS_IDLE;
                    end else if (timeout) begin
                        ahb_hresp <= 1'b1;
                        bus_state <= BUS_ERROR_FIRST;
                    end
                end

                BUS_WAIT_SMP: begin
                    if (smp_answer) begin
                        ready_out <= !smp_error;
                        ahb_hresp <= smp_error;
                        bus_state <= smp_error ? BUS_ERROR_FIRST : BUS_IDLE;
                    end else if (timeout) begin
                        ahb_hresp <= 1'b1;
                        bus_state <= BUS_ERROR_FIRST;
                    end
                end

                default: begin
                    ready_out <= 1'b1;
                    bus_state <= BUS_ERROR_SECOND;
                end
            endcase
        end
    end

    assign ahb_hreadyout = ready_out && !replay;

    always_ff @(posedge clk) begin
        if ((bus_state == BUS_WAIT_CORE) && core_answer) begin
            ahb_hrdata <= core_rdata;
        end else if ((bus_state == BUS_WAIT_SMP) && smp_answer) begin
            ahb_hrdata <= smp_rdata;
        end
    end

    // core bridge
    // The fields load with the request and hold while it is high. A write is forwarded from
    // BUS_HOLD_CORE at the earliest one cycle after its address phase, when its data is on the bus.
    always_ff @(posedge clk) begin
        if (core_forward) begin
            core_write <= core_held_forward ? phase_write : access_write;
            core_address <= core_held_forward ? phase_address : access_address;
            core_wdata <= ahb_hwdata;
        end
    end

    // The bridge ends belong to the block reset, so that a fabric reset alone never cuts a
    // handshake: an access in flight is answered and its tag stays until the next request.
    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            core_req <= 1'b0;
            core_tag <= 2'd0;
        end else if (core_req) begin
            if (core_ack_sync) begin
                core_req <= 1'b0;
            end
        end else if (core_forward) begin
            core_req <= 1'b1;
            core_tag <= core_tag + 2'd1;
        end
    end

    // sample bridge
    always_ff @(posedge clk) begin
        if (smp_forward) begin
            smp_address <= smp_held_forward ? phase_address : access_address;
        end
    end

    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            smp_req <= 1'b0;
            smp_tag <= 2'd0;
        end else if (smp_forward) begin
            smp_req <= !smp_req;
            smp_tag <= smp_tag + 2'd1;
        end
    end

endmodule
