r09: Registers kept for the pairing by name
===========================================

Synthesis keeps constant registers and registers that equal another, because the sign-off's
check against the RTL pairs registers by name. Run r09 measures what that keeping holds. It is
``make kept-registers`` at commit 6f0a535 (RTL of eb4cabf, 8 lanes), which builds the committed
synthesis in ``build/synth`` and a second one without the keeping in ``build/synth-free``, with
the same constraints and 4 threads, and then compares the register fates of the two builds. Every
register that the comparison names is also missing by name from the second netlist, and none
other is.

The registers below have a cell only because of the keeping. Constant registers are all stuck at
0. The area is that of the register cells alone, and the eight lanes are summed.

=====================  ========  =====  =============  =====  ===============
Unit                   Constant  Equal  Complementary  Total  Register area
                                                              (um2)
=====================  ========  =====  =============  =====  ===============
``g_lane[*].u_lane``   0         1005   0              1005   49,313.6
``u_capture``          13        11     0              24     1,175.7
``u_capture_reader``   1         0      0              1      49.0
``u_history``          3         0      0              3      147.0
``u_peak_merge``       61        34     0              95     4,653.9
``u_report_out``       12        0      0              12     587.9
``u_scheduler``        0         1      0              1      49.0
``u_search_control``   0         39     1              40     1,959.6
all                    90        1090   1              1181   57,935.6
=====================  ========  =====  =============  =====  ===============

In each lane the correlator's 32 line differences equal its line sums (256 in all). The other
749 equal registers of the lanes are copies of one lane's registers in the other seven: the
correlator's negate flags (448) and corrections (84), the rotator's sample copies (154),
``result_pass`` (14) and ``tag_last`` (49). Joined, such a register drives readers in every lane
region, which the layout places apart, so the area figures below may not hold after layout. The
constants are mostly metric bits of the peak merge (61) and bits of the capture status word (13).
The one complementary register is ``u_search_control.passes[1]``, joined to ``passes[0]``.

The whole netlist costs as follows. Logic excludes buffers and ties, and the slack is synthesis's
own estimate of the layout at 7.81 ns.

==========================  ============  ============  ===========
Figure                      Kept          Not kept      Difference
==========================  ============  ============  ===========
registers                   16,764        15,583        1,181
cells                       123,551       118,024       5,527 (4.5%)
logic cells                 120,028       115,044       4,984
buffers                     3,521         2,978         543
cell area (um2)             1,866,128.1   1,770,754.3   95,373.8
logic area (um2)            1,831,714.4   1,742,075.9   89,638.5
estimated setup slack (ns)  +0.29         +0.18         --
==========================  ============  ============  ===========

The netlist without the keeping was proved equal to the RTL by the project's equivalence job
(``make equiv EQUIV_NETLIST=build/synth-free/ortler_nbm.v SYNTH_DIR=build/synth-free
SYNTH_REGISTERS=free EQUIV_DIR=build/equiv-free``), which does not pair registers one to one.
The sign-off's own check against the RTL was not run on it, because the sign-off configuration
names the synthesized netlist by a fixed path, so whether that check could follow the dropped
registers is unknown. The netlist went to no layout, so the cell count after placement, scan
and repair is not known either.
