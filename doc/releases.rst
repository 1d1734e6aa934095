Ortler-NBM releases
===================

A release of Ortler-NBM is a routed layout of the block that was signed off from one commit,
together with the hand-off views that ``make handoff`` writes from that layout's database.
Releases 1.0, 2.0, 3.0, 4.0, 5.0, 5.1 and 5.2 were laid out afresh. Releases 1.1, 2.1 and 4.1 are metal-only
changes of the layout before them, made by a scripted ECO stage on its routed database, and
their RTL and bench changes stand as patches in ``eco/`` until the next derivative takes them
into the sources. What each release changes for the chip is given in the integration notes,
and the runs of each release are recorded under ``runs/``.

Table of releases
-----------------

Every release is rebuilt from its own commit in a clean checkout. Where a release is an ECO,
``make signoff`` signs off both layouts and ``make signoff-release`` judges the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 56

   * - Release
     - Commit
     - ``core_clk``
     - Runs
     - Rebuilt by
   * - 1.0
     - f2cc92c
     - 7.8125 ns (128 MHz)
     - r12, r14
     - ``git checkout f2cc92c && make signoff``
   * - 1.1
     - f1c6e30
     - 7.8125 ns (128 MHz)
     - r17, r18
     - ``git checkout f1c6e30 && make signoff signoff-release``
   * - 2.0
     - d3cd868
     - 7.8125 ns (128 MHz)
     - r22
     - ``git checkout d3cd868 && make signoff signoff-release``
   * - 2.1
     - 0841fe2
     - 7.8125 ns (128 MHz)
     - r23, r24
     - ``git checkout 0841fe2 && make signoff signoff-release``
   * - 3.0
     - ac673cc
     - 7.8125 ns (128 MHz)
     - r25
     - ``git checkout ac673cc && make signoff signoff-release``
   * - 4.0
     - b4b23e4
     - 6.25 ns (160 MHz)
     - r26
     - ``git checkout b4b23e4 && make signoff signoff-release``
   * - 4.1
     - 12578b4
     - 7.8125 to 6.25 ns (128 to 160 MHz)
     - r27
     - ``git checkout 12578b4 && make signoff signoff-release``
   * - 5.0
     - f5851ea
     - 7.8125 to 6.25 ns (128 to 160 MHz)
     - r28, r29
     - ``git checkout f5851ea && make signoff signoff-release signoff-extra handoff``
   * - 5.1
     - fbcf3e5
     - 7.8125 to 6.25 ns (128 to 160 MHz)
     - r30
     - ``git checkout fbcf3e5 && make signoff signoff-release signoff-extra handoff``
   * - 5.2
     - 4141746
     - 7.8125 to 6.25 ns (128 to 160 MHz)
     - r31
     - ``git checkout 4141746 && make signoff signoff-release signoff-extra handoff``

A release is judged against the lock of its time. The testbench, its test cases and an open
pending list were locked after release 1.1, and the bench of release 2.1 was locked with a
pending list of one row ``*`` after release 2.1. Under the present lock ``signoff lock`` fails
on the commits of releases 1.0, 1.1, 2.0 and 2.1, because their ``tb/`` holds an earlier bench
(releases 1.1 and 2.1 carry their bench changes as patches). Release 3.0 is judged at
7.8125 ns and its die goal of 6.05 mm2, the limits of its time. The locked limits now give
``core_clk`` 6.25 ns and a die of at most 6.4 mm2. Since release 4.1 the lock holds release
4.1's bench (``tb/`` as its bench patch leaves it) with a pending list of one row ``*``, so
releases 4.0 and 4.1 are judged against the lock of their time too: ``signoff lock`` on the
checkout of commit b4b23e4 or 12578b4 fails on ``tb/ortler_nbm_tb.sv`` alone, since release 4.0's
bench stands in ``tb/`` there.

Release 5.2
-----------

Release 5.2 (run r31) mends the AHB port during a block reset whose ports rise in steps and is
laid out anew on release 5.1's outline and pins. The die, the pins, the SRAM places, the register
map and ``REVISION`` (0x0000_0401) are release 5.1's. It is signed off at 6.25 ns and timed at
7.8125 ns. The release bars are not met: they count the locked bench alone for the mutants
(section Open at release 5.2).

Changes
~~~~~~~

- No AHB access is forwarded into a bridge end that the block reset still holds: the sample
  domain reports itself in reset until its end of the bridge is released, and the AHB slave holds
  or refuses an access while its own bridge ends are held. A sample read in that window ends in
  ERROR with no effect, where release 5.1 could answer OKAY with an earlier read's answer
  (design review, case K1). The unit bench ``tb_block_reset`` tests every order of the port
  rises, and ``make block-reset-release`` sees it fail on release 5.1's RTL.
- The interface manual gives the register access latency that the design has: a write takes 5
  to 7 data cycles at 160 MHz and 6 to 7 at 128 MHz when no synchronizer resolves late, and
  late synchronizers can add one cycle at 160 MHz and two at 128 MHz, as derived in the reset and
  clock-stop specification. ``ahb_latency_tb`` runs at both clocks.
- The hand-off SPEF is extracted by OpenROAD, as the sign-off extracts, and equals the sign-off's
  parasitics net for net, so ``make parasitics-check`` passes with every clock arrival equal.
- The route stage moves or mirrors a spare cell whose pin holds a point of five shapes that a
  second route drew again, and routes its nets a third time.

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit 4141746, with an empty ``build/`` and ``HOME``, ran ``make signoff``
with ``--record`` in 45 minutes, beside ``make ci`` in a second clone, and gave::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared and the DEF byte for byte that of the development build and of the
second clone (md5 f94757cb). Every project's own check passed, the clock check, the hand-off
parasitics, the gate paths and the timing range at the end of the recipe included. ``make
signoff-release`` then gave::

    SIGNOFF FAIL ortler_nbm (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

in 21 minutes, the record included, with 13 of 20 control mutants caught by the locked bench.
``make signoff-extra`` in the first clone gave ``SIGNOFF PASS ortler_nbm: 30 passed`` in 91
minutes with the kit's extra DRC rules clean, the record included; density was not checked.
``make ci`` passed in the second clone with an empty ``HOME`` in 16.8 minutes, and ``make
handoff`` there read the views back, with ``RELEASE`` naming release 5.2, commit 4141746 and
``REVISION`` 0x0000_0401.

Closed in release 5.2
~~~~~~~~~~~~~~~~~~~~~

- The stale sample answer during a block reset in steps (K1), with a test that fails on release
  5.1.
- The register access latency in the interface manual, derived and bounded by the extra bench at
  both clocks.
- The hand-off SPEF's aim: every clock arrival equal to the sign-off's, and ``make signoff``
  runs its own checks to the end.
- The split-net extraction case, for spare cells: the sign-off's extraction read a spare tie net
  in pieces, and the route stage now draws such a point another way.

Open at release 5.2
~~~~~~~~~~~~~~~~~~~

- The release bars: the locked bench catches 13 of 20 control mutants of the draw (65%, bar
  70%), with the survivors of release 5.1 (90, 92, 94, 97, 98, 100, 109). ``ahb_latency_tb``
  catches 97 and 100, so ``make signoff`` counts 75%, but a release counts the locked bench
  alone. The draw, the design and the bench were not changed to remove a mutant.
- The placed layout reads -0.382 ns on the search control's count compare, past the 5% target
  (-0.31 ns); the repair after the tree closes it, and ``flow/slack_pending`` lists it.
- The route stage's third route handles a crowded point on a spare cell only. A functional net
  that a second route draws with five shapes at one point again is left to the sign-off's
  parasitics check, as before.
- The core's bridge end relies on the core's own reset status during a block reset in steps,
  and the added block-reset term on the fabric side changes no case that the simulator can show,
  since it models no late synchronizer.
- From release 5.1: a sample reset within a register's setup window of the sample end's accept;
  the answer-time bench's row spacings at 128 MHz; mutant 98; the bank gates' long enable wires;
  the trial change of the spare-cell stage may need retargeting on a new route; ungated banks,
  glitch power, density and the cell count over 105,000.

Release 5.1
-----------

Release 5.1 (run r30) mends the AHB port around domain resets and is laid out anew on release
5.0's outline and pins. The die, the pins, the SRAM places, the register map and ``REVISION``
(0x0000_0401) are release 5.0's. It is signed off at 6.25 ns and timed at 7.8125 ns. The release
bars are not met: they count the locked bench alone for the mutants (section Open at release
5.1).

Changes
~~~~~~~

- The access in the first fabric cycle after ``fab_rst_n`` rises is served with its wait state,
  with ``fab_clk`` running or restarted: the AHB slave keeps an address phase taken on the last
  edge of its reset and serves it in the next cycle.
- A held access is forwarded only while the far end's answer can come before the timeout (core
  up to count 4, sample up to count 1, derived in the reset and clock-stop specification), and
  the timeout compares with at least 13, so every access ends by its 16th cycle and an access
  answered ERROR takes no effect.
- The request, tag and acknowledge registers of both bridges belong to the block reset, through
  their own ``reset_sync`` on ``fab_clk`` and ``smp_clk``. A fabric reset cuts no handshake, and a
  sample reset never toggles the acknowledge; the sample end's answer fields have no reset, and
  a sample reset drops an answer in preparation and takes its request again.
- The unit benches ``tb_ahb_reset`` and ``tb_capture_answer`` test each case, and ``make
  ahb-reset-release`` sees them fail on release 5.0's RTL. ``make release-equiv`` proves the
  nine units that the change leaves alone equal to release 5.0's.
- The extra bench ``ahb_latency_tb`` bounds the latency of a register access to the idle block.
- The lanes' placement groups take a cell by its drivers and loads only, which keeps a lane's
  best-metric compare inside its fence (placed +0.140 ns). A one-cycle SRAM's clock pin stays on
  its leaf where no earlier tree net of its polarity lies within three cells, and the read
  registers of a core SRAM arrive 0.1 ns after its clock pin by the global route's estimate.

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit fbcf3e5, with an empty ``build/`` and ``HOME``, ran ``make signoff``
with ``--record`` in 33 minutes and gave::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared and the DEF byte for byte that of the development build (md5 2ffba5a1).
The project's own checks passed up to the hand-off parasitics, which failed on their aim
(section Open at release 5.1) and ended the recipe; the gate paths and the timing range that
follow it passed when run by hand in the same clone. ``make signoff-release`` then gave::

    SIGNOFF FAIL ortler_nbm (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

in 20 minutes, the record included, with 13 of 20 control mutants caught by the locked bench.
``make signoff-extra`` in the first clone gave ``SIGNOFF PASS ortler_nbm: 30 passed`` in 73
minutes with the kit's extra DRC rules clean; density was not checked.
``make handoff`` in the clean clone that ran ``make ci`` (commit aafaf80, the same DEF) wrote the
views and read them back, with ``RELEASE`` naming release 5.1 and ``REVISION`` 0x0000_0401.

Closed in release 5.1
~~~~~~~~~~~~~~~~~~~~~

- The four faults of release 5.0 around domain resets (design review, cases J1 to J4) and the
  fault of the mend's first form (J5), each with a test that fails on release 5.0.
- The placed timing within 5% of the period with the lane compare inside its fence.

Open at release 5.1
~~~~~~~~~~~~~~~~~~~

- The release bars: the locked bench catches 13 of 20 control mutants of release 5.1's draw
  (65%, bar 70%). Survivors 92 (the sample tag compare held true), 97 (a read's forward at its
  address phase held back) and 100 (the core answer taken one cycle late) are new. 92 no longer
  changes an answer, and 97 and 100 add one fabric cycle to core accesses, which the locked bench
  does not bound; ``ahb_latency_tb`` catches them, and ``make signoff`` counts 75%, but a release
  counts the locked bench alone. 480 runs of the locked bench's ten tests with seeds 1 to 6 at
  both clocks caught none of the four survivors in the AHB slave and the capture unit.
- The hand-off SPEF's clock arrivals lie within -5.9 and +10.6 ps of the sign-off's parasitics
  at the slow corner, over the aim of 10 ps at 23 of 33,534 sinks, so ``make parasitics-check``
  fails and ``make signoff`` ends in an error after the sign-off has passed.
- A sample reset that asserts within a register's setup window of the sample end's accept can
  load a status word or refusal from both sides of the reset, for a read that is then taken
  again. The sign-off does not judge reset-domain crossings.
- From release 5.0: the answer-time bench's row spacings stay within release 4.0's hold at
  128 MHz; mutant 98 (``sw_hold`` held at 0) survives the sign-off's bench, which counts no RTL
  assertion; the bank gates' long enable wires; the trial change of the spare-cell stage may need
  retargeting on a new route; the split-net extraction case, ungated banks, glitch power,
  density and the cell count over 105,000. Other placer seeds were not measured.

Release 5.0
-----------

Release 5.0 (runs r28 and r29) is release 4.1 laid out anew. Release 4.1's function, which was
a metal-only change on release 4.0's spare cells, is written into the sources, and the block is
placed, clocked and routed from them on release 4.1's outline and pins, so that the chip takes
release 5.0 in release 4.1's place. It is signed off at 6.25 ns and timed at 7.8125 ns, and
serves 128 to 160 MHz as release 4.1 does. The function at the ports, the register map and
``REVISION`` (0x0000_0401) are release 4.1's.

Changes
~~~~~~~

- The RTL, the model, the bench and the unit benches carry release 4.1's change as sources:
  ``CTRL.WATCHDOG`` and the scheduler's reaches-or-passes compare against six plus the field,
  and a memory keep of four in the search control and the peak merge. ``tb/`` equals the locked
  bench, and every run of the sign-off's bench writes ``WATCHDOG`` 1, the value for 6.25 ns.
- The wake hold counts its five bits together on the ungated root clock. A wake on an edge
  that the closed gate blocks loads the whole hold of 31, and a stop leaves no bit behind. The
  reset and clock-stop specification gives the hold's margins at 128, 160 and 184.3 MHz
  (123.13, 82.50 and 61.07 ns), and the answer-time bench adds a wake on a blocked edge and a
  stop while the hold runs.
- ``make release-equiv`` proves every unit and the top register for register equal to release
  4.1's patched RTL, built from commit 12578b4, with the wake hold cut to one free input on both
  sides.
- Release 4.1's four flip-flops are scan flip-flops in the core chains (14 chains of 1,149 or
  1,150).
- The outline, die, pins, macro places, channels and trunk are release 4.1's, and ``make
  pin-check`` holds the die and every pin to release 4.1's. ``make outline`` measures the
  layout and reports the die that it would derive beside the kept one: release 5.0's layout
  derives 3,134 x 1,959 um, and the kept die holds it at 62.5% with the fullest lane fence 78.3%
  full.
- The placement stage legalizes before its electrical repair and keeps slew and load margins
  in it, so the placed layout reads +0.073 ns before the tree stage's repair, against release
  4.0's -3.461 ns, and ``flow/slack_pending`` is empty.
- The clock trees are built from their leaves up: bank gates at the centre of their registers,
  the gate subtrees first, one trunk cell for the 33 gates and four regional drivers for the
  root gate's own registers. The scan clock's insertion is 2.330 ns on the sign-off's
  parasitics (release 4.1: 2.613 ns).
- ``make timing-range`` times the layout in OpenROAD, as the sign-off does, and judges every
  register endpoint within 1 ps of the sign-off, with port budgets on the sign-off's reference
  register. The hand-off SPEF is extracted without the router's pin access patches and is
  compared with the sign-off's parasitics at every clock sink (``make parasitics-check``).
- Release 4.1's patches and its ECO configuration left the head. The spare-cell stage stays in
  the flow for the next change, and ``make ci`` runs it and its refusal tests on a trial change
  in ``tests/cases`` that is never released.

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit f5851ea, with an empty ``build/`` and ``HOME``, ran ``make signoff``
with ``--record`` in 67 minutes and gave::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared, every own check passing and the DEF byte for byte that of the
development build (md5 3a0454ea). ``make signoff-release`` then gave ``SIGNOFF PASS
ortler_nbm: 30 passed`` at the release bars, the lock and the record included, in 31 minutes.
``make handoff`` in a second clean clone of commit f5851ea rebuilt the layout and wrote the views
in 11.3 minutes, with ``RELEASE`` naming release 5.0, commit f5851ea, ``REVISION`` 0x0000_0401
and ``core_clk`` 6.25 ns, and read them back. ``make signoff-extra`` in the first clone gave
``SIGNOFF PASS ortler_nbm: 30 passed`` in 103 minutes, 102 of them in the DRC with the kit's
extra rules, which found nothing. Density was not checked.

Closed in release 5.0
~~~~~~~~~~~~~~~~~~~~~

- Release 4.1's function in the sources, proved unit by unit against release 4.1's patched RTL.
- The wake hold's blocked wake edge and a stop while it runs, simulated in the answer-time bench
  and failing on the stop controls of releases 4.0 and 4.1.
- The four flip-flops of release 4.1 in the scan chains.
- The placed timing within 5% of the period, fixed where it arose.
- The scan clock's insertion with 0.370 ns left by the tree's design.
- The project's timing within 1 ps of the sign-off on every register endpoint, and the output
  port slacks, which now agree within 0.002 ps.
- The hand-off SPEF within 10 ps of the sign-off's parasitics at every clock sink.
- The kit's extra DRC rules, clean on the release 5.0 layout, where release 2.1 was the last
  layout that they had run on.
- The design review's cases I1 to I5 of the release 5.0 plan, each with its test or run.

Open at release 5.0
~~~~~~~~~~~~~~~~~~~

- The answer-time bench reaches row spacings of 12 to 13 cycles at 128 MHz, within release
  4.0's hold of 15, so the need for the hold and the keep rests on the derived counts. The wake
  hold is in no proof, since the proof against release 4.1 cuts it on both sides, and a stop
  that ends while the hold still runs is not simulated.
- The placed timing meets its target at the flow's placer seed (+0.073 ns). Seeds 2 and 3 read
  -0.087 and -0.728 ns, the second on the lanes' best-metric compare.
- The proof of the top against release 4.1 ends without an answer, not with a difference, on a
  spoilt stop handshake, since 113 registers of release 4.1 that nothing reads stay unpaired.
- The sign-off's own bench counts no RTL assertion, so mutant 97 (``sw_hold`` of the peak
  merge held at 0) survives it, while the simulator's run of the bench and the peak port check
  kill it. The survivors of release 5.0's draw are those of release 4.1's.
- Bank gates moved to the centre of their registers have enable wires of up to 2.4 mm, which
  the gate enable slacks cover (setup +1.026 ns at the slow corner).
- The trial change of the spare-cell stage finds the ``CTRL`` write through the register
  window's decode on this layout, and a new route may need its change file retargeted.
- Every item of Open at release 4.0 but the range, the scan clock's margin and the flow's SPEF
  clock capacitance stays open: the split-net extraction case, ungated banks, glitch power,
  density and the cell count over 105,000.

Release 4.1
-----------

Release 4.1 (run r27) makes the release 4.0 layout correct for every ``core_clk`` from 128 MHz
(7.8125 ns) to 160 MHz (6.25 ns), so that one layout serves a chip that runs the block at
128 MHz in its base configuration and at 160 MHz in its fast one. It is a metal-only change on
release 4.0's spare cells: the base layers, placement and clock trees of release 4.0 are kept
and compared.

Changes
~~~~~~~

- The rule came first. The reset and clock-stop specification (section Counts against other
  clocks) derives every count of core cycles against another clock at 128, 160 and 184.3 MHz
  with every synchronizer resolving late, with its margin in ns. Three counts of release 4.0
  failed: the watchdog let a single lost ``smp_clk`` edge pass at 128 MHz (-5.21 ns), the wake
  hold of 15 cycles was short at every clock (-1.88, -17.50 and -25.74 ns), and the worst read
  of a table reached the bridge's timeout at 128 MHz (-27.50 ns).
- The watchdog's limit is six plus ``CTRL.WATCHDOG`` (bits 11:9, reset 0): 0 at 128 MHz and 1
  at 160 MHz. The field holds the limit minus six, so that the ``CTRL`` write of every earlier
  driver (0x0000_0031) keeps the limit of six, and the watchdog trips when the quiet count
  reaches or passes the limit (design review, case H1).
- The wake hold of the root gate is 31 cycles, with a fifth counter bit clocked behind the root
  gate, so that the gate stays open between two accesses of a row at every clock up to
  184.3 MHz.
- The search control and the peak merge keep their memory for a waiting software access for
  four cycles instead of six (design review, case H4). The worst table read of a running core
  is answered after 19 core and 3 fabric cycles, 208.44 ns at 128 MHz against 220 ns.
- REVISION reads 0x0000_0401.
- The changes of the RTL, the model, the bench and the unit benches are patches in ``eco/``,
  which ``make eco-source`` applies to a copy. ``make eco`` makes the change on release 4.0's
  routed database with 56 spare cells in ten clusters and 17 rewired cells, with no cell added,
  removed, resized or moved, and routes 127 nets again with every other net held.
  ``signoff/ortler_nbm_eco.toml`` signs the ECO layout off with a ``[frozen]`` table against
  release 4.0's routed DEF and its own goals.
- ``make timing-range`` times the ECO layout at 7.8125 ns beside 6.25 ns on the sign-off's
  parasitics, in both modes at every corner; ``constraints/func.sdc`` takes the core period from
  the variable ``core_period`` for that, and synthesis from it is unchanged.
- ``make ci`` runs in two lanes side by side at pinned thread counts.

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit 81174a8, with an empty ``build/`` and ``HOME``, rebuilt both layouts by
``make signoff`` in 85 minutes and gave::

    SIGNOFF PASS ortler_nbm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ortler_nbm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with the project's own checks passing on both layouts, the record of each within its bounds,
and release 4.0's and the ECO layout's DEFs byte for byte those of the development build
(md5 a7780010 and 9cd77f63). The sign-off found no lock to compare in those two runs. ``make
signoff-release`` then gave ``SIGNOFF PASS ortler_nbm-eco: 31 passed`` at the release bars,
the lock included, in 30.9 minutes, and ``make handoff`` wrote the views from the ECO database,
with ``RELEASE`` naming release 4.1 and ``REVISION`` 0x0000_0401, and read them back.

``make signoff`` of that clone stopped in its last step, the timing at 128 MHz, because the list
of spare flip-flops that it passes held newlines inside a quoted shell word. Commit 12578b4
mends that line and changes nothing else that a build reads; ``make timing-range`` then passed
in the same build with the figures of r27. Release 4.1 is commit 12578b4.

``make ci`` passed through ``.ci/run`` in a clean clone of commit e795142 with an empty
``HOME`` in 21.9 minutes on 15 cores, its layout lane at four jobs taking 21.7 minutes and its
checks lane 18.8 minutes (r27), against 29.6 minutes for release 4.0.

Closed in release 4.1
~~~~~~~~~~~~~~~~~~~~~

- Every count against another clock holds at 128, 160 and 184.3 MHz with every synchronizer
  late, and the layout is signed off at 6.25 ns and timed at 7.8125 ns (r27).
- The watchdog's limit by software, with the late-resolving unit bench failing exactly where
  the bounds predict, and the field seen at the top level by ``make edge-loss-check``.
- The worst answer of a running core within the timeout at 128 MHz, shown by the answer-time
  bench with every synchronizer late (197.17 ns), and the ERROR bound of a stopped core kept.
- The patched bench at 7.8125 ns with ``WATCHDOG`` 0 and at 6.25 ns with 1, on the patched RTL
  and on the ECO netlist, and failing on release 4.0's RTL on the change alone.
- The design review's cases H1 to H4 of the release 4.1 plan, each with its test or run.

Open at release 4.1
~~~~~~~~~~~~~~~~~~~

- The answer-time bench reached row spacings of 12 to 13 cycles at 128 MHz, within release
  4.0's hold of 15, and with release 4.0's keep it still answers in time there (212.79 ns). The
  need for the hold and the keep rests on the derived counts, which add the worst phase of each
  crossing independently. The wake hold's blocked wake edge and its stale fifth bit after a
  stop are argued in the reset and clock-stop specification and not simulated at the top level.
- The four new flip-flops are in no scan chain.
- The frozen check's ``except`` list and the spare choice belong to one build of release 4.0,
  and the choice moves with small changes of its weights.
- The sign-off's own bench counts no RTL assertion, so mutant 97 of the release 4.1 draw
  (``sw_hold`` of the peak merge held at 0) survives it, while the simulator's run of the bench
  and the peak port check kill it.
- The project's timing (``make timing-range``) reads output port slacks 0.06 to 0.22 ns below
  the sign-off's, while every register slack agrees within 0.4 ps.
- The kit's extra DRC rules were not run on the layouts of releases 3.0, 4.0 and 4.1.
- Every item of Open at release 4.0 but the release's range stays open.

Release 4.0
-----------

Release 4.0 runs the release 3.0 design with ``core_clk`` at 160 MHz (6.25 ns at the slow
corner), 25% faster than release 3.0, so that a search of 16 hypotheses takes at most 13.75 us
instead of 17.2 us (run r26). Its function at the ports, register map, pins and their order,
eleven SRAMs and clock gates are those of release 3.0.

Changes
~~~~~~~

- The timing budget came first. Release 3.0's routed layout was timed at 6.25 ns on its
  sign-off's parasitics in both modes at every corner and failed setup at the slow corner on
  600 endpoints, which the plan (section Timing budget at 160 MHz) groups into 14 classes with
  their count, worst slack, depth, measure and cost (``flow/timing_budget.tcl``,
  ``flow/timing_budget.py``).
- The 512-word SRAMs, whose read data comes up to 6.86 ns after the clock, are read in two
  cycles. The wrappers load their read register on the second edge and assert in every
  simulation that the port stays idle in between, and the constraints give those paths a
  multicycle of 2. The capture buffers hold the even samples in one macro and the odd ones in
  the other, so the reader still hands the lanes a sample a cycle, with one idle cycle between
  passes of odd length. The 256-word SRAMs keep one-cycle reads, with their clock pins one tree
  level earlier.
- Registers were added by hand in the peak merge's compare chains, the history filters and rank
  compare, the search control's read count and software answer, and the configuration read
  path, and ``rpt_ready`` reaches only the last select of the report queue. This adds 106
  registers and +1.4% synthesized cell area, and no search cycle but the second read cycle
  (2,162 against 2,161 cycles at 6.25 ns). Each changed unit runs beside release 3.0's on random
  input (``make capture-match``, ``peak-check``, ``control-check``, ``history-check``), and
  ``make peak-proof``, ``control-proof`` and ``history-proof`` prove the peak merge,
  configuration registers, report queue and history equal to release 3.0's cycle for cycle.
- The watchdog counts seven quiet core cycles instead of six, which holds for ``core_clk`` from
  138.2 to 184.3 MHz. A late-resolving unit bench shows both margins (``make
  watchdog-margins``), and ``make edge-loss-check`` runs at the period of ``design.json`` with a
  limit of 10. Because the table reads are two cycles longer, the AHB timeout holds from
  150 MHz, so release 4.0 is for 150 to 184.3 MHz and not for 128 MHz.
- The outline is derived again from the routed layout at 160 MHz: 3,126 x 1,954 um (6.108 mm2,
  1.60:1) at 62% utilization. This leaves the fullest lane fence at 78.0%, so the utilization,
  and no longer the fullest fence, sets the die.
- The route stage finds the nets that the sign-off's extraction can read in pieces by a rule
  instead of a name (``flow/split_nets.tcl``, ``make split-net-check``). The cause lies in the
  sign-off's extraction (see Open at release 4.0).
- The search path check of ``tests/unit/ctrl_a`` had a bench fault and now runs in ``make
  search-path-check``.

Clean checkout
~~~~~~~~~~~~~~

A clean checkout of commit fa62577, which adds records and documents to b4b23e4, was rebuilt
with an empty ``build/`` and ``HOME``. ``make signoff`` took 18.0 minutes, wrote the same DEF as
the development run and gave SIGNOFF PASS (``ortler_nbm``, 30 passed, the record included) with
setup +0.091 ns and hold +0.095 ns at 6.25 ns and 87.66 mW on the workload (goal 139.896 mW),
and the project's own checks passed. ``make signoff-release`` passed the release bars (SIGNOFF
PASS, 12.6 minutes).

``make ci`` passed through ``.ci/run`` in a clean clone of commit 3e14034 with an empty ``HOME``
in 29.6 minutes on 15 cores, against 15.9 minutes for release 3.0 (r25). A first clean run of
commit fa62577 failed on two check cases that still held release 3.0's die and core clock
period, and commit 3e14034 renewed them.

Closed in release 4.0
~~~~~~~~~~~~~~~~~~~~~

- Release 4.0 at 160 MHz: the timing budget of release 3.0's layout at 6.25 ns before any RTL
  change, the two-cycle reads of the 512-word SRAMs with their assertion seen failing on a read
  in two cycles in a row, the capture interleaved over its two macros, the pipeline registers
  of the peak merge, history, search control and configuration path, the watchdog limit of
  seven with both margins shown by a late-resolving unit bench, and setup met at the slow corner
  on the first layout (r26).
- Each re-pipelined unit beside release 3.0's on random input, and proved equal to it cycle for
  cycle where a proof decides (peak merge without software accesses, configuration registers,
  report queue, history). The reader and capture front end are compared with their memories.
- The design review's cases G1 to G5 of the release 4.0 plan, each with its test or run.
- The search path check of ``tests/unit/ctrl_a``. Its 252 mismatches came from a bench that
  drove the 29-bit lane metrics as 32 bits and planted metrics wider than 29 bits. It passes at
  8, 9 and 10 lanes and runs in ``make search-path-check``.
- The net that the sign-off's extraction read in pieces, found by a rule in any netlist
  (``flow/split_nets.tcl``) and seen on release 3.0's first route.
- The outline, derived again at 62% utilization from the release 4.0 netlist (3,126 x
  1,954 um).
- Mutant 95 of the release 3.0 draw is mutant 94 of the release 4.0 draw and was proved again
  on the new reader (r26).

Open at release 4.0
~~~~~~~~~~~~~~~~~~~

- The sign-off's extraction can read a routed net in pieces where five wire and via shapes meet
  at one point, depending on the order of the shapes. On release 3.0's first route it read
  ``net5080`` in two trees although the metal is whole. Its own routing check found 0 of 135,492
  nets open, its LVS found no open, and the flow's extraction joined the net. Taking any one
  shape away, or drawing a line straight through the point, made it read whole, and in shuffled
  orders of the shapes 1 to 8% came out split with five shapes at a point and none with four.
  The route stage routes such nets again without timing (``flow/split_nets.tcl``). A net that
  routes the same way twice keeps its point and is left to the sign-off's parasitics check,
  which fails on a net in pieces (r26: none left after routing again).
- The tree builder's depth moves by a level with small changes of the placement. Layouts of
  release 4.0 put the scan clock's insertion at 2.690 to 2.713 ns on the route stage's
  extraction until the root gate's first buffer moved beside it, the scan pin's chains shared a
  buffer and the builder got a slew aim (2.610 ns, r26). The margin of 0.091 ns on the
  sign-off's parasitics rests on those measures, not on a bound of the builder.
- The placement's own estimate of ``core_clk`` is -3.461 ns before any repair, on the history
  unit's carry preload driven by size-1 inverters of synthesis. ``flow/slack_pending`` lists
  ``place_setup_core_clk`` with that reason, and the repair after the tree closes it (r26).
- Between 138.2 and 150 MHz the watchdog holds, but a table read with every synchronizer on its
  way resolving late can reach the bridge's timeout, so release 4.0 is stated for 150 to
  184.3 MHz. At 184.3 MHz the wake hold has no margin when every synchronizer resolves late.
- The history unit's banks, the capture reader and banks narrower than 16 bits or without an
  enable are not gated. Synthesis's own gating is off, since the equivalence check found no
  proof for its gates (r25).
- The function of the gated lane rests on the capture reader's protocol, which the lane asserts
  in every simulation and the lane's proof assumes. The block is not proved equal to release
  3.0 in one proof. The units are compared one by one, the reader and capture front end only in
  simulation, and ``make peak-proof`` leaves out software accesses.
- Survivors 90 and 100 of the control mutants stay (design review, case E5). Survivors 0, 12
  and 109 are caught only by the unit checks, since the locked bench does not see them at the
  ports.
- The flow's SPEF has more capacitance on the clock nets than the sign-off's, from the router's
  pin access shapes, so clock sinks arrive later on it at the slow corner (r25: up to 15.2 ps
  against the 10 ps aim).
- The cell count, 119,343 at eight lanes, is over the requirements' 105,000. The plan's planned
  size is corrected, since eight is the fewest lanes that meet the cycle budget.
- A discard and a clearing write in the same core cycle are placed only by the unit bench of
  ``config_regs``, because the top level cannot place them (r23).
- The power check's activity comes from a run without cell delays, so glitch power is left out
  of the 87.66 mW.
- The capture latency bench starts its windows at even samples only, so the first read from an
  odd macro is not timed by it.
- The south-east region below the history stack is not given to the lanes. The band needs two
  rows of lane fences above the capture cluster, so the die height does not shrink with lanes
  there, and a lane outside the band would need a gate and trunk of its own. The die follows the
  utilization (62.1%) instead, and the placer puts part of the peak merge and the south units
  there (plan, section Outline).
- Density is not checked, since the block adds no fill layers.

Release 3.0
-----------

Release 3.0 (commit ac673cc, run r25) is a derivative of release 2.1 that recovers power by
clock gating and is laid out again on the release 2.0 outline. It draws 76.77 mW on the
sign-off's workload against release 2.1's 174.87 mW, with the function, ports, pin order, SRAMs,
outline and register map of release 2.1.

Changes
~~~~~~~

- Release 2.1's change is part of ``rtl/``, the bench, the model and the unit benches. The bench
  of release 2.1 is locked, and it gives the power activity and judges the function.
- The power budget of release 2.1 (plan, section Power budget, ``make power-budget``) put 119 of
  its 174.9 mW in the lanes, which were busy in 28% of the workload's cycles and clocked in all.
- Each lane's NCO, rotator, correlator line, metric and peak select run on the lane's own gate,
  open from its table load and first sample to its last result. The gated lane is proved equal
  to release 2.1's at its ports under the capture reader's protocol, which the lane asserts in
  every simulation, and runs beside it on random passes with its gated edges counted while idle
  (``make lane-check``; verification chapter, section Release 3.0).
- 25 banks of 17 to 600 registers in the peak merge, search control, report output, scheduler
  and configuration registers that load on one enable have a gate of their own in the RTL. Each
  gated unit was proved equal to release 2.1's by a unit equivalence that release 4.0 retired,
  and the equivalence check proves the routed netlist equal to the RTL. Every new gate takes
  ``scan_en`` as test enable, the root gate keeps ``test_mode``, and ``make clock-gate-check``
  checks that on the routed netlist. Synthesis's own gating is left off, since the equivalence
  check found no proof for its gates.
- The floorplan and tree stages find every gate by tracing, place the lane gates beside the root
  gate, balance every gated subtree and stop on a gate that they do not handle. Spare
  flip-flops take the root gate's or a root mux's clock by rule (plan, section Clock gating).
  The core mux takes ``scan_clk`` straight from its pin, which keeps the scan clock's insertion
  below 2.7 ns behind the deeper tree.
- The lanes fell from 119.0 to 45.1 mW, the gated banks from 13.2 to 3.2 mW and the core tree
  behind the gates from 29.5 to 15.5 mW. The search still takes 2,159 cycles. Setup slack is
  +0.265 ns against release 2.1's +0.240 ns, and the core tree is 0.59 ns deeper (r25).

In the RTL, release 3.0 changes the lane (its gated clock, the drain flag and the protocol
assertions) and the five units that gained bank gates, and wires ``scan_en`` to them. Each is
shown equal to release 2.1's unit at its ports.

Clean checkout
~~~~~~~~~~~~~~

A clean checkout of commit ac673cc with an empty ``build/`` and ``HOME`` rebuilt the layout by
``make signoff`` in 18.4 minutes with the same DEF as the development run and gave SIGNOFF PASS
(``ortler_nbm``, 30 passed, with the power goal of at most 139.896 mW and the recorded
figures), and the project's own checks passed. ``make signoff-release`` passed the release bars
(SIGNOFF PASS, 13.2 minutes), and ``make ci`` passed in another clean clone in 15.9 minutes. The
commits after ac673cc are records and documents, and ``make ci`` on commit ef81bf2 passed in a
clean clone in 23.0 minutes with the same DEF.

Closed in release 3.0
~~~~~~~~~~~~~~~~~~~~~

- Release 2.1's change in the sources. The WITHDRAWN flag is now an ordinary register of
  ``config_regs``, stitched into a scan chain like the others.
- The power budget of release 2.1 by unit and by kind, with the saving of each measure, before
  any RTL change (plan, section Power budget).
- The lane gates and bank gates, with the function shown unchanged at the ports of the lane and
  of each gated unit, the gates' test enables on ``scan_en``, the trees balanced across gated and
  free sinks, the spare flip-flops clocked by rule, and 76.77 mW against the goal of
  139.896 mW (r25).
- The design review's cases F1 to F5 of the release 3.0 plan, each with its test or run.
- Mutant 95 of the release 3.0 draw (``smp_first`` of the capture reader never reset), proved by
  ``make mutant-proofs`` to change no port of the block (r25).

Release 2.1
-----------

Release 2.1 (commit 0841fe2, runs r23 and r24) adds STATUS.WITHDRAWN, its clearing strobe
CTRL.CLEAR_WITHDRAWN and the REVISION register (0x0000_0201) to release 2.0, as a metal-only
change on 20 spare cells of the release 2.0 layout. No cell is added, removed, moved or resized.
The change was written as patches that ``make`` applied to a copy of the sources, made on the
routed database by ``make eco`` with every other net held, and signed off with the rest of the
layout frozen. Its cells come from five of the 85 spare clusters, and every point of the rows
still lies within 191.5 um of a cluster with free cells. The change entered the sources after
the release, and the ECO stage is rebuilt from the release commit.

Clean checkout
~~~~~~~~~~~~~~

A clean checkout of commit 0841fe2 with an empty ``build/`` and ``HOME`` rebuilt both layouts
by ``make signoff`` in 33.8 minutes and gave SIGNOFF PASS on each (``ortler_nbm``, release 2.0,
30 passed, and ``ortler_nbm-eco``, release 2.1, 31 passed), with the project's own checks
passing on both. ``make signoff-release`` passed the release bars on the ECO configuration, and
``make ci`` passed in another clean clone in 21.0 minutes. Every build gave the same DEFs byte
for byte. The commits after 0841fe2 are records and documents, and a clean-up of the spare-cell
stage that writes the same change. ``make ci`` on commit d65d272 passed in a clean clone in
23.0 minutes with the same DEFs.

Closed in release 2.1
~~~~~~~~~~~~~~~~~~~~~

- STATUS.WITHDRAWN, CTRL.CLEAR_WITHDRAWN and REVISION, specified in the interface manual, learnt
  by the model and checked by the patched bench and unit benches, which fail on the release 2.0
  RTL (r23).
- The metal-only change on 20 spare cells, proved equal to the patched RTL by the ECO stage and
  by the equivalence check, and signed off with the layout of release 2.0 frozen but for the
  spares and the registers that they feed, with the own checks on the ECO layout (r24).
- Mutant 99 of release 2.0, caught by the sample count check of ``ahb_errors``. Mutant 111 and
  mutant 3 of the release 2.1 draw, each proved equal at the ports by ``make mutant-proofs``
  (r23, r24).
- The design review's cases E1 to E5 of the release 2.1 plan, each with its test or run.
- The kit's extra DRC rules on the release 2.1 layout. ``make signoff-extra`` gave SIGNOFF PASS
  with every marker database of its 862 rules empty (r24, 49.1 minutes, on the development
  build of the same layout).

Release 2.0
-----------

Release 2.0 (commit d3cd868, run r22) is a derivative of release 1.1 with the same function,
ports, pin edges and order and the same eleven SRAMs, laid out again.

Changes
~~~~~~~

- Release 1.1's watchdog change is part of ``rtl/`` and ``tb/``, and ``make edge-loss-check``
  keeps its test: ``stop_restart`` must fail with release 1.0's watchdog limit. At release
  4.0's period the check uses a limit of 10.
- Registers that repeated another or held a constant left the RTL, and synthesis keeps only the
  749 copies of lane registers, one a lane, by name (run r20). Synthesis gives 120,373 cells and
  1,829,991 um2 against release 1.1's 123,657 and 1,867,008, and the RTL is proved equal to
  release 1.1's at its ports by the equivalence check. The lanes barely shrink, because the
  per-lane copies stay. A shared copy cost setup after the tree.
- 85 clusters of spare cells (1,870 cells, 27,760 um2, 1.29% of the cell area) stand within
  200 um of every point of the rows and in every unit's region, with their inputs tied and their
  flip-flops on a leaf of their domain's tree (plan, section Spare cells).
- The flow's estimates and extraction count the vias at the LEF's 20 ohm a cut instead of the
  platform's 2 ohm, so the flow's and the hand-off's parasitics agree with the sign-off's in
  resistance within 0.4%, and every clock sink within 12 ps (runs r19, r22).
- The history carry logic sits in fences in the channels of its memories. This empties the
  crowded mouth between ``hist_mem2`` and ``hist_mem1``, raises the placement's own estimate of
  ``core_clk`` to +0.297 ns, and gives the tree builder its cells (run r21).
- The outline is derived from the placed derivative. The fullest lane fence at 79.5% with its
  spares sets the die to 3,104 x 1,945 um (6.037 mm2, 1.60:1) at 62.2% utilization, where a die
  scaled to 62% would overfill that fence (plan, section Outline).

Without its spares the release 2.0 layout has 2.0% less cell area than release 1.1, and with
them 0.8% less (r22). In the RTL, release 2.0 changes the registers that repeated another or
held a constant (r20), proved equal to the release 1.1 RTL at the ports, and freezes it again
with the derived outline (plan, section Outline).

Clean checkout
~~~~~~~~~~~~~~

Two clean clones of commit d3cd868 with an empty ``build/`` and ``HOME`` passed ``make ci`` in
15.4 minutes, ``make signoff`` in 19.5 minutes with SIGNOFF PASS (30 passed) and the project's
own checks, the release bars in 12.3 minutes and the kit's extra DRC rules (r22).

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off of the routed layout (r22) and the project's own checks: scan shift
  through every chain, no unknown control output after reset, insertion and skew of every tree,
  no TopMetal2 shape and the kit's TM2.bR, the floorplan, spare-cell and scan targets, capture
  latency, and the hand-off views with their read-back.
- The design review's cases D1 to D5 of the release 2.0 plan, each with its test or run.
- The registers that synthesis kept only for the pairing by name, removed from the RTL or freed,
  but for the 749 lane copies kept by name for timing (r20).
- Spare cells for metal-only changes, counted by the floorplan check (r22).
- The flow's parasitics. The via resistance that made the clock nets a fifth of the sign-off's
  resistance (r16) is corrected in every stage (r19).
- The crowding at the ``hist_mem2``/``hist_mem1`` mouth (r21, r22).
- The clock check on the sign-off's parasitics at every corner and mode.
- The kit's extra DRC rules on the release layout. ``make signoff-extra`` in the clean checkout
  of d3cd868 gave SIGNOFF PASS with every marker database of its 862 rules empty (r22,
  43.5 minutes). The
  committed configuration leaves them out for their time, as the release bars do above 10,000
  cells.

Release 1.1
-----------

Release 1.1 (commit f1c6e30, runs r17 and r18) is the release 1.0 layout with an ECO of the
scheduler's watchdog. Release 1.0 withdrew a capture grant only after eight quiet core cycles,
so it could keep a capture from which a ``smp_clk`` stop had removed a single rising edge.
Release 1.1 withdraws after six, which catches every lost edge and never a running clock (reset
and clock-stop specification, section Watchdog limit; review case S7). In the RTL this is one
constant of the scheduler.

The change was made on the routed release 1.0 database (run r17). The RTL and bench changes are
patches in ``eco/``, the ECO stage brings the changed registers' cones into the database, and
``signoff/ortler_nbm_eco.toml`` signs the ECO layout off with a frozen table and its own goals.
The ECO added 34 cells, removed 25, resized or moved none and rerouted 104 nets, each figure
equal to the goal derived from the patch before routing. The release 1.0 RTL, scripts and
configuration are unchanged, so ``make`` still rebuilds and signs off that database too.

Clean checkout
~~~~~~~~~~~~~~

A clean checkout of commit f1c6e30 rebuilt both layouts by ``make signoff`` in 42.1 minutes and
gave SIGNOFF PASS for release 1.0's layout (30 passed) and the ECO layout (31 passed), with the
project's own checks passing on both. The ECO configuration passed the release bars in
17.2 minutes, both DEFs came out byte for byte as in r12 and r17, and ``make ci`` passed in
another clean clone in 23.8 minutes (r18). The kit's extra DRC rules were not run on the ECO
layout.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- Review case S7. Every ``smp_clk`` stop during a grant, down to one lost edge, is withdrawn and
  captured again. ``stop_restart`` removes one, two and three edges and fails with release 1.0's
  limit (``make edge-loss-check``).

Release 1.0
-----------

Release 1.0 (commit f2cc92c, runs r12 and r14) is the first released layout of the block, at
128 MHz, signed off in run r12.

The RTL froze at commit eb4cabf and was changed once more (commits 456dcc1 and 58df345, merged
at e96d033) for review case S4 (the heartbeat, the grant echo, the watchdog and the withdrawal
of a split capture) and for the capture latency target (``filled`` on the edge that writes the
last sample), each with its reason in the commit and in the design review table. Release 1.0
froze it again.

Clean checkout
~~~~~~~~~~~~~~

A clean checkout of commit f2cc92c rebuilt the layout of r12 by ``make signoff`` in
21.7 minutes with SIGNOFF PASS (30 passed), passed the release bars in 13.5 minutes, and passed
``make ci`` in another clean clone in 17.1 minutes (r14). The whole sign-off with the kit's
extra DRC rules passed on that layout in 46 minutes with every marker database of the 862 rules
empty (r15).

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- The whole RTL at full size (8 lanes, 11 SRAMs), the bit-exact reference model and the
  self-checking testbench with 12 runs, which pass on the RTL and, under the sign-off command, on
  the synthesized and routed netlists from random and all-ones starts.
- Review case S4. A capture that a ``smp_clk`` stop, a stop of the core or a sample reset may
  have split is discarded, and the search is tuned and captured again under the same number
  (reset and clock-stop specification, section Interrupted captures; ``stop_restart``).
- The capture latency, counted from the ``smp_clk`` edge that writes the last sample.
- The SRAM enable rule and the root gate's test enable, each shown by a bench check.
- The flow from synthesis through floorplan, scan (16 chains), power grid, placement, clock
  trees, routing and GDS, rebuilt by ``make`` from committed files.
- The design review's findings R1 to R13 and S1 to S7, each with its test or run.
