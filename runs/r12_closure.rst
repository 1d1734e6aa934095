r12: closing run of the interrupted-capture RTL
===============================================

Commit f33e279 holds the RTL of review case S4 and of the capture latency target, the port
buffers at their pins (r10) and the corner-scaled wire capacitance (r11). ``make route gds``
rebuilt it from synthesis in 8.8 minutes at 4 threads, with 0 router violations and 0 antenna
faults. The whole sign-off, run with ``--record``, took 14.5 minutes and ended in::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_search_cycles=2159 synth_cells=1.2363e+05 die_area_um2=6.045e+06 ...
        setup_slack_ns=0.27252 hold_slack_ns=0.065032
    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: scan shift through all 16 chains (2,406
shifts), no unknown control output after reset on the RTL and the routed netlist, the clock
check, no TopMetal2 shape, the capture latency (62.45 ns from the last sample's write edge,
limit 87.24 ns), the hand-off views and their read-back, and the equivalence check of the routed netlist.

Against r07
-----------

============================================  ==========  ==========  ===========================
Figure                                        r07         r12         Note
============================================  ==========  ==========  ===========================
setup slack, func, slow                       +0.310 ns   +0.273 ns   worse, see below
hold slack, func, fast                        +0.039 ns   +0.065 ns
hold slack, shift, fast                       +0.039 ns   +0.065 ns
hold slack, func, slow                        +0.219 ns   +0.270 ns
clock skew (sign-off figure)                  0.386 ns    0.267 ns
``core_clk`` skew, slow (clock check)         0.284 ns    0.258 ns
``core_clk`` insertion, slow (clock check)    2.068 ns    2.074 ns    6 ps worse
``scan_clk`` insertion, slow (clock check)    2.347 ns    2.362 ns    15 ps worse
``scan_clk`` skew, slow (clock check)         0.344 ns    0.258 ns
mean clock arrival, worst (sign-off)          2.275 ns    2.324 ns    49 ps later
port-register spread, worst (``scan_clk``)    0.175 ns    0.173 ns
port-register spread, ``core_clk``, slow      0.030 ns    0.032 ns    2 ps more
clock-pin slew, typical                       61 ps       57 ps
power, workload                               174.4 mW    175.0 mW    0.3% more
static drop, worst rail                       1.37 mV     1.32 mV
utilization                                   62.2%       62.4%
search cycles, worst                          2,163       2,159
============================================  ==========  ==========  ===========================

The setup slack lost 37 ps. The worst paths of r07 and r12 are both a capture memory's port B
read into its read register, which the SRAM's access time limits:

===============================================  ===============  ===============
Worst setup path                                 r07              r12
===============================================  ===============  ===============
memory, read register                            ``u_cap_mem2``,  ``u_cap_mem3``,
                                                 ``b_rdata[5]``   ``b_rdata[1]``
clock at the macro's ``B_CLK``                   2.078 ns         2.152 ns
clock slew at ``B_CLK``                          82 ps            115 ps
clock to ``B_DOUT``                              6.930 ns         6.941 ns
clock at the read register, next cycle           9.761 ns         9.808 ns
register clock against macro clock               -0.129 ns        -0.156 ns
slack                                            +0.310 ns        +0.273 ns
===============================================  ===============  ===============

The read register's clock arrives 27 ps earlier against the macro's clock than in r07, and the
slower clock edge at the macro adds 11 ps to its access time, which together make the 37 ps.
The clock insertion and mean arrival grew by 6 to 49 ps
with 754 more placed cells (the interrupted-capture logic, the port buffers at their pins and
the repair on scaled capacitance). The port-register spread on ``core_clk`` grew by 2 ps, well
inside the 0.5 ns allowed. Power rose with the cells and the longer wire (8.22 m against
8.05 m).

Five worst setup paths (func, slow)
-----------------------------------

=====================  ==================================  ========  ==========================
Start                  End                                 Slack     Limited by
=====================  ==================================  ========  ==========================
``u_cap_mem3`` port B  ``u_cap_mem3.b_rdata[1]``           +0.273    SRAM clock to output
``u_cap_mem1`` port B  ``u_cap_mem1.b_rdata[8]``           +0.279    SRAM clock to output
``u_cap_mem1`` port B  ``u_cap_mem1.b_rdata[10]``          +0.280    SRAM clock to output
``u_cap_mem1`` port B  ``u_cap_mem1.b_rdata[9]``           +0.280    SRAM clock to output
``u_cap_mem3`` port B  ``u_cap_mem3.b_rdata[0]``           +0.295    SRAM clock to output
=====================  ==================================  ========  ==========================

Each of these is a macro output into its read register, with no logic between. The worst
paths through logic, the history write select and the peak merge's select tree (+0.205 ns in
r11), have +0.295 ns or more here.

Five worst hold paths (fast corner)
-----------------------------------

=====  ==================================  ==================================  ========  ====================
Mode   Start                               End                                 Slack     Limited by
=====  ==================================  ==================================  ========  ====================
func   ``u_search_control.uw_wdata[0]``    ``u_uw_mem`` data pin               +0.065    SRAM hold time
func   ``u_search_control.uw_wdata[15]``   ``u_uw_mem`` data pin               +0.087    SRAM hold time
func   ``u_search_control.uw_wdata[4]``    ``u_uw_mem`` data pin               +0.099    SRAM hold time
func   ``u_stop_control.hold[3]``          ``u_scheduler.u_filled1_sync.meta`` +0.103    scan input, one delay
func   ``u_search_control.uw_wdata[31]``   ``u_uw_mem`` data pin               +0.109    SRAM hold time
shift  ``u_search_control.uw_wdata[0]``    ``u_uw_mem`` data pin               +0.065    SRAM hold time
shift  ``u_capture.arm_echo[0]``           ``u_scheduler.u_echo0_sync.meta``   +0.080    abutting flops
shift  ``u_capture.arm_echo[1]``           ``u_scheduler.u_echo1_sync.meta``   +0.082    abutting flops
shift  ``u_search_control.uw_wdata[15]``   ``u_uw_mem`` data pin               +0.087    SRAM hold time
shift  ``u_capture.heartbeat``             ``u_scheduler.u_heartbeat_sync``    +0.091    abutting flops
=====  ==================================  ==================================  ========  ====================

The unique-word memory's write data comes from registers beside its pins, and the macro's hold
requirement at the fast corner takes most of the short path. The path from
``u_stop_control.hold[3]`` ends on the scan input of the next flop in its chain, which the
timer also checks in functional mode, and one delay cell pads it. In shift mode every register runs
on ``scan_clk``, so the new crossings from the sample side to the scheduler become short paths
between neighbouring flops, which hold repair padded to the same margin.

Congestion at global route
--------------------------

``make congestion`` sums the tracks over the adjusted capacity (the global router's layer
adjustments) from its last report. No gcell edge lacked real tracks, and detailed routing closed
all of them.

=====================================  =====  ===========  =====  ============================
Region                                 Edges  Tracks over  Worst  r07 layout (tracks over)
=====================================  =====  ===========  =====  ============================
mouth under ``hist_mem2``              19     62           10     28
mouth ``hist_mem2`` / ``hist_mem1``    429    1,693        13     217
mouth ``hist_mem1`` / ``hist_mem0``    84     143          8      9
mouth ``hist_mem0`` / ``peak_mem1``    29     32           2      677
east margin                            109    511          9      283
whole die                              1,128  3,516        13     1,772
=====================================  =====  ===========  =====  ============================

.. image:: figures/r12_congestion.png

The picture (generated by ``make congestion``) shows the SRAMs in grey, each gcell over its
adjusted capacity in red, and the regions of the table in blue. The crowding moved from the
mouth under ``peak_mem1`` to the mouth between ``hist_mem2`` and ``hist_mem1``, where the
scheduler and configuration logic now sits beside the history logic (see the layout picture).
The nets over that mouth are mostly unnamed logic, then the history, peak merge and scheduler
units. The same pattern came out in r10 and r11, so it follows the netlist's placement and not
the port buffers or the scaled capacitance.

Next
----

- Keep the scheduler and configuration logic out of the history channels with a soft placement
  blockage or a region, and judge it at global route by this table.
- Balance each capture memory's ``B_CLK`` against its read registers and sharpen the clock edge
  at the macro, which would return the 37 ps.
- Time the clock check on the corner-scaled extraction too; it still reads the nominal SPEF.
