module capture_reader #(
    parameter int MAX_PASSES = 4
) (
    input  logic        clk,
    input  logic        arst_n,
    input  logic        srst_n,

    input  logic        read_start,
    input  logic        read_buffer,
    input  logic [9:0]  read_first,
    input  logic [10:0] read_count,
    input  logic [1:0]  read_passes,
    output logic        read_busy,

    output logic [3:0]  cap_b_enable,
    output logic [8:0]  cap_b_address,
    input  logic [31:0] cap_b_rdata0,
    input  logic [31:0] cap_b_rdata1,
    input  logic [31:0] cap_b_rdata2,
    input  logic [31:0] cap_b_rdata3,

    output logic        smp_valid,
    output logic        smp_first,
    output logic        smp_last,
    output logic [1:0]  smp_pass,
    output logic [15:0] smp_i,
    output logic [15:0] smp_q
);

    localparam int PASS_BITS = $clog2(MAX_PASSES);

    logic [PASS_BITS-1:0] last_pass;
    logic            buffer;
    logic [9:0]      first_index;
    logic [9:0]      index;
    logic [9:0]      pass_length;
    logic [9:0]      remaining;
    logic [1:0]      pass;
    logic            pass_open;
    logic            pass_done;
    logic            gap;
    logic            issue;
    logic [1:0]      bank;
    logic [3:0]      tag_valid;
    logic [3:0]      tag_first;
    logic [3:0]      tag_last;
    logic [3:0][1:0] tag_pass;
    logic [3:0][1:0] tag_bank;
    logic [31:0]     word;
    logic            near_valid;
    logic            near_first;
    logic            near_last;
    logic [1:0]      near_pass;
    logic [31:0]     near_word;

    assign issue = read_busy && !gap;

    // buffer k is cap_mem 2k for the even samples and cap_mem 2k + 1 for the odd ones
    assign bank = {buffer, index[0]};

    // read sequence, where read_passes = 0 stands for four passes and MAX_PASSES bounds it
    // A pass ends on a count of the samples left, and pass_done is registered one sample ahead,
    // so that neither read_first + read_count - 1 nor a compare sits in front of the index.
    always_ff @(posedge clk) begin
        if (read_start) begin
            buffer <= read_buffer;
            first_index <= read_first;
            pass_length <= 10'(read_count - 11'd1);
            remaining <= 10'(read_count - 11'd1);
            pass_done <= (read_count[9:0] == 10'd1);
            last_pass <= PASS_BITS'(read_passes - 2'd1);
            index <= read_first;
        end else if (issue) begin
            index <= pass_done ? first_index : index + 10'd1;
            remaining <= pass_done ? pass_length : remaining - 10'd1;
            pass_done <= pass_done ? (pass_length == 10'd0) : (remaining == 10'd1);
        end
    end

    // A pass of odd length ends on the parity on which the next one begins, and a macro must
    // stay idle for one cycle after each read, so one cycle without a read is put between
    // such passes.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            read_busy <= 1'b0;
            pass <= 2'd0;
            pass_open <= 1'b0;
            gap <= 1'b0;
        end else if (read_start) begin
            read_busy <= 1'b1;
            pass <= 2'd0;
            pass_open <= 1'b1;
            gap <= 1'b0;
        end else begin
            gap <= 1'b0;
            if (issue) begin
                pass_open <= pass_done;
                if (pass_done) begin
                    pass <= pass + 2'd1;
                    if (pass == 2'(last_pass)) begin
                        read_busy <= 1'b0;
                    end else begin
                        gap <= (index[0] == first_index[0]);
                    end
                end
            end
        end
    end

    // the enable is cleared on a clock edge, so a reset never cuts an access short
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            cap_b_enable <= 4'd0;
        end else begin
            cap_b_enable <= issue ? 4'd1 << bank : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        cap_b_address <= index[9:1];
    end

    // tags at the address, at the macro, one cycle on and at the read register
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            tag_valid <= 4'd0;
            tag_first <= 4'd0;
            tag_last <= 4'd0;
            tag_pass <= '0;
        end else begin
            tag_valid <= {tag_valid[2:0], issue};
            tag_first <= {tag_first[2:0], issue && pass_open};
            tag_last <= {tag_last[2:0], issue && pass_done};
            tag_pass <= {tag_pass[2:0], pass};
        end
    end

    always_ff @(posedge clk) begin
        tag_bank <= {tag_bank[2:0], bank};
    end

    always_comb begin
        case (tag_bank[3])
            2'd0: word = cap_b_rdata0;
            2'd1: word = cap_b_rdata1;
            2'd2: word = cap_b_rdata2;
            default: word = cap_b_rdata3;
        endcase
    end

    // two register stages carry the sample across the lane array
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            near_valid <= 1'b0;
            near_first <= 1'b0;
            near_last <= 1'b0;
            near_pass <= 2'd0;
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            smp_last <= 1'b0;
            smp_pass <= 2'd0;
        end else begin
            near_valid <= tag_valid[3];
            near_first <= tag_first[3];
            near_last <= tag_last[3];
            near_pass <= tag_pass[3];
            smp_valid <= near_valid;
            smp_first <= near_first;
            smp_last <= near_last;
            smp_pass <= near_pass;
        end
    end

    always_ff @(posedge clk) begin
        near_word <= word;
        smp_i <= near_word[31:16];
        smp_q <= near_word[15:0];
    end

endmodule
