r30: release 5.1, the AHB port around domain resets
===================================================

Release 5.0 (commit f5851ea) broke four rules of the AHB port around domain resets: the access
in the first fabric cycle after ``fab_rst_n`` rises completed with OKAY, no wait state and no
effect; a held access was forwarded past the timeout and stayed open for up to about 30
cycles; a core write or REQUEST push held through a core reset was answered ERROR and still
executed; and a sample reset cleared the sample end's answer while the fabric side took it,
as a fabric reset cleared the bridge tags while the far ends took them. Release 5.1 mends all
four in the RTL of ``ahb_slave``, ``capture`` and ``clock_reset`` and lays the block out again
on release 5.0's outline and pins (design review, cases J1 to J5).

Benches first
-------------

The unit benches ``tb_ahb_reset`` (the top at 128 and 160 MHz, 8 and 10 lanes) and
``tb_capture_answer`` (the sample end alone) were written from the interface manual before the
mend was judged. On release 5.0's RTL they fail with every fault above (``make
ahb-reset-release``): 256 to 263 failed checks in each top-level run, 274 in the sample-end
bench. The sweeps needed core resets of 162 to 234 ns to show the ERROR-but-executed write;
254.8 ns alone never did.

The mend's first form
---------------------

The first form kept the sample end's handshake in the sample reset and loaded the answer one
edge after the accept from a register without reset. Both new benches failed on it: a sample
reset between the accept and the acknowledge of a request that had toggled ``smp_req`` to 0
cleared ``smp_ack`` to the request's level, so the fabric side took an answer loaded during the
reset, with the previous read's data (``0xb0175c0f`` for ``0xb019f1a9`` at 5,709,430 ns, 128 MHz)
or a refusal computed from the reset synchronizers. The acknowledge moved to the block reset,
through its own ``reset_sync`` on ``smp_clk``, and the request synchronizer runs through the
sample reset, so a sample reset never toggles the acknowledge; it drops an answer in preparation
and takes the request again two sample cycles after its release.

The second form still took the answer fields one sample edge after the accept. The sign-off's
simulator then failed the locked bench's ``ahb_errors`` test with seeds 6 and 8 (not among the
sign-off's runs): "read of a capture buffer during its capture ... ends in OKAY", where release
5.0 passes with the same seeds. The refusal was taken one edge later, after the grant had ended.
With the acknowledge out of the sample reset, a load that a reset cuts short belongs to a
request that is taken again, so the fields load with the accept again as in release 5.0, and
``ahb_errors``, ``smp_reset`` and ``fab_reset`` passed with seeds 1 to 12 at both clocks, and
the other eight tests with seeds 1 to 6.

Layout
------

==========================================  ===================  ===================  ==========
Layout                                      Placed (ns)          Routed setup / hold  Note
==========================================  ===================  ===================  ==========
second form, flow of release 5.0            -3.564, 41 ends      +0.114 / +0.093      lane 2
                                                                                      compare
lane labels by drivers and loads            +0.059               +0.084 / +0.086      second form
final RTL, same flow                        +0.140               global route stops   uw_mem pin
SRAM pin may stay on its leaf               +0.140               -0.053 / +0.065      hist_mem2
read registers 0.1 ns after the SRAM pin    +0.140               +0.070 / +0.073      signed off
read registers 0.2 ns after the SRAM pin    +0.140               +0.175 / +0.072      scan 2.686
==========================================  ===================  ===================  ==========

Placement. The second form placed at -3.564 ns on lane 2's best-metric compare, whose cells lay
in two groups 220 um apart, one outside the lane's exclusive fence. The lane labelling took every
load of a net for a neighbour, and ``best_metric`` also feeds the peak merge's ``a_lane_metric``,
so the compare cells were labelled shared and kept out of the fence. Neighbours are now drivers
and loads only. The lanes take about 130 more cells each (fences 68.3% full, against 68.0%), and
the placed layout reads +0.059 ns, then +0.140 ns with the final RTL.

Clock trees. With the final RTL the tree put ``uw_mem``'s clock pin behind an inverter with only
buffers above it for three cells, so the stage that takes a one-cycle SRAM's pin one level
earlier found no net of its polarity and stopped. The pin now stays on its leaf in that case.
The routed tree then came out up to 0.3 ns off the global route's estimate near ``hist_mem2``
(its pin 2.394 ns against 2.310 ns estimated, read registers 2.109 against 2.318), and its
one-cycle read missed by 0.053 ns. The read registers of a core SRAM now arrive 0.1 ns after
its clock pin by the estimate. 0.2 ns gave +0.175 ns but put the scan clock's insertion at
2.686 ns at global route, 0.014 ns under its limit, so 0.1 ns was taken (2.583 ns).

Mutants
-------

The release bars count the locked bench alone, which caught 13 of 20 control mutants of the
head's draw (65%, bar 70%). The survivors are 90 (``answer_memory`` loaded except at the
accept), 92 (the sample tag compare held true), 94 (``smp_first`` never reset), 97 (a read's
forward at its address phase held back), 98 (``sw_hold`` held at 0), 100 (the core answer taken
one cycle late) and 109 (the lane's draining condition held true). 92, 97 and 100 are new
against release 5.0's draw; 97 and 100 only add a fabric cycle to core accesses, and 92 no
longer changes an answer, since no reset of one domain now makes a handshake end that the other
did not make. None of the four was caught by the locked bench in any of its ten tests with
seeds 1 to 6 at 6.25 and 7.8125 ns (480 runs of the sign-off's mutant build). The extra bench
``ahb_latency_tb`` bounds the latency of a register access and catches 97 and 100, so ``make
signoff`` counts 15 of 20 (75%); the release bars stay at 65%.

Sign-off
--------

The layout of commit fbcf3e5 was signed off in the development build and again in a clean
clone of that commit with an empty ``build/`` and ``HOME``, whose ``make signoff`` rebuilt the
layout byte for byte (DEF md5 2ffba5a1, as the development build and ``make ci``'s clone of
commit aafaf80) and gave, in 33 minutes::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================================
Figure                             Release 5.0 (r29)   Release 5.1
=================================  ==================  ==================================
setup, func, slow, 6.25 ns         +0.203 ns           +0.067 ns (``hist_mem2`` read)
setup at 7.8125 ns (timing range)  +1.766 ns           +1.630 ns
hold, fast                         +0.098 ns           +0.071 ns
recovery / removal                 +0.794 / +0.212 ns  +1.814 / +0.192 ns
gate enable setup / hold           +1.026 / +0.276 ns  +0.790 / +0.360 ns
workload power, typical            87.09 mW            87.43 mW
IR drop                            0.089%              0.112%
cell area                          2,297,422 um2       2,284,315 um2
utilization                        62.5%               62.2%
cells synthesized / placed         119,604 / 142,279   119,394 / 140,451
core insertion / skew, slow        2.285 / 0.323 ns    2.491 / 0.336 ns
scan insertion, slow               2.330 ns            2.531 ns
coverage, lines / branches         99.61% / 98.95%     99.49% / 97.93%
mutants, all / control             90.0% / 75.0%       90.0% / 75.0% (65.0% locked bench)
scan chains, sample / fabric       244 / 127           247 / 153
=================================  ==================  ==================================

The project's own checks passed in the same clone up to the hand-off parasitics: scan shift
through all 16 chains, reset, clock gates, clock trees on the sign-off's parasitics, TopMetal2,
capture latency (56.20 ns) and pins. The hand-off SPEF's clock arrivals lie within -5.9 and
+10.6 ps of the sign-off's parasitics (median +4.3 ps), over the aim of 10 ps at 23 of 33,534
sinks, since its clock capacitance is 4.4% over the sign-off's; that check fails and ends ``make
signoff``. The gate paths and the timing range, which follow it in the recipe, were run by hand
in the same clone: every register endpoint within 0.004 ps of the sign-off, every port on the
sign-off's reference register.

``make ci`` passed in a clean clone of commit aafaf80 with an empty ``HOME`` in 19.7 minutes,
its layout lane 19.4 and its checks lane 19.5, with the clean sign-off running beside it. A first
clean run of commit 27065c3 had failed in 14.8 minutes on the equivalence check's spoilt-netlist
test: the first NAND of the new routed netlist, made a NOR, lies in the request queue's count,
and the proof ended undecided (exit 2) with a difference under a guessed pairing, where the test
wanted exit 1. The test now takes that verdict as a failure too. ``make handoff`` in the same
clone read the views back with ``RELEASE`` naming release 5.1 and ``REVISION`` 0x0000_0401.

``make signoff-release`` in the clean clone gave ``SIGNOFF FAIL ortler_nbm (not signed off): 29
passed; failed: mutants`` in 20 minutes: 13 of 20 control mutants caught by the locked bench
(65%, bar 70%), every other bar met, the record of ``runs/signoff.csv`` included.

``make signoff-extra`` in the same clone gave ``SIGNOFF PASS ortler_nbm: 30 passed`` in 73
minutes, the kit's extra DRC rules clean, the record included.
