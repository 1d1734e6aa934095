module capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bridge_rst_n,

    input  logic [11:0] iq_i,
    input  logic [11:0] iq_q,
    input  logic        iq_valid,
    input  logic        iq_slot,

    input  logic [1:0]  arm,
    output logic [1:0]  filled,
    output logic [1:0]  arm_echo,
    output logic        heartbeat,
    input  logic        core_enable,

    output logic [3:0]  cap_a_enable,
    output logic [3:0]  cap_a_write,
    output logic [8:0]  cap_a_address0,
    output logic [8:0]  cap_a_address1,
    output logic [31:0] cap_a_wdata,
    input  logic [31:0] cap_a_rdata0,
    input  logic [31:0] cap_a_rdata1,
    input  logic [31:0] cap_a_rdata2,
    input  logic [31:0] cap_a_rdata3,

    input  logic        smp_req,
    input  logic [1:0]  smp_tag,
    input  logic [19:0] smp_address,
    output logic        smp_ack,
    output logic [1:0]  smp_ack_tag,
    output logic        smp_error,
    output logic [31:0] smp_rdata
);

    localparam logic [31:0] STATUS_ID = 32'h534D_5000;

    // Of the word read, bits 31:26, 15:13 and 11:5 are 0 or copy bit 12, the identifier flag,
    // in both answers, so the register holds bit 12 and the two fields that vary.
    typedef struct packed {
        logic       id;
        logic [9:0] high;
        logic [4:0] low;
    } status_t;

    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic        sample_valid;
    logic        slot;

    logic [1:0]  arm_sync;
    logic        enable_sync;

    logic [1:0]  free;
    logic        slot_taken;
    logic        slot_buffer;
    logic        sample_taken;
    logic        write_buffer;
    logic        capturing;
    logic        capture_buffer;
    logic        abort;
    logic [9:0]  sample_count;
    logic [3:0]  write_enable;
    logic [8:0]  write_address;
    logic [11:0] write_i;
    logic [11:0] write_q;
    logic [1:0]  finishing;

    logic        request_sync;
    logic [1:0]  settle;
    logic        accept;
    logic        status_access;
    logic        read_buffer;
    logic [1:0]  read_memory;
    logic        refuse;
    logic        read_now;
    logic        answer_pending;
    logic        answer_status;
    logic [1:0]  answer_memory;
    logic [31:0] status_next;
    status_t     status_word;
    logic [31:0] status_rdata;
    logic [31:0] memory_rdata;

    // input registers
    always_ff @(posedge clk) begin
        sample_i <= iq_i;
        sample_q <= iq_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            slot <= 1'b0;
        end else begin
            sample_valid <= iq_valid;
            slot <= iq_slot;
        end
    end

    // core levels
    sync_bit u_arm0_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (arm[0]),
        .q     (arm_sync[0])
    );

    sync_bit u_arm1_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (arm[1]),
        .q     (arm_sync[1])
    );

    sync_bit u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_enable),
        .q     (enable_sync)
    );

    // heartbeat and grant echo
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat <= 1'b0;
            arm_echo <= 2'b00;
        end else begin
            heartbeat <= !heartbeat;
            arm_echo <= arm_sync;
        end
    end

    // capture sequence
    // A grant withdrawn during its capture aborts it, and the next grant starts again from
    // sample 0. filled rises on the edge that writes the last sample. The core takes that word
    // only after the filled synchronizer and the start of the search, at least three core
    // cycles later, and software only after the grant has fallen.
    assign free = arm_sync & ~filled;
    assign slot_taken = slot && !capturing && (free != 2'b00);
    assign slot_buffer = !free[0];
    assign sample_taken = sample_valid && (capturing || slot_taken);
    assign write_buffer = capturing ? capture_buffer : slot_buffer;
    assign abort = capturing && !arm_sync[capture_buffer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            capture_buffer <= 1'b0;
            sample_count <= 10'd0;
            write_enable <= 4'b0000;
            finishing <= 2'b00;
            filled <= 2'b00;
        end else begin
            write_enable <= 4'b0000;
            finishing <= 2'b00;

            if (slot_taken) begin
                capturing <= 1'b1;
                capture_buffer <= slot_buffer;
            end

            if (abort) begin
                capturing <= 1'b0;
                sample_count <= 10'd0;
            end else if (sample_taken) begin
                write_enable[{write_buffer, sample_count[0]}] <= 1'b1;
                sample_count <= sample_count + 10'd1;
                if (sample_count == 10'd1023) begin
                    capturing <= 1'b0;
                    finishing[write_buffer] <= 1'b1;
                end
            end

            for (int k = 0; k < 2; k++) begin
                if (!arm_sync[k]) begin
                    filled[k] <= 1'b0;
                end else if (finishing[k]) begin
                    filled[k] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sample_taken) begin
            write_address <= sample_count[9:1];
            write_i <= sample_i;
            write_q <= sample_q;
        end
    end

    // port A
    // A software read enables the macro straight from the request synchronizer, to keep
    // the answer well inside the fabric timeout. Buffer k is cap_mem 2k for the even samples
    // and cap_mem 2k + 1 for the odd ones, so that the reader can alternate between them.
    assign status_access = smp_address[15];
    assign read_buffer = smp_address[13];
    assign read_memory = {smp_address[13], smp_address[2]};
    assign refuse = enable_sync || arm_sync[read_buffer] || (capturing && (capture_buffer == read_buffer));
    assign read_now = accept && !status_access && !refuse;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            cap_a_enable[m] = write_enable[m] || (read_now && (read_memory == 2'(m)));
        end
    end

    assign cap_a_write = write_enable;
    assign cap_a_address0 = (read_now && !read_buffer) ? smp_address[11:3] : write_address;
    assign cap_a_address1 = (read_now && read_buffer) ? smp_address[11:3] : write_address;
    assign cap_a_wdata = {{4{write_i[11]}}, write_i, {4{write_q[11]}}, write_q};

    // sample end of the sample bridge
    // The request and the acknowledge toggle, one change for each access. Both belong to the block
    // reset, so a sample reset never toggles the acknowledge. It drops an answer in preparation,
    // which is taken again once the level synchronizers have refilled after the reset.
    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (smp_req),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b11;
        end else begin
            settle <= {settle[0], 1'b0};
        end
    end

    assign accept = (request_sync != smp_ack) && !answer_pending && !settle[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_pending <= 1'b0;
        end else begin
            answer_pending <= accept;
        end
    end

    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            smp_ack <= 1'b0;
        end else if (answer_pending) begin
            smp_ack <= !smp_ack;
        end
    end

    // answer fields
    // No reset clears them, and they load only with the accept of the next request, so an answer
    // that the fabric side may be taking never changes. A sample reset can cut a load short only
    // for a request that it then takes again.
    assign status_next = smp_address[2] ? STATUS_ID : {6'd0, sample_count, 11'd0, capturing, filled, arm_sync};

    always_ff @(posedge clk) begin
        if (accept) begin
            smp_ack_tag <= smp_tag;
            smp_error <= !status_access && refuse;
            answer_status <= status_access;
            answer_memory <= read_memory;
            status_word.id <= smp_address[2];
            status_word.high <= status_next[25:16];
            status_word.low <= status_next[4:0];
        end
    end

    assign status_rdata = {1'b0, status_word.id, 1'b0, status_word.id, 2'b00, status_word.high,
                           1'b0, status_word.id, 1'b0, status_word.id, 7'd0, status_word.low};

    // the macro output registers hold between reads, so the answer needs no copy
    always_comb begin
        case (answer_memory)
            2'd0: memory_rdata = cap_a_rdata0;
            2'd1: memory_rdata = cap_a_rdata1;
            2'd2: memory_rdata = cap_a_rdata2;
            default: memory_rdata = cap_a_rdata3;
        endcase
    end

    assign smp_rdata = answer_status ? status_rdata : memory_rdata;

endmodule
