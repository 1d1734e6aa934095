module clock_reset (
    input  logic core_clk,
    input  logic smp_clk,
    input  logic fab_clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic core_rst_n,
    input  logic smp_rst_n,
    input  logic fab_rst_n,
    input  logic gate_enable,
    output logic core_root_clk,
    output logic core_gated_clk,
    output logic smp_root_clk,
    output logic fab_root_clk,
    output logic block_rst_n,
    output logic core_arst_n,
    output logic core_srst_n,
    output logic core_in_reset,
    output logic core_reset_waiting,
    output logic smp_rst_n_s,
    output logic smp_in_reset,
    output logic fab_rst_n_s,
    output logic fab_block_rst_n,
    output logic smp_block_rst_n
);

    logic core_rst_n_sync;
    logic core_port_high;
    logic smp_port_high;
    logic fab_port_high;
    logic all_low;
    logic all_high;
    logic [2:0] low_history;
    logic block_reg_n;
    logic arst_reg_n;
    logic srst_reg_n;
    logic [1:0] open_cycles;
    logic release_core;
    logic smp_bridge_ready;

    // root clocks
    clock_mux u_core_mux (
        .clk0   (core_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (core_root_clk)
    );

    clock_mux u_smp_mux (
        .clk0   (smp_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (smp_root_clk)
    );

    clock_mux u_fab_mux (
        .clk0   (fab_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (fab_root_clk)
    );

    clock_gate u_core_gate (
        .clk         (core_root_clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (core_gated_clk)
    );

    // domain reset synchronizers
    reset_sync u_smp_reset (
        .clk        (smp_root_clk),
        .rst_n      (smp_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (smp_rst_n_s)
    );

    reset_sync u_fab_reset (
        .clk        (fab_root_clk),
        .rst_n      (fab_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (fab_rst_n_s)
    );

    reset_sync u_core_reset (
        .clk        (core_root_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n_sync)
    );

    // block reset detector
    sync_bit u_core_port (
        .clk   (core_root_clk),
        .rst_n (1'b1),
        .d     (core_rst_n | test_mode),
        .q     (core_port_high)
    );

    sync_bit u_smp_port (
        .clk   (core_root_clk),
        .rst_n (1'b1),
        .d     (smp_rst_n | test_mode),
        .q     (smp_port_high)
    );

    sync_bit u_fab_port (
        .clk   (core_root_clk),
        .rst_n (1'b1),
        .d     (fab_rst_n | test_mode),
        .q     (fab_port_high)
    );

    assign all_low = ~(core_port_high | smp_port_high | fab_port_high);
    assign all_high = core_port_high & smp_port_high & fab_port_high;

    always_ff @(posedge core_root_clk) begin
        low_history <= {low_history[1:0], all_low};
        if (all_low && (&low_history)) begin
            block_reg_n <= 1'b0;
        end else if (all_high) begin
            block_reg_n <= 1'b1;
        end
    end

    assign block_rst_n = block_reg_n | test_mode;

    // the block reset on the fabric and sample clocks, for the ends of the bridges
    reset_sync u_fab_block_reset (
        .clk        (fab_root_clk),
        .rst_n      (block_reg_n),
        .test_mode  (test_mode),
        .rst_n_sync (fab_block_rst_n)
    );

    reset_sync u_smp_block_reset (
        .clk        (smp_root_clk),
        .rst_n      (block_reg_n),
        .test_mode  (test_mode),
        .rst_n_sync (smp_block_rst_n)
    );

    // The sample status that the fabric side reads: in reset until both the sample domain and
    // the sample end of the bridge are out of reset. A block reset holds the sample end after the
    // sample domain has left its own reset, until all three ports are seen high.
    always_ff @(posedge smp_root_clk or negedge smp_rst_n_s) begin
        if (!smp_rst_n_s) begin
            smp_bridge_ready <= 1'b0;
        end else begin
            smp_bridge_ready <= smp_block_rst_n;
        end
    end

    assign smp_in_reset = ~smp_bridge_ready;

    // core reset release
    // The release waits for two gated edges inside the reset, so that registers with a
    // synchronous reset see a reset that arrived while the gate was closed.
    always_ff @(posedge core_root_clk) begin
        if (srst_reg_n) begin
            open_cycles <= 2'b00;
        end else if (gate_enable) begin
            open_cycles <= {open_cycles[0], 1'b1};
        end
    end

    assign release_core = open_cycles[1] & block_reg_n;

    always_ff @(posedge core_root_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            arst_reg_n <= 1'b0;
        end else if (release_core) begin
            arst_reg_n <= 1'b1;
        end
    end

    always_ff @(posedge core_root_clk) begin
        if (!core_rst_n_sync) begin
            srst_reg_n <= 1'b0;
        end else if (release_core) begin
            srst_reg_n <= 1'b1;
        end
    end

    assign core_arst_n = arst_reg_n | test_mode;
    assign core_srst_n = srst_reg_n | test_mode;
    assign core_in_reset = ~srst_reg_n;
    assign core_reset_waiting = ~srst_reg_n & ~open_cycles[1];

endmodule
