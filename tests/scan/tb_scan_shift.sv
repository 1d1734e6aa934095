`timescale 1ns / 1ps

module tb_scan_shift;

    import scan_chain_map::*;

    localparam real SCAN_PERIOD = 40.0;
    localparam int WALK = 4 * CHAINS;
    localparam int SHIFTS = 2 * LONGEST + WALK;
    localparam int REPORTED = 5;

    logic        scan_clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        stop_ack;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;

    logic [LONGEST-1:0] state [CHAINS];
    logic               pattern [CHAINS][SHIFTS];

    int errors [CHAINS];
    int compared;

    // functional clocks stay low, and the resets are held asserted to show that shift mode
    // overrides them
    ortler_nbm dut (
        .core_clk      (1'b0),
        .smp_clk       (1'b0),
        .fab_clk       (1'b0),
        .scan_clk      (scan_clk),
        .core_rst_n    (1'b0),
        .smp_rst_n     (1'b0),
        .fab_rst_n     (1'b0),
        .iq_i          (12'd0),
        .iq_q          (12'd0),
        .iq_valid      (1'b0),
        .iq_slot       (1'b0),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (32'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .stop_req      (1'b0),
        .stop_ack      (stop_ack),
        .tune_req      (tune_req),
        .tune_beam     (tune_beam),
        .tune_freq     (tune_freq),
        .tune_ack      (1'b0),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_chain_state u_state (
        .state (state)
    );

    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    task automatic mismatch(input int chain, input string message);
        if (errors[chain] < REPORTED) begin
            $display("FAIL chain %0d: %s", chain, message);
        end
        errors[chain]++;
    endtask

    initial begin
        logic [31:0] lfsr;
        int total;

        compared = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
        end

        // pattern: a one walking across the chains, then a pseudo-random sequence of each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);
            for (int shift = 0; shift < SHIFTS; shift++) begin
                if (shift < WALK) begin
                    pattern[chain][shift] = (shift % CHAINS == chain);
                end else begin
                    pattern[chain][shift] = lfsr[0];
                    lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
                end
            end
        end

        // scan_in changes and the chains are read 10 ns after each rising edge: bit n of the
        // pattern enters at edge n + 1, and register p holds it after edge n + 1 + p.
        // Every register of the design takes the rising edge. Falling-edge registers, which the
        // stitching puts at the head of a chain, would pass a bit on one edge early and fail here.
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (int edges = 1; edges <= SHIFTS; edges++) begin
            @(posedge scan_clk);
            #(SCAN_PERIOD / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= LENGTH[chain]) begin
                    compared++;
                    if (scan_out[chain] !== pattern[chain][edges - LENGTH[chain]]) begin
                        mismatch(chain, $sformatf("scan_out after %0d edges is %b, expected %b", edges,
                                                  scan_out[chain], pattern[chain][edges - LENGTH[chain]]));
                    end
                end
                for (int position = 0; position < LENGTH[chain] && position < edges; position++) begin
                    compared++;
                    if (state[chain][position] !== pattern[chain][edges - 1 - position]) begin
                        mismatch(chain, $sformatf("register %0d after %0d edges holds %b, expected %b", position,
                                                  edges, state[chain][position], pattern[chain][edges - 1 - position]));
                    end
                end
                if (edges < SHIFTS) begin
                    scan_in[chain] = pattern[chain][edges];
                end
            end
        end

        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            total += errors[chain];
            $display("chain %2d  length %5d  mismatches %5d", chain, LENGTH[chain], errors[chain]);
        end
        if (total == 0 && compared > 0) begin
            $display("PASS tb_scan_shift: %0d shifts, %0d bits compared", SHIFTS, compared);
        end else begin
            $error("FAIL tb_scan_shift: %0d mismatches in %0d bits", total, compared);
        end
        $finish;
    end

endmodule
