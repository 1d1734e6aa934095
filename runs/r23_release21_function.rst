r23: release 2.1, the change and its tests
==========================================

Release 2.1 adds STATUS bit 14 WITHDRAWN, the write-1 strobe CTRL bit 8 CLEAR_WITHDRAWN and the
read-only REVISION at 0x1C, which reads 0x0000_0201 (interface manual, section Registers). Before
the layout work, the two new survivors of the release 2.0 mutant draw got a test and a proof on
the head, and the change was written as patches with the bench that shows it.

Survivors of release 2.0
------------------------

Mutant 99 loads the capture status word in every cycle instead of on the accept. A status read
during a capture then counts the samples of the two sample cycles after its request reached
the sample side. ``ahb_errors`` now checks that each such read counts every sample taken before
its address phase and none taken after the second ``smp_clk`` edge that follows it, which
allows one edge for a late synchronizer. On the RTL 149 reads were checked, and the count
reached the bound only where the sample at that edge was invalid (2 reads). The mutant fails it
in Verilator, in the simulator and in the sign-off's own run of mutant 99::

    the sample status counts 3 samples, 0 before its address phase, 2 by 2 edges after

Mutant 111 loads the search control's table write data while the software port is not granted.
The grant comes only after six cycles of a waiting request, and the bridge holds its write data
while it requests, so the register holds the right data before every write. ``make
mutant-proofs`` proves it equal at the ports of ``search_control`` under that hold, and proves
that ``config_regs`` gives the hold (SymbiYosys with ABC's PDR, about 2 s each). Each proof
fails on its bad input. The sign-off's own proof does not decide the mutant, so it still counts
it as a survivor.

The rerun of the mutant check on the release 2.0 RTL (``--only lock,design,bench,mutants``, 4.7
minutes) kept the draw: every mutant number has the same change text.

================  ===================  =================================
Mutant            Release 2.0 bench    With the sample count check
================  ===================  =================================
90                survived             survived
99                survived             caught (``ahb_errors``)
100               survived             survived
111               survived             survived, equal by proof
All               30 of 30 (100%)      30 of 30 (100%)
Control           16 of 20 (80%)       17 of 20 (85%)
================  ===================  =================================

Mutants 90 and 100 stay listed with their reasons (design review, case E5). A trial miter of the
fabric side and the capture unit with independent clocks proved mutant 90 equal at the ports in
about two minutes, but only with a fabric reset at the start alone, sample resets of at least
four ``smp_clk`` and six ``fab_clk`` edges, HREADY tied to HREADYOUT and the read data compared
only where an OKAY read ends. Without those it showed two differences: a fabric reset while a
sample access is open, after which the late answer is taken for the next access, and a sample
reset shorter than the specified minimum, which the fabric side never sees. The trial was not
kept.

The change as patches
---------------------

``eco/rtl.patch`` adds the flag register and the REVISION decode to ``config_regs`` and a
``discard`` output to the scheduler, high in the core cycle in which either buffer's grant is
withdrawn. The model, the bench and the unit benches take the change as ``eco/model.patch``,
``eco/bench.patch`` and ``eco/unit.patch`` (verification chapter, section Release 2.1), and
``make eco-source`` applies all four to a copy. On the patched copy the model passed 74 tests,
the unit benches 4 of 4, and the bench 12 of 12 runs in the simulator and 18 of 18 items in the
sign-off's bench check. The monitor checked WITHDRAWN at 40 repeated tunes of ``stop_restart``,
8 of ``smp_reset``, 8 and 6 of the two ``reset_min`` runs and 1 of ``core_reset``.

The patched bench on the release 2.0 RTL (``make eco-bench-release``) fails exactly the runs that
meet the change, each first on a message of the change, and passes the others::

    fail run/test=stop_restart: BENCH FAIL at 117055.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 8, after the discard of its capture
    fail run/test=core_reset: BENCH FAIL at 144315.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 2, after the discard of its capture
    fail run/test=smp_reset: BENCH FAIL at 73375.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 9, after the discard of its capture
    fail run/test=reset_min: BENCH FAIL at 143975.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 9, after the discard of its capture
    fail run/test=ahb_errors: BENCH FAIL at 581595.300 ns: REVISION read ends in ERROR with 00000000, expected OKAY with 00000201
    fail run/test=reset_min,seed=2: BENCH FAIL at 144015.300 ns: STATUS.WITHDRAWN reads 0 at repeated tune 1 of beam 9, after the discard of its capture
    PASS release bench: 6 runs of 5 tests fail on the change alone, 6 runs of the others pass

The simulator gives the same messages. The patched ``config_regs`` unit bench fails on the
release 2.0 unit with 17 errors.

Not run or not met
------------------

- A clearing write and a discard in the same core cycle are placed only in the unit bench; the
  top level cannot place them, and a fault that lets the clear win is caught there alone.
- The stop and reset runs see slightly different timing with the monitor's accesses, so the
  count of repeated tunes may move between bench versions.
- Under the simulator, ``reset_min +seed=2`` repeats the run of seed 1; in Verilator they differ.
