r26: release 4.0, 160 MHz
=========================

Release 4.0 runs the release 3.0 design at a core clock of 6.25 ns at the slow corner. The
figures below come from the development sign-off of commit d9437b5's layout (``make
signoff`` with ``--record``) and from the runs named with them. The clean checkout's runs are
in the releases document (section Release 4.0).

The sign-off, ``make signoff`` with ``--record`` (16.1 minutes, with the layout rebuilt from the tree
stage)::

    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing budget
-------------

Release 3.0's routed layout, timed at 6.25 ns on its sign-off's parasitics with
``flow/timing_budget.tcl``, failed setup at the slow corner on 600 endpoints (TNS -394.7 ns);
hold, ``shift``, the typical and fast corners and recovery had no failing endpoint. The plan's
section Timing budget at 160 MHz gives the 14 classes with their measures. Against the result:

=================================  ===========  ============  =========================================
Class                              Release 3.0  Release 4.0   Measure
                                   at 6.25 ns   (sign-off)
=================================  ===========  ============  =========================================
reads of ``cap_mem``               -1.298 ns    met           two-cycle reads, even and odd macros
``peak_mem``, ``hyp_mem`` reads    -1.286 ns    met           two-cycle reads
bridges and configuration reads    -0.803 ns    met           answer data by the bridge step
peak merge compare chains          -0.705 ns    met           three stages, 10-bit segments
synchronous reset copy             -0.617 ns    met           software port answered in the merge
``uw_mem`` read                    -0.582 ns    met           clock pin one level earlier
history filters and rank scan      -0.508 ns    met           shift select, preloaded carries, flags
search control                     -0.452 ns    met           read count in two stages
lane stages                        -0.382 ns    met           none in the RTL, repair at 6.25 ns
ports (``rpt_ready``)              -0.178 ns    met           ready selects last
clock gate enables                 -0.161 ns    +1.353 ns     layout repair
``hist_mem`` reads                 -0.141 ns    +0.091 ns     clock pin one level earlier
=================================  ===========  ============  =========================================

The measures add 106 registers and one search cycle (2,162 against 2,161 at 6.25 ns), and
synthesis gives 1,830,797 um2 against 1,805,324 um2 for the release 3.0 RTL at the same
period (+1.4%). After layout the cell area is 2,273,276 um2 against release 3.0's 2,234,874 um2
(+1.7%, limit 6%). 6.25 ns was met on the first layout of the integrated RTL, so no second
or third attempt was needed.

SRAM reads
----------

The wrappers of the 512-word SRAMs load their read register on the second edge after the
address and assert ``read_then_idle`` (``b_read_then_idle`` on port B of the capture buffers) in
every simulation; ``make sram-read-check`` sees it fail on a read on two edges in a row. The
constraints give each path from those macros' clock pins to their read registers a multicycle of
2 for setup and 1 for hold. The locked bench passes 18 of 18 in the sign-off and 12 of 12 under
the simulator with the assertions in place. The capture buffers hold even and odd samples in
their two macros, and the reader leaves one idle cycle between passes of odd length (beam 13
of the bench's table: 181 samples). The 256-word SRAMs keep one-cycle reads. Their read was
0.006 ns from the period after the first route, so their clock pins moved to the input net of
their leaf buffer, one tree level earlier (0.15 to 0.18 ns), and a leaf buffer left without a
load is removed with its net.

Watchdog
--------

At 160 MHz the ratio of sample to core period is 5.21, over the 5.0 to which the limit of six
quiet cycles keeps a running clock. With a limit L a running clock is kept while the ratio is at
most L - 1, and a single lost edge is seen while it is at least (L + 2) / 2, so the limit is now
7, for ratios 4.5 to 6.0 (138.2 to 184.3 MHz). The bench resolves no synchronizer late and passes
``stop_restart`` with every limit up to 9 at 6.25 ns; ``make watchdog-margins`` runs the scheduler
with a synchronizer that resolves a cycle late and shows limit 6 withdrawing a running clock at
160 MHz and limit 8 missing a lost edge below 153.6 MHz. ``make edge-loss-check`` runs at the
period of ``design.json`` with limit 10, which the bench misses. Of the other counts against other
clocks only the AHB timeout moved: a table read takes two core cycles more, and with every
synchronizer late it holds from 150 MHz (reset and clock-stop specification).

Power
-----

The sign-off's power check on the bench's ``workload`` run at the typical corner gives 87.66 mW
against release 3.0's 76.77 mW at 128 MHz, within the goal of 139.896 mW. The workload's
activity is the same in core cycles, so the dynamic power grows with the clock (76.77 mW times
1.25 is 96.0 mW), less the part that does not scale with the core clock (SRAMs, the sample and
fabric domains, leakage); the gated lanes stay idle for the same share of the cycles.

Sign-off figures
----------------

=================================  ========================  ==============================
Figure                             Release 3.0 (r25)         Release 4.0
=================================  ========================  ==============================
setup, func, slow                  +0.265 ns                 +0.091 ns
hold, fast                         +0.059 ns                 +0.095 ns
recovery, slow                     +3.146 ns                 +1.595 ns
removal, fast                      +0.222 ns                 +0.196 ns
core insertion, scan insertion     2.472, 2.545 ns           2.567, 2.609 ns
core skew                          0.278 ns                  0.296 ns
gate enables, setup and hold       +1.402, +0.364 ns         +1.014, +0.315 ns
power, workload, typical           76.77 mW                  87.66 mW
search, worst of the workload      2,159 cycles, 16.9 us     2,162 cycles, 13.5 us
synthesized cells, registers       115,475, 16,354           119,343, 16,461
placed cells                       136,150                   139,577
cell area, utilization             2,234,874 um2, 62.1%      2,273,276 um2, 62.1%
die                                3,104 x 1,945 um          3,126 x 1,954 um
wire, vias                         8.070 m, 1,008,217        8.040 m, 1,031,469
static drop                        0.091%                    0.110% (1.32 mV)
line, branch coverage              99.6%, 99.0%              99.6%, 98.9%
mutants, all and control           96.7%, 85%                90.0%, 80%
router and DRC violations, LVS     0, 0, clean               0, 0, clean
=================================  ========================  ==============================

What failed on the way
----------------------

- The first integrated route met 6.25 ns by 0.006 ns, bound by the read of ``hist_mem1``; the
  256-word SRAMs' clock pins moved one tree level earlier (+0.146 ns after the next route).
- The clock check then found four tree nets without parasitics: the leaf buffers that had driven
  only an SRAM clock pin. The stage now removes such a buffer with its net.
- The split-net rule stopped the route stage on ``net16651``, which routed the same way twice
  with five shapes at one Metal2 point. The stage now stops only on nets whose pins stay in
  pieces and leaves such a point to the sign-off's parasitics check.
- On the derived outline the core tree came one level deeper than on release 3.0's, and the scan
  clock's insertion was 2.706 ns against 2.7 after routing. Stronger leaf drivers for the latest
  sinks loaded their parents and made it worse (2.798 to 2.871 ns on the routes' estimate) and
  were taken back; other settings of the tree builder (slew aim, buffer spacing, cell lists,
  cluster diameter) all gave a later tree at the tree stage. The cause was the root gate, the
  kit's only gate size, driving 44 um of wire to the first buffer of its tree; with that buffer
  moved beside the gate the insertion is 2.690 ns.
- The mutant proof of ``smp_first`` (mutant 94 of this draw) did not decide within 600 s on the
  new reader (abc pdr passed after 1,514 s alone); a proof with one shared reader and both
  registers decides at once (``make mutant-proofs``).
- The search path check of ``tests/unit/ctrl_a`` held software answers to 10 cycles, below the
  units manual's 12, which the two-cycle ``hyp_mem`` read reaches; its 252 mismatches of
  releases 2.1 and 3.0 were a bench fault (verification chapter).
- ``make equiv-units`` proved the gated units of release 3.0 against release 2.1's; the units of
  release 4.0 differ from those by design, and side-by-side benches and proofs against release
  3.0 replace it.
