module power_harness;

    timeunit 1ns;
    timeprecision 1ps;

    ortler_nbm_tb bench ();

    `include "lanes.svh"

    // the enable that a lane's clock gate would take: its own load, the reader's broadcast, and the
    // lane's pipeline until its result has been taken
    logic [LANES-1:0] lane_window;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_window
        assign lane_window[lane] = bench.dut.lane_load[lane] | bench.dut.smp_valid
            | (|bench.dut.g_lane[lane].u_lane.tag_valid) | (|bench.dut.g_lane[lane].u_lane.tag_last)
            | bench.dut.result_valid[lane];
    end

    `include "probes.svh"

    // searches, each from its reader start to the next one
    longint core_cycles = 0;
    longint searches = 0;
    longint search_cycles = 0;
    longint search_window = 0;
    longint span_cycles = 0;
    longint span_window = 0;
    longint sustained_cycles = 0;
    longint sustained_window = 0;

    always @(posedge bench.dut.core_clk) begin
        core_cycles++;
        if (bench.dut.read_start) begin
            if (searches > 0)
                $display("POWER_SEARCH %0d %0d %0d", searches, search_cycles, search_window);
            searches++;
            search_cycles = 0;
            search_window = 0;
        end
        if (searches > 0) begin
            search_cycles++;
            search_window += lane_window[0];
            span_cycles++;
            span_window += $countones(lane_window);
            if (lane_window != '0) begin
                sustained_cycles = span_cycles;
                sustained_window = span_window;
            end
        end
    end

    final begin
        if (searches > 0)
            $display("POWER_SEARCH %0d %0d %0d", searches, search_cycles, search_window);
        $display("POWER_RUN run_ns %0.1f", $realtime);
        $display("POWER_RUN core_cycles %0d", core_cycles);
        $display("POWER_RUN searches %0d", searches);
        $display("POWER_RUN sustained_cycles %0d", sustained_cycles);
        $display("POWER_RUN sustained_window %0.1f", real'(sustained_window) / LANES);
    end

endmodule
