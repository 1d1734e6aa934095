r25: release 3.0, the lane gate and its checks
==============================================

Release 3.0 saves power with finer clock gating, and keeps the function, ports and pin order
of release 2.1. The first step gates each lane's datapath. In release 2.1 the delay line, the
rotator and the NCO phase of all eight lanes changed on every core edge while the core clock
ran, with or without a pass.

Change
------

Each lane now has a ``clock_gate`` of its own, below the root gate, with the enable
``load || smp_valid || draining``. ``draining`` is a register on the lane's free clock that is
set by a pass's last sample and cleared seven edges later, when the last result is in the peak
registers. ``scan_en`` is the gate's test input, a new lane port wired from the top port.
The units description (section Lane clock) lists the registers on each clock: after synthesis
1460 a lane on the gated clock and 29 on the free clock (``fill``, the three tag shifts,
``result_valid`` and ``draining``). The registers that synthesis keeps one copy of per lane
keep their names.

The gating relies on the capture reader's pass protocol, which each lane now asserts. The
assertions held in all 12 runs of the top-level bench under the simulator and in the sign-off's
Verilator runs.

Checks
------

The gated lane was compared with the release 2.1 lane at the lane's ports (verification
chapter, section Lane clock gate).

* ``make lane-check``: the two lanes side by side on random passes, four seeds, 535,032 cycles
  and 3,379 results without a difference, and no gated edge in 48,916 idle cycles.
* ``make lane-proof``: a SymbiYosys miter with the kit gate's latch model and the arithmetic
  cut to functions of its registers, proved by k-induction in 9 s.

Each check failed on its bad inputs: a drain one edge short (1689 cycles differ in the bench,
an invariant fails at step 13 in the proof), a drain one edge long (232 gated edges while idle,
the proof's idle assertion fails at step 16), ``load`` left out of the enable (the ports differ
in both), a gap in a pass and a sample before a pass's first (the lane's assertions fire).

The lane unit bench passed 46 of 46, ``make unit`` 4 of 4 and ``make bench-sim`` 12 of 12. The
sign-off's bench, coverage and mutant checks (``--only lock,design,bench,coverage,mutants``)
passed at the rates of release 2.1, with its four survivors. One drawn mutant stops lane 3's
gate (clock pin stuck at 0), and it is caught:

::

    PASS  bench        18 of 18 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 314 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Synthesis
---------

The synthesis of the head is compared with that of release 2.1 (commit 7ddee6a), both from
``make synth``.

===============================  ==============  ==============
Figure                           Release 2.1     Gated lanes
===============================  ==============  ==============
cells                            120,512         119,821
logic cells                      117,846         116,805
buffers                          2,664           3,014
registers                        16,348          16,356
``sg13g2_slgcp_1``               1               9
cell area (um2)                  1,830,505.9     1,830,502.6
estimated slack at 7.81 ns       0.22 ns         0.19 ns
===============================  ==============  ==============

The eight new registers are the ``draining`` flags. The netlist holds the root gate and
``g_lane[0..7].u_lane.u_clock_gate.u_gate``. The latest path is now a rotator product in lane 3
(``u_rotator.cosine`` to ``u_rotator.i_cosine``), where release 2.1 had a partial sum of the
correlator.

Unchecked
---------

The layout of the gated lanes is recorded with the release (r25, release 3.0): the lane gates
stand in the trunk channel, and their enables keep +2.938 ns of setup at the slow corner and
+0.511 ns of hold at the fast corner on the sign-off's parasitics. A mutant that holds a lane
gate open (the enable or ``scan_en`` stuck at 1) changes no port, so the top-level bench cannot
catch it. The lane's idle edge count catches it, and no such mutant was drawn. The proof does
not check the arithmetic between the cut registers, which is the same RTL in both lanes and is
covered by the side-by-side bench. The proof takes every input, the asynchronous reset
included, to change only at a rising clock edge.
