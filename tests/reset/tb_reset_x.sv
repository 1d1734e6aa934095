`timescale 1ns / 1ps

module tb_reset_x;

    localparam real CORE_PERIOD = 7.8125;
    localparam real SMP_PERIOD = 32.552;
    localparam real FAB_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real RESET_TIME = 500.0;
    localparam int RUN_CYCLES = 1000;
    localparam int OUTPUTS = 9;
    localparam int CONTROLS = 5;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        resets_n = 1'b0;
    logic        released = 1'b0;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        stop_ack;
    logic        tune_req;
    logic [5:0]  tune_beam;
    logic [23:0] tune_freq;
    logic [15:0] scan_out;

    // control outputs first, the rest are reported only
    string names [OUTPUTS] = '{"rpt_valid", "stop_ack", "tune_req", "ahb_hreadyout", "ahb_hresp",
                               "rpt_data", "tune_beam", "tune_freq", "ahb_hrdata"};
    logic  unknown [OUTPUTS];
    real   first_known [OUTPUTS];
    real   first_unknown [OUTPUTS];
    int    unknown_samples [OUTPUTS];
    int    samples;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    // The neighbor is never ready, so that a report register without reset stays unknown
    // instead of being cleared by the handshake.
    ortler_nbm dut (
        .core_clk      (core_clk),
        .smp_clk       (smp_clk),
        .fab_clk       (fab_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (resets_n),
        .smp_rst_n     (resets_n),
        .fab_rst_n     (resets_n),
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
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always_comb begin
        unknown[0] = $isunknown(rpt_valid);
        unknown[1] = $isunknown(stop_ack);
        unknown[2] = $isunknown(tune_req);
        unknown[3] = $isunknown(ahb_hreadyout);
        unknown[4] = $isunknown(ahb_hresp);
        unknown[5] = $isunknown(rpt_data);
        unknown[6] = $isunknown(tune_beam);
        unknown[7] = $isunknown(tune_freq);
        unknown[8] = $isunknown(ahb_hrdata);
    end

    task automatic sample();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!unknown[index] && first_known[index] < 0.0) begin
                first_known[index] = $realtime;
            end
            if (released && unknown[index]) begin
                if (unknown_samples[index] == 0) begin
                    first_unknown[index] = $realtime;
                end
                unknown_samples[index]++;
            end
        end
        if (released) begin
            samples++;
        end
    endtask

    // outputs are read in the middle of every core and fabric cycle
    always @(negedge core_clk) begin
        sample();
    end

    always @(negedge fab_clk) begin
        sample();
    end

    initial begin
        int failed;

        samples = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            first_known[index] = -1.0;
            first_unknown[index] = -1.0;
            unknown_samples[index] = 0;
        end

        // block reset from an unknown start, then a run past the table sweeps
        #(RESET_TIME);
        resets_n = 1'b1;
        released = 1'b1;
        repeat (RUN_CYCLES) begin
            @(posedge core_clk);
        end
        #(CORE_PERIOD / 2.0);

        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            string verdict;
            string known;
            if (unknown_samples[index] == 0) begin
                verdict = "ok";
            end else if (index < CONTROLS) begin
                verdict = "FAIL";
                failed++;
            end else begin
                verdict = "info";
            end
            known = (first_known[index] < 0.0) ? "never known" : $sformatf("known from %0.3f ns", first_known[index]);
            if (unknown_samples[index] == 0) begin
                $display("%s %s: %s, never unknown after the release", verdict, names[index], known);
            end else begin
                $display("%s %s: %s, unknown in %0d of %0d samples after the release, first at %0.3f ns",
                         verdict, names[index], known, unknown_samples[index], samples, first_unknown[index]);
            end
        end
        $display("after %0d core cycles: rpt_valid %b stop_ack %b tune_req %b ahb_hreadyout %b ahb_hresp %b",
                 RUN_CYCLES, rpt_valid, stop_ack, tune_req, ahb_hreadyout, ahb_hresp);
        $display("after %0d core cycles: rpt_data %h tune_beam %h tune_freq %h ahb_hrdata %h",
                 RUN_CYCLES, rpt_data, tune_beam, tune_freq, ahb_hrdata);

        if (failed == 0 && samples > 0) begin
            $display("PASS tb_reset_x: no control output unknown in %0d samples after the release", samples);
        end else begin
            $error("FAIL tb_reset_x: %0d control outputs unknown after the release", failed);
        end
        $finish;
    end

endmodule
