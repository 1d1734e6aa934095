module request_queue (
    input  logic       clk,
    input  logic       block_rst_n,
    input  logic       push,
    input  logic [5:0] push_beam,
    input  logic       pop,
    output logic [5:0] head_beam,
    output logic [3:0] count,
    output logic       full,
    output logic       empty
);

    logic [5:0] entries [8];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic       write_enable;
    logic       read_enable;

    // the register end refuses a push to a full queue, and the queue drops one as well
    assign write_enable = push && !full;
    assign read_enable = pop && !empty;

    assign full = count[3];
    assign empty = (count == 4'd0);
    assign head_beam = entries[read_pointer];

    // storage
    always_ff @(posedge clk) begin
        if (write_enable) begin
            entries[write_pointer] <= push_beam;
        end
    end

    // pointers and count
    always_ff @(posedge clk or negedge block_rst_n) begin
        if (!block_rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (write_enable) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (write_enable && !read_enable) begin
                count <= count + 4'd1;
            end else if (read_enable && !write_enable) begin
                count <= count - 4'd1;
            end
        end
    end

endmodule
