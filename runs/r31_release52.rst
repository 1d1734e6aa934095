r31: release 5.2, the AHB port during a block reset in steps
============================================================

Release 5.1 (commit fbcf3e5) answered a sample read with the answer of an earlier read, OKAY,
when the read came while the block reset still held the handshake ends of the bridges but the
sample and fabric domains had already left their own resets. The fabric side decided the sample
forward from the sample domain's own reset status, so it forwarded the read while
``fab_block_rst_n`` held ``smp_req`` and ``smp_tag`` at 0. The request never toggled, and the
sample end's answer fields, which have no reset, were taken as the answer whenever their tag was
0, that is after four, eight or more sample reads since the previous block reset. Release 5.2
mends it in ``clock_reset`` and ``ahb_slave`` and lays the block out again on release 5.1's
outline and pins (design review, case K1).

Bench first
-----------

``tb_block_reset`` (the top at 128 and 160 MHz, 8 and 10 lanes, 2,904 cases a run) was written
from the interface manual before the mend was judged. On release 5.1's RTL each run failed
(``make block-reset-release``): 801 failed checks at 128 MHz and 792 at 160 MHz, every printed
one a read of 0x58000 ending OKAY with 0x534D_5000 after four sample reads, in the orders where
``smp_rst_n`` rises before the block reset ends. For example::

    FAIL fab and smp, then core, sample reads: ports up at +0.0/+0.0/+24.9 ns (fab/smp/core),
    4 sample reads before, from edge 3, read 0x58000 (address phase 998310.0 ns) OKAY with
    0x534d5000, expected 0x00000000

With one to three reads before, the same reads ended in ERROR by the 16th cycle.

The mend
--------

The sample domain reports itself in reset until its end of the bridge is released: a register
on ``smp_clk`` (``smp_bridge_ready``), cleared by the sample reset and loaded from
``smp_block_rst_n``, drives ``smp_in_reset``. The AHB slave forwards no access while its own
bridge ends are held (``bridge_rst_n`` in both ready terms) and refuses one after its first seven
cycles. The core was already held by its own reset status, which falls only after the block
reset, so the second term changes no simulated case. On the mended RTL the four runs made
54,480 and 54,584 reads with no failed check, and the release 5.1 benches (``tb_ahb_reset``,
``tb_capture_answer``), the answer-time bench and the sign-off's bench passed as before. The
crossing entry of the status levels names the new register.

Layout
------

====================================  =========  ============  ================  =================
Layout                                Placed     Global route  Routed (flow)     Sign-off
====================================  =========  ============  ================  =================
release 5.1 (r30)                     +0.140     --            +0.070 / +0.073   +0.067 / +0.071
release 5.2, first route              -0.382     -0.217        +0.106 / +0.076   parasitics failed
release 5.2, third route of spares    -0.382     -0.217        +0.106 / +0.076   +0.107 / +0.070
====================================  =========  ============  ================  =================

Setup and worst hold in ns.

Placement. The new netlist placed
``u_search_control.count_length`` 800 um from the count compare that it feeds, between the beam
table's read side in the north-west and the capture reader in the south-west, and the 11-bit
compare read -0.382 ns, 0.07 ns past the 5% target. No flow setting changed, and the repair after
the tree closes the path; ``flow/slack_pending`` lists it. The worst routed path is a
``hist_mem0`` read, as in release 5.1.

Split net. The first sign-off failed its parasitics check on ``spare_46_tielo3_net``, the tie net
of a spare cluster, which its extraction read in pieces. The route stage had found five shapes at
Metal2 (406.080, 701.400), on a pin of ``spare_46_o21ai``, routed the net again and drawn the same
point. A third route with that point blocked left two shorts with the blockage, since the pin's
access lies there, and a move by up to 40 sites found no room in the row. The stage now moves
such a spare cell by the fewest free sites, or mirrors it in place where the row is full, and
routes its nets a third time: ``spare_03_nand0`` moved by one site and ``spare_46_oai0`` was
mirrored, with 0 router violations. An OpenROAD extraction of the first route reported
``spare_46_tielo3/L_LO`` partly annotated, and of the new route none.

Hand-off parasitics
-------------------

The hand-off SPEF came from the router's extraction, which on release 5.1's layout put 7.8% more
capacitance on the median clock net than the sign-off's (35% of the flow's clock capacitance as
coupling, against 3%). Defining a process corner and raising the coupling threshold changed
nothing, and the pin access patches, already left out, did not close the gap. OpenROAD, the sign-off's extractor, wrote the sign-off's SPEF
byte for byte from line 4 at all three corners, and ``make parasitics-check`` on release 5.1's
layout went from -5.9..+10.6 ps (23 sinks beyond 10 ps) to 0.0 ps. On release 5.2::

    note clock   C   3475 nets  flow     57.173 pF  sign-off     57.173 pF  ratio 1.000
    ok   func  slow sink arrival +0.0 ps at most, limit 10, 0 arrivals beyond
    ok   shift slow sink arrival +0.0 ps at most, limit 10, 0 arrivals beyond
    parasitics check slow: passed

Register access latency
-----------------------

The interface manual gave a register write 6 to 7 data cycles, but 2 of 132 writes of ``CTRL`` at
160 MHz took 5. The derivation in the reset and clock-stop specification gives reads 4 to 6 at
160 MHz and 5 to 6 at 128 MHz and writes one more, when no synchronizer resolves late, and up to
one more cycle at 160 MHz and two at 128 MHz with late synchronizers. A phase sweep of 13,824
accesses matched it, and copies of the RTL with each synchronizer made late grew exactly as
derived. ``ahb_latency_tb`` now sweeps the phases with the root gate open and closed and runs
at both clocks; it fails on copies with the core answer taken one fabric cycle late or a read's
immediate forward held back.

Sign-off
--------

In the development build (commit 4141746)::

    SIGNOFF FAIL ortler_nbm (not signed off): 29 passed; failed: record

The record compares the figures of ``runs/signoff.csv``, which are release 5.1's, and failed on
the excepted endpoints alone (1,087 against 1,088). Every other check passed, and so did the
project's checks after the sign-off: clock trees, hand-off parasitics, gate paths and the timing
range (413,160 register endpoint figures within 0.004 ps of the sign-off).

A clean clone of commit 4141746 with an empty ``build/`` and ``HOME`` rebuilt the layout byte
for byte (DEF md5 f94757cb, as the development build and ``make ci``'s clone) and gave, with
``--record``, in 45 minutes beside ``make ci``::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project's check after it passed. ``make signoff-release`` in that clone gave ``SIGNOFF
FAIL ortler_nbm (not signed off): 29 passed; failed: mutants`` in 21 minutes. ``make ci`` passed
in the second clean clone with an empty ``HOME`` in 16.8 minutes (layout lane 15.0, checks lane
16.7), and ``make handoff`` there read the views back with ``RELEASE`` naming release 5.2.
``make signoff-extra`` in the first clone gave ``SIGNOFF PASS ortler_nbm: 30 passed`` in 91
minutes, the kit's extra DRC rules clean. ``make ci`` passed again on commit ebe5020, which
changes documents, records and a Makefile comment, in 22.2 minutes beside it.

=================================  ==================  ==================================
Figure                             Release 5.1 (r30)   Release 5.2
=================================  ==================  ==================================
setup, func, slow, 6.25 ns         +0.067 ns           +0.107 ns (``hist_mem0`` read)
setup at 7.8125 ns (timing range)  +1.630 ns           +1.670 ns
hold, fast                         +0.071 ns           +0.070 ns
recovery / removal                 +1.814 / +0.192 ns  +1.591 / +0.194 ns
gate enable setup / hold           +0.790 / +0.360 ns  +0.898 / +0.334 ns
workload power, typical            87.43 mW            86.66 mW
IR drop                            0.112%              0.106% (1.27 mV)
cell area                          2,284,315 um2       2,278,828 um2
utilization                        62.2%               62.2%
cells synthesized / placed         119,394 / 140,451   119,775 / 140,211
core insertion / skew, slow        2.491 / 0.336 ns    2.512 / 0.529 ns
sample, fabric insertion, slow     0.824, 0.748 ns     0.915, 0.702 ns
scan insertion, slow               2.531 ns            2.554 ns
coverage, lines / branches         99.49% / 97.93%     99.49% / 97.94%
mutants, all / control             90.0% / 75.0%       90.0% / 75.0% (65.0% locked bench)
scan chains, sample / fabric       247 / 153           248 / 153
=================================  ==================  ==================================

The core skew of 0.529 ns (limit 0.6) is ``hist_mem2``'s clock pin, which the tree sets early
on purpose for its one-cycle read; the registers alone spread less. The four flip-flops of
release 4.1 arrive -0.022 to +0.070 ns from the ``CTRL`` bank at the slow corner.

Mutants. The draw is release 5.1's. The locked bench catches 13 of 20 control mutants (65%, bar
70%); survivors 90, 92, 94, 97, 98, 100 and 109 as in release 5.1. With ``ahb_latency_tb`` at
both clocks 97 and 100 are caught, 75%.

Also changed: the spare-cell stage's scan-input refusal test took its hold buffer from a
register net of 8 loads, and release 5.2's route has none (7 at most), so ``make
eco-check-tests`` failed before any refusal in the first ``make ci``. It now takes the fullest
such net.
