Ortler-NBM resets and clock stops
=================================

Ortler-NBM has three functional clock domains, each with its own reset port, and each can be
stopped, reset or restarted while the others run. Every reset is asserted asynchronously and
released synchronously on its own clock by a ``reset_sync`` wrapper. The reset synchronizers of
the core clock run on the ungated branch. In ``shift`` mode ``test_mode`` holds every reset
inactive.

Reset groups
------------

==================  ===================  =====================================================
Group               Reset                Registers
==================  ===================  =====================================================
core                ``core_rst_n``       capture reader, search control, lanes (asynchronous
                                         ``core_arst_n``), peak merge and history in flight and
                                         every SRAM control of the core side (synchronous
                                         ``core_srst_n``)
sample              ``smp_rst_n``        capture front end, the capture in progress, an answer
                                         of the sample bridge in preparation
fabric              ``fab_rst_n``        AHB slave
block               all three together   configuration, request queue, scheduler (buffer
                                         ownership, search numbering, tune handshake), report
                                         queue, core end of the AHB bridge, the handshake ends
                                         of both bridges on ``fab_clk`` and ``smp_clk`` (through
                                         their own ``reset_sync``), stop control, sweep counters
==================  ===================  =====================================================

The block reset is detected on the ungated core clock from synchronized copies of the three
reset ports. It asserts once all three have been seen low for 4 consecutive core cycles and is
held until all three are seen high again. While it still holds after the fabric and sample
resets have ended, the fabric side sees both the core and the sample domain in reset, because
each reports itself in reset until its end of the bridge is released, and it forwards no
access into a bridge whose fabric end is still held. A core or sample access then ends in ERROR
with no effect, at once, or in the first seven fabric cycles after the fabric reset at the
latest in its 16th cycle unless the block reset ends in time for it to be forwarded and served
(section Release 5.1). A reset of one domain alone never clears the configuration or the
bookkeeping of searches.

What each reset does alone
--------------------------

Core reset
    Drops the search being read, correlated, merged or filtered, up to the push of its report
    into the report queue. That search gives no report, ``DROPPED`` counts it and records its
    number, and its buffer is freed. Queued requests, full buffers, a capture in progress,
    queued reports and every register and table stay. The AHB core end keeps the access that
    it holds and answers it from its own result.

Sample reset
    Clears the capture being written and the filled flags, and holds the heartbeat still. A
    buffer granted for capture is therefore withdrawn by the watchdog (or by the stop rule if
    ``core_clk`` is stopped), and its search is tuned and captured again under the same search
    number, as described under Interrupted captures. A capture that the core has already seen
    filled stays full. Either way the search gives exactly one report. Full buffers and searches
    are not touched. The sample end of the sample bridge keeps its acknowledge, which belongs to
    the block reset, and its answer fields, which no reset clears, so an answer that the fabric
    side may be taking does not change. An answer in preparation is dropped, and its request is
    taken again two sample cycles after the reset, once the level synchronizers have refilled.
    The read is then answered if the answer comes in time, and otherwise ends in ERROR at the
    timeout.

Fabric reset
    Clears the AHB slave. No search is dropped. An access that was in flight may or may not have
    taken effect, because the bus itself is reset. The fabric ends of the bridges belong to the
    block reset, so an access already forwarded keeps its request and fields and is answered by
    the far end, and the answer is dropped.

    After the reset a core access in the first seven fabric cycles waits until the core end has
    answered an access that was in flight, and is then served, or ends in ERROR if it cannot be
    forwarded by its fifth data cycle (section Release 5.1). A later core access, and every
    sample access, ends in ERROR at once while such an answer is outstanding.

    The AHB slave leaves its reset two ``fab_clk`` edges after ``fab_rst_n`` rises, one edge
    after the master's first address phase. An address phase taken on that last edge in reset is
    kept and served in the next cycle, with ``ahb_hreadyout`` low meanwhile, so the first access
    after the reset gets its wait state, with ``fab_clk`` running or restarted. This holds when
    ``fab_rst_n`` rises at least a setup time before the first edge.

Block reset
    Clears every register. The peak table and the history are then swept to zero (512 and 256
    cycles) while software already has access to them.

Core reset release
~~~~~~~~~~~~~~~~~~

The core reset is released by one register stage and reaches every lane register and SRAM
control on the same ungated edge, so its tree is timed for recovery in one core cycle across
the die. ``core_arst_n`` (asynchronous) and ``core_srst_n`` (asserted on a clock edge) are both
held asserted, after ``core_rst_n`` rises, until the root gate has been open for two cycles with
them asserted. A core reset given while a stop holds the gate closed is therefore processed by
the gated registers when the gate opens again, and is never missed.

SRAM enables, and every signal that passes from the core group into the block group (request
pops, buffer releases, report pushes), come from registers that ``core_srst_n`` resets on a
clock edge. Data that leaves the asynchronously reset registers passes two such registers before
an SRAM pin or the block group, so a write captured in the cycle of an asynchronous assertion is
cleared before it reaches a pin. SRAM address and data registers have no reset.

Minimum lengths
---------------

=================  ==========================  ===============================================
Reset              Minimum length              Derivation
=================  ==========================  ===============================================
``core_rst_n``     100 ns                      The fabric side sees ``core_in_reset`` through a
                                               two-register synchronizer, within 3 fabric
                                               cycles (60 ns), and must see it to answer new
                                               accesses with ERROR at once. The core registers
                                               are cleared asynchronously at once, and the
                                               release is held inside until the gated registers
                                               have seen the reset, so no core cycle count binds.
``smp_rst_n``      4 ``smp_clk`` cycles        The sample synchronizer needs 2 cycles to hold
                   (130.2 ns)                  the release; the fabric side sees
                                               ``smp_in_reset`` within 3 fabric cycles (60 ns).
                                               The heartbeat then stands still for at least
                                               195 ns, so a granted capture is always
                                               withdrawn and captured again.
``fab_rst_n``      4 ``fab_clk`` cycles        The fabric synchronizer needs 2 cycles, and the
                   (80 ns)                     AHB-Lite reset itself needs the bus to see
                                               ``ahb_hreadyout`` high.
block reset        all three low together for  The detector synchronizes each port (2 cycles)
                   at least 4 core cycles,     and counts 4 cycles; each domain's own minimum
                   each at least its own       must also hold. With every clock running this is
                   minimum, every clock        at least 130.2 ns.
                   running
=================  ==========================  ===============================================

A reset given while its own clock is stopped clears its domain at once and is released after
the clock restarts. A reset given while a partner's clock is stopped is kept until the partner
has seen it: the buffer grant and the capture's filled flag are levels, so either side's reset
returns both to a consistent state without a pulse that could be missed.

Root gate
---------

The block closes the core root gate when the request queue is empty and no search, report,
reset release, sweep or AHB access is in flight, and opens it on any synchronized wake event:
an AHB access forwarded to the core, a capture done, ``stop_req`` falling, or a core reset. The
gate never closes while ``rpt_valid`` is high.

Each lane has a second gate below the root gate, for its datapath alone (units description,
section Lane clock). A closed root gate stops the lanes' free and gated clocks together, so the
lane gates take no part in a stop, and a pass stopped halfway continues with its gate open.
Their test input is ``scan_en``, not ``test_mode``.

Stop handshake
--------------

The chip clock unit stops ``core_clk`` only after ``stop_ack``.

1. ``stop_req`` rises. The block raises ``stopping``, offers no new report and refuses every AHB
   access that reaches the core end.
2. It waits until the report on ``rpt_*``, if any, has been accepted and the bridge is idle. An
   access that was forwarded before ``stop_ack`` may still open the gate, and is refused.
3. It closes the gate, which freezes every gated register, the search with them, and raises
   ``stop_ack``.
4. While ``stop_ack`` is high, no event opens the gate.
5. After ``core_clk`` runs again and ``stop_req`` falls, the block opens the gate and lowers
   ``stop_ack``. Four core cycles later it lowers ``stopping``, so that an access forwarded just
   as ``stop_ack`` rose is refused after the restart and never executed. The search continues
   where it stopped. A buffer granted for capture is withdrawn on the first gated edge, and its
   search is captured again (Interrupted captures).

Clock stops
-----------

``smp_clk`` may stop at any time, with the receiver. A buffer granted for capture is then
withdrawn and its search captured again in a later idle slot (Interrupted captures). A sample
read from software that is stranded by the stop ends in ERROR after the bridge timeout and has
no effect, because the sample window is read only.

``fab_clk`` stops only while the AHB bus is idle. The bridges hold their state and go on when the
clock restarts.

``core_clk`` stops only through the stop handshake above.

Interrupted captures
--------------------

A capture must hold 1,024 consecutive samples of one burst. The receiver goes on in time while
``smp_clk`` is stopped, so a capture that resumed after a stop would join samples from two
different times. The block therefore discards every capture that a stop or a sample reset may
have split and captures the search again from sample 0, under the same search number. The
receiver sees the tune of that search repeated, and exactly one report follows.

Signals
~~~~~~~

=================  ================  ===========================================================
Signal             From              Meaning
=================  ================  ===========================================================
``heartbeat``      ``capture``       toggles on every ``smp_clk`` edge, 0 in the sample reset
``arm_echo[k]``    ``capture``       ``arm[k]`` as the sample side has taken it, one edge after
                                     its synchronizer
``resumed``        ``stop_control``  high on the first gated edge after a stop
``arm[k]``         ``scheduler``     the grant of buffer k
``filled[k]``      ``capture``       the capture of buffer k is complete, set only while the
                                     grant is seen high
=================  ================  ===========================================================

``heartbeat`` and ``arm_echo`` reach the scheduler through two-register synchronizers.

Withdrawal
~~~~~~~~~~

An open grant is withdrawn when

* the watchdog sees no heartbeat change for as many core cycles as its limit, or
* the gate opens after a stop handshake. A core that was stopped cannot tell whether
  ``smp_clk`` stopped and restarted meanwhile, so every open grant is withdrawn on the first
  gated edge. ``stop_control`` holds ``resumed`` while the gate is closed for a stop and clears it
  one cycle after the gate opens. The gate's latch passes the enable of one cycle to the next
  edge, so the gated registers see ``resumed`` on exactly one edge.

A withdrawal takes priority over a filled flag seen in the same cycle. From then on the
scheduler ignores ``filled[k]`` of that grant and takes these steps:

1. It keeps ``arm[k]`` high until ``arm_echo[k]`` is seen high, then lowers it.
2. It waits until ``arm_echo[k]`` and ``filled[k]`` are both seen low. The sample side has then
   seen the grant fall, aborted the capture (``capturing`` cleared, the sample count back to
   0, no filled flag) and cleared ``filled[k]``.
3. It repeats the tune handshake with the same ``tune_beam`` and ``tune_freq``, pops no request
   and takes no new search number.
4. It raises ``arm[k]`` again when it lowers ``tune_req``, and the capture starts from the next
   idle slot.

The buffer stays in the granted state throughout, so no request is popped and the root gate
stays open. Step 1 closes a hole that a bare wait for a low echo would leave. If ``smp_clk``
stops within the first edges of a grant, or the stop rule withdraws a grant whose echo is still
held in the stopped core's synchronizer, the echo reads low while the grant is already in the
sample side's synchronizer. A new grant could then follow the old one without a low level that
the sample side sees, and the two would merge. A high echo proves that the sample side has
taken the grant, so it will also see the grant fall. While ``smp_clk`` stays stopped the buffer
waits, as a granted buffer did before.

Watchdog limit
~~~~~~~~~~~~~~

Every stop of ``smp_clk`` during an open grant must be seen, down to one lost rising edge, and a
running clock must never be. The watchdog measures the time between two heartbeat changes as
the core sees them.

A heartbeat change at time t is seen at a core edge more than two and at most four core cycles
after t: up to one cycle to the first synchronizer edge, one more if that register resolves
late, and the two registers. The uncertainty of the synchronizer is therefore just under two
core cycles. Two ``smp_clk`` edges r core cycles apart are seen at least floor(r) - 1 and at most
ceil(r) + 1 cycles apart. With a limit of L (``quiet_limit``) the scheduler withdraws when L core
edges without a change follow each other, which needs seen changes at least L + 1 cycles apart.

With R the ratio of the sample period to the core period, a running clock is seen at most
ceil(R) + 1 cycles apart and is never withdrawn while R is at most L - 1. A single lost edge
leaves 2R cycles, is seen at least floor(2R) - 1 cycles apart and is always withdrawn while R is
at least (L + 2) / 2. Every longer stop leaves more time between the edges and is withdrawn too.

=====  ==================  =====================  =============================================
L      Running clock kept  Single lost edge seen  ``core_clk`` with ``smp_clk`` at 30.72 MHz
=====  ==================  =====================  =============================================
6      R up to 5.0         R from 4.0             122.9 to 153.6 MHz
7      R up to 6.0         R from 4.5             138.2 to 184.3 MHz
8      R up to 7.0         R from 5.0             153.6 to 215.0 MHz
=====  ==================  =====================  =============================================

The limit is six plus the ``WATCHDOG`` field of ``CTRL`` (bits 11:9, interface manual), so six
to thirteen quiet cycles, and the field resets to 0. The scheduler withdraws when the quiet count
reaches or passes the limit, and the count stops at the limit. Software sets the field for the
core clock, with ``smp_clk`` at 30.72 MHz:

=====  =====  ===============================================================================
Field  Limit  ``core_clk``
=====  =====  ===============================================================================
0      6      122.9 to 153.6 MHz, for the base configuration at 128 MHz
1      7      138.2 to 184.3 MHz, for the fast configuration at 160 MHz
=====  =====  ===============================================================================

Between 138.2 and 153.6 MHz either value holds, for example at 6.6 ns (151.5 MHz, R = 4.93).
The fields 2 to 7 give limits of 8 to 13, which miss single lost edges below 153.6, 169.0, 184.3,
199.7, 215.0 and 230.4 MHz. Field 2 also holds at 160 MHz, with 11.2 ns of margin for a running
clock but 2.6 ns for a lost edge, against 4.9 and 8.9 ns with field 1.

With ``core_clk`` at 128 MHz (``T`` = 7.8125 ns) and the field at 0, R is 4.17:

================================  ======================  ============================
Rising edges of ``smp_clk``       Spacing in core cycles  Seen spacing, core cycles
================================  ======================  ============================
running, 32.552 ns apart          4.17                    3 to 6, never withdrawn
one edge lost, 65.1 ns apart      8.33                    7 to 10, always withdrawn
two edges lost, 97.7 ns apart     12.50                   11 to 14, always withdrawn
================================  ======================  ============================

A running clock keeps its grant up to R = 5.0, a sample period of 39.06 ns, so it has 0.83
cycles (6.5 ns) of margin. A single lost edge is seen down to R = 4.0, two sample periods of
62.5 ns, so it has 2.6 ns of margin on the two periods. With ``core_clk`` at 128 MHz the limit
holds for ``smp_clk`` from 25.6 to 32.0 MHz.

With ``core_clk`` at 160 MHz (``T`` = 6.25 ns) and the field at 1, R is 5.21:

================================  ======================  ============================
Rising edges of ``smp_clk``       Spacing in core cycles  Seen spacing, core cycles
================================  ======================  ============================
running, 32.552 ns apart          5.21                    4 to 7, never withdrawn
one edge lost, 65.1 ns apart      10.42                   9 to 12, always withdrawn
two edges lost, 97.7 ns apart     15.62                   14 to 17, always withdrawn
================================  ======================  ============================

A running clock keeps its grant up to R = 6.0, a sample period of 37.5 ns, so it has 0.79
cycles (4.9 ns) of margin. A single lost edge is seen down to R = 4.5, two sample periods of
56.25 ns, so it has 8.9 ns of margin on the two periods. With ``core_clk`` at 160 MHz the limit
holds for ``smp_clk`` from 26.7 to 35.6 MHz. At 184.3 MHz R is 6.0, the end of the range, and a
lost edge has 16.3 ns of margin.

The limit is counted in core cycles, so ``core_clk`` must stay within the range of the field
while a grant is open. Clocks taken from the terminal's reference oscillator differ from nominal
by parts per million, well inside it.

A wrong field fails in two ways. A limit one below the clock's own value, the field at 0 with
``core_clk`` at 160 MHz, withdraws a running clock only when its synchronizer resolves late,
since its changes are then seen seven cycles apart. The capture is repeated, which costs time
and no report. A limit one above, the field at 1 at 128 MHz, lets a single lost edge pass, since
it can be seen seven cycles apart. The capture then joins samples from two times and its report
is wrong. The reset value of 0 is therefore the safe one until software sets the field. It also
keeps the limit of six for every driver since release 2.0, which writes 0x0000_0031 to ``CTRL``
to set ``ENABLE``. A field that held the limit itself would be set to 0 by that write, and a
limit of 0 withdraws every grant in its first cycle.

A new value is compared from the cycle after the write. Because the count is compared by
reaches-or-passes, a write that lowers the limit below the count of an open grant withdraws that
grant at once, and its capture is repeated. An equality compare would instead let the count run
on past the new limit and wrap, leaving the watchdog blind meanwhile.

Release 1.0 withdrew after eight cycles, which needs seen changes nine cycles apart, and let a
stop that removed a single edge pass unseen in some phases. Release 1.1 lowered the limit to six
by an ECO of the scheduler, for ``core_clk`` at 128 MHz. Release 4.0 raised it to seven for
160 MHz and was therefore not for 128 MHz. Release 4.1 sets it through the field.

A sample reset holds the heartbeat at 0. From its assertion to the first change after its
release at least 195 ns pass (the 130.2 ns minimum and two release edges), about 25 core cycles
at 128 MHz and 31 at 160 MHz, so a sample reset during an open grant always trips the watchdog.

The watchdog's unit bench (``tests/unit/watchdog``) runs the scheduler of release 4.1 at core
periods of 5.4259, 5.43, 6.25, 6.6, 7.0, 7.23 and 7.8125 ns, each with the field values whose
limit holds there, and resolves each heartbeat change one edge late at random. Each case gets
240 single lost edges, every other one at the phase that gives the narrowest seen spacing, and
the bench fails unless both the widest running and the narrowest lost-edge spacing were reached.
Each run also changes the field during an open grant, and a limit lowered below the quiet count
must trip at once. ``make watchdog-margins`` runs the bench as it stands, which must pass, and
with other values, which must fail exactly where the bounds above predict. Field 0 at 5.4259,
5.43 and 6.25 ns and field 1 at 5.42 ns (R = 6.006) withdraw a running clock. Field 1 at
7.8125 ns and field 2 from 6.6 to 7.8125 ns miss a single lost edge. A scheduler that compares the
count for equality misses the lowered limit.

Rules that follow
~~~~~~~~~~~~~~~~~

* A capture that gives a report was taken with ``smp_clk`` running, ``smp_rst_n`` high and the
  core not stopped, from the end of its search's last tune to its last sample.
* A search keeps its number through any number of repeated tunes.
* A stop or sample reset while no buffer is granted withdraws nothing.
* A grant ends when the core has seen the capture's filled flag, which rises 2 ``smp_clk``
  cycles after the edge that takes the last sample from ``iq_*`` and reaches the core through a
  two-register synchronizer. BUFFERn of ``STATUS`` then reads 2. A stop that closes the gate, or
  a sample reset, before then costs the capture.
* Every stop handshake during a grant costs the capture, even when ``smp_clk`` ran through it.
  A chip that stops the core more often than once a capture (about 35 us with the tune and the
  wait for the slot) keeps a granted search from ever completing.

Counts against other clocks
---------------------------

Several waits are counted in core cycles, or in fabric cycles against the core's answer, while
the event they wait for comes from another clock. Each is derived for three core clocks: the base
configuration at 128 MHz (``T`` = 7.8125 ns), the fast one at 160 MHz (``T`` = 6.25 ns), and
184.3 MHz (``T`` = 5.4259 ns), the top of the watchdog's range. The layout does not reach
184.3 MHz, which is only the bound to which the counts are derived. ``fab_clk`` runs at 50 MHz
(``F`` = 20 ns) and ``smp_clk`` at 30.72 MHz (``S`` = 32.552 ns). A synchronizer's output
follows its input after more than one and at most two cycles of its own clock, or three if its
first register resolves late. Every bound is taken with every synchronizer on the way
resolving late. Margins are in ns, and a negative margin is a count that fails at that clock.

Release 4.0
~~~~~~~~~~~

============================  ==============================================  ======  ======  ======
Count of release 4.0          Bound                                           128     160     184.3
                                                                              MHz     MHz     MHz
============================  ==============================================  ======  ======  ======
watchdog, 7 quiet cycles,     ``S`` at most 6 ``T``                           14.32   4.95    0.00
running clock kept
watchdog, 7 quiet cycles,     2 ``S`` at least 9 ``T``                        -5.21   8.85    16.27
single lost edge withdrawn
heartbeat still in a sample   still for 9 ``T`` or more, against 195 ns       124.69  138.75  146.17
reset
wake hold, 15 cycles          next request of a row seen less than            -1.88   -17.50  -25.74
                              6 ``T`` + 4 ``F`` after the last fell,
                              against 16 ``T``
``stopping`` for 4 gated      a request held through a stop is decoded        1 edge  1 edge  1 edge
edges after a stop            by the 4th gated edge
block reset after 4 cycles    overlap of 5 ``T``, against the sample          91.14   98.95   103.07
all low                       reset's 130.2 ns
first 7 fabric cycles after   the fabric sees the core leave the block        60.94   68.75   72.87
the fabric reset              reset 5 ``T`` + 3 ``F`` after its release,
                              against 160 ns
AHB timeout, ERROR in the     ``core_ack`` of the worst read of a row         -27.50  10.00   29.78
16th fabric cycle             24 ``T`` + 3 ``F`` after its address phase,
                              against 220 ns
``tune_freq`` one cycle       both outputs bounded to one core cycle          holds   holds   holds
ahead of ``tune_req``
capture's last word           port B reads it 34 ``T`` after port A           265.63  212.50  184.48
                              writes it
============================  ==============================================  ======  ======  ======

Three counts fail with release 4.0. The watchdog lets a single lost ``smp_clk`` edge pass at
128 MHz. The wake hold is short at every clock of the range once the synchronizers resolve late,
so the root gate can close between two accesses of a row. The worst read of a table then ends in
ERROR at 128 MHz although the core runs. Every other count holds at all three clocks.

Watchdog
    The limit L keeps a running clock while ``S`` is at most (L - 1) ``T`` and withdraws a single
    lost edge while 2 ``S`` is at least (L + 2) ``T`` (section Watchdog limit).

Heartbeat in a sample reset
    A sample reset holds the heartbeat still for at least 195 ns, and a heartbeat still for
    (L + 2) ``T`` is always withdrawn. With the highest limit of 13 this is 117.19 ns at 128 MHz,
    so every value of the field holds at every clock of the range.

Wake hold
    A wake keeps the root gate open for a number of cycles after its level is gone, so that the
    next access of a row finds the gate open. The fabric lowers ``core_req`` with the answer. The
    core end lowers ``core_ack`` once its request synchronizer sees that, at most 4 ``T`` later.
    The fabric forwards the next access one edge after its acknowledge synchronizer sees
    ``core_ack`` fall, at most 4 ``F`` later, and the stop control sees the new request at most
    3 ``T`` after that. It saw the last request fall more than 1 ``T`` after ``core_req`` fell,
    so it sees the two less than 6 ``T`` + 4 ``F`` apart: at most 16, 18 and 20 cycles at 128,
    160 and 184.3 MHz. With every synchronizer on time the bound is 4 ``T`` + 3 ``F``, 11, 13 and
    15 cycles. A hold of H cycles keeps the gate open while the spacing is at most H cycles,
    that is while 6 ``T`` + 4 ``F`` is at most (H + 1) ``T``. The hold of 15 cycles of release
    4.0 is short at every clock with late synchronizers. The gate then closes and the request
    opens it again, which adds three core cycles to the answer (AHB timeout).
    The bound adds the worst phase of each crossing independently, which one row need not reach
    all at once. With every synchronizer late and the phase of ``fab_clk`` stepped across a core
    period over 200 rows, the bench of ``make answer-time-check`` reached spacings of 12 to 13,
    13 to 16 and 15 to 18 cycles at 128, 160 and 184.3 MHz, so at 128 MHz its rows stayed within
    the hold of release 4.0. The derived bound stays the rule.

End of a stop
    ``stopping`` stays high for four gated edges after the gate opens and is still seen high on
    the fifth, so an access that reached the core during the stop is refused. Its request is
    stable when the gate opens, so the core end decodes it on the fourth gated edge, and would
    on the fifth if its synchronizer resolved late. The count runs on core edges only and holds
    at any period. An access that arrives later is executed, and answered well within the AHB
    timeout.

Block reset
    The detector needs the three synchronized ports low on four consecutive edges. Each port is
    seen low at most three cycles after it falls and high more than one cycle after it rises,
    so an overlap of 5 ``T`` is always detected: 39.06, 31.25 and 27.13 ns. The sample reset's
    minimum of 130.2 ns covers it.

Fabric reset window
    For seven fabric cycles after its reset the AHB slave lets a core access wait for the
    core's status instead of refusing it. After a block reset released at time 0, the core
    raises ``core_srst_n`` at most 5 ``T`` later (the port synchronizers, the release register
    and one edge, all late), and the fabric sees ``core_in_reset`` fall at most 3 ``F`` after
    that: 99.06, 91.25 and 87.13 ns. The window ends no earlier than 160 ns.

AHB timeout
    The slow case is a read of a table that follows an answered access at once. The fabric
    forwards it at most 4 ``T`` + 3 ``F`` after its address phase (the previous access's
    four-phase return, as under Wake hold). With the gate open the core end answers at most
    17 ``T`` after the forward: three for the request synchronizer, one for the decode, one for
    the memory request, six while the unit keeps its memory, five for the two-cycle read of a
    table and its registered answer, and one for ``core_ack``. If the gate closed in between,
    the stop control needs up to 3 ``T`` to see the request and one more cycle to open the gate,
    and the request synchronizer, whose input is stable by then, takes the next two gated
    edges. That is 20 ``T`` after the forward. The answer must reach the fabric's synchronizer
    in time for the 14th cycle, that is less than 11 ``F`` (220 ns) after the address phase
    with a late synchronizer.

    With the gate closed the total is 24 ``T`` + 3 ``F``: 247.50, 210.00 and 190.22 ns at 128,
    160 and 184.3 MHz, which holds for core periods below 6.67 ns (150 MHz). With the gate open
    it is 21 ``T`` + 3 ``F``: 224.06, 191.25 and 173.94 ns, which holds for core periods below
    7.62 ns (131.25 MHz). In release 4.1 the search control and the peak merge keep their
    memory for at most four cycles, which takes two cycles off and gives 19 ``T`` + 3 ``F``:
    208.44, 178.75 and 163.09 ns. The history units keep six cycles, but their reads take three
    cycles to the answer instead of five, so they are no slower. With every synchronizer on time
    the gate stays open, and the worst read of release 4.0 is answered after 19 ``T`` + 2 ``F``
    (188.44, 158.75 and 143.09 ns) against 240 ns, two cycles sooner in release 4.1. An
    access to a stopped or reset domain ends in ERROR within 16 fabric cycles at every core
    clock, because the fabric's own count bounds it.

``tune_freq`` setup
    ``tune_freq`` is loaded one core cycle before ``tune_req`` rises, and both outputs are
    bounded to one core cycle by the constraints, which follow the period. The receiver reads
    ``tune_freq`` only after its own synchronizer has seen ``tune_req``, so the margin is that
    synchronizer's time, more than one of the receiver's cycles, at any core period. The fall
    of ``tune_req`` and the wait for ``tune_ack`` to fall are four-phase and count no time.

Capture's last word
    ``filled`` rises on the sample edge that writes sample 1,023. The core sees it after its
    synchronizer and starts the search at least one cycle later, and the shortest read (a
    window of one timing) reads 31 samples ahead of the last one, so port B reads that word at
    least 34 core cycles after port A wrote it. A late synchronizer only delays the read.

Release 4.1
~~~~~~~~~~~

The table above fixes the changes of release 4.1:

* The watchdog's limit becomes six plus the ``WATCHDOG`` field of ``CTRL`` (bits 11:9), which
  resets to 0 and is set to 0 at 128 MHz and to 1 at 160 MHz (section Watchdog limit).
* The wake hold becomes 31 cycles, so that the root gate stays open between two accesses of a
  row at every clock up to 184.3 MHz, which takes the gate's reopening out of the worst answer.
* The search control and the peak merge keep their memory from a waiting software access for at
  most four cycles instead of six. With the gate open the bridge's own request synchronizer can
  resolve late, so the hold alone saves three cycles and leaves the worst table read at
  21 ``T`` + 3 ``F`` (224.06 ns at 128 MHz, 4.06 ns over the timeout). The shorter keep saves two
  more. The history units keep six cycles, since their reads take two cycles less.

The hold is one 5-bit count (``hold``) in the stop control, clocked by the ungated core root
clock like the rest of the stop control. The block reset sets it to 31. A wake loads 31, the
count then falls by one on every root edge, and the gate closes only when it is 0. Because every
bit sees every root edge, the count does not depend on the state of the gate:

* A wake on an edge that the closed gate blocks loads the whole hold. The gate opens on the next
  edge and passes 32 edges in all after a wake of one cycle, such as a capture done.
* The stop handshake closes the gate whatever the count, and no event opens it while
  ``stop_ack`` is high. The count runs on during the stop, so a stop longer than the rest of the
  hold ends with the count at 0, and the gate closes on the first edge after ``stopping`` falls
  unless a new wake comes. After a shorter stop the rest of the hold counts on from where it
  stood. No bit can be left stale by a stop.

Release 4.1's change clocked the fifth bit (``hold_high``) by the gated core clock, because its
spare flip-flops lay behind the root gate. A wake on a blocked edge then loaded the low bits
alone, a hold of 15. By the bound of section Wake hold, 10 ``T`` - 4 ``F`` is -1.88, -17.50 and
-25.74 ns at 128, 160 and 184.3 MHz, the margins of release 4.0. A row of accesses still kept
the gate open, because the wake of an access lasts until its answer, so a later wake edge passed
the open gate and loaded 31. A stop also froze the fifth bit, and a bit left at 1 kept the gate open for up to
31 more edges after the stop. The one-clock hold of release 5.0 loads 31 on a blocked edge too, so
that case now has the margins of every other wake.

With every synchronizer late the hold of 31 cycles leaves 15, 13 and 11 cycles over the spacing
of a row at 128, 160 and 184.3 MHz, 26 ``T`` - 4 ``F`` (123.13, 82.50 and 61.07 ns), whether the
wake's first edge passes the gate or not. The 16-cycle ERROR bound of a stopped or reset domain
does not change. The answer-time bench checks both cases at every period of its range
(verification, section Answer time).

============================  ==============================================  ======  ======  ======
Count of release 4.1          Bound                                           128     160     184.3
                                                                              MHz     MHz     MHz
============================  ==============================================  ======  ======  ======
watchdog, 6 + field quiet     ``S`` at most (L - 1) ``T``, field 0 at         6.51    4.95    0.00
cycles, running clock kept    128 MHz, 1 at 160 and 184.3 MHz
watchdog, 6 + field quiet     2 ``S`` at least (L + 2) ``T``, the field       2.60    8.85    16.27
cycles, single lost edge      as above
withdrawn
heartbeat still in a sample   still for (L + 2) ``T`` or more, against        132.50  138.75  146.17
reset                         195 ns
wake hold, 31 cycles          next request of a row seen less than            123.13  82.50   61.07
                              6 ``T`` + 4 ``F`` after the last fell,
                              against 32 ``T``
``stopping`` for 4 gated      a request held through a stop is decoded        1 edge  1 edge  1 edge
edges after a stop            by the 4th gated edge
block reset after 4 cycles    overlap of 5 ``T``, against the sample          91.14   98.95   103.07
all low                       reset's 130.2 ns
first 7 fabric cycles after   the fabric sees the core leave the block        60.94   68.75   72.87
the fabric reset              reset 5 ``T`` + 3 ``F`` after its release,
                              against 160 ns
AHB timeout, ERROR in the     ``core_ack`` of the worst read of a row         11.56   41.25   56.91
16th fabric cycle             19 ``T`` + 3 ``F`` after its address phase,
                              against 220 ns
``tune_freq`` one cycle       both outputs bounded to one core cycle          holds   holds   holds
ahead of ``tune_req``
capture's last word           port B reads it 34 ``T`` after port A           265.63  212.50  184.48
                              writes it
============================  ==============================================  ======  ======  ======

Every count now holds at the three clocks. The worst read of a table, with every synchronizer
on its way resolving late, is answered 208.44 ns after its address phase at 128 MHz. Without the
shorter keep it would be 224.06 ns, 4.06 ns after the 220 ns that the timeout leaves. A software
access of the search control's or the peak merge's memory during a search still takes one slot
of the search, only two cycles sooner.

Release 5.1
~~~~~~~~~~~

An access that cannot be forwarded at its address phase waits in a hold state: a write for its
data, any access for the return of the previous handshake, and in the first seven fabric cycles
after a fabric reset one that finds its domain in reset or the previous request still open. The
AHB slave forwards it only while the far end's answer can still reach the acknowledge
synchronizer less than 11 ``F`` after the address phase, and otherwise ends it in ERROR at the
timeout. Forwarded on the edge at which the wait count reads c, the access leaves (c + 1) ``F``
after its address phase.

Core end
    A core access that waits for the previous handshake, or for the core reset to end, finds the
    root gate open when it is forwarded, because the wake hold of 31 cycles runs from the previous
    request, or from the core reset. The core end then answers at most 15 ``T`` after the forward
    (section AHB timeout), so the forward must come by (c + 1) ``F`` + 15 ``T`` < 11 ``F``, that is
    c at most 4 at 128 MHz. A write that waits only for its data, and an access forwarded at its
    address phase, may find the gate closed and are answered at most 18 ``T`` after the forward,
    which is at most ``F`` + 18 ``T`` after the address phase. The worst read of a row
    (4 ``T`` + 3 ``F``) is forwarded by count 3, so a row of accesses is served as before.

Sample end
    The sample end toggles ``smp_ack`` at most 5 ``S`` after the forward: three cycles for its
    request synchronizer, one to accept, load the answer and read the macro, and one to toggle.
    5 ``S`` is 162.76 ns, so a held sample access is forwarded only up to count 1. The access that
    the AHB slave takes on the last edge of its reset is forwarded one cycle after its address
    phase, like a held access at count 0.

Register access
    A register read of the idle block is forwarded at its address phase, a write one edge later
    with its data. With the root gate open, the core end's request synchronizer shows the request
    on the second core edge after the forward, the bridge takes it on the third and raises
    ``core_ack`` on the fourth, more than 3 ``T`` and at most 4 ``T`` after the forward. With the
    gate closed, the stop control sees the request on the second edge and raises the gate's
    enable on the third, and the request synchronizer, whose input is stable by then, takes the
    fourth and fifth edges, which puts ``core_ack`` on the seventh, at most 7 ``T`` after the
    forward. A gate that closes while the request arrives gives a time in between. The fabric's
    acknowledge synchronizer shows ``core_ack`` on the second fabric edge after it rises, the AHB
    slave raises ``ahb_hreadyout`` on the next, and the transfer ends one cycle later. With
    ``core_ack`` more than 3 ``T`` and at most 7 ``T`` after the address phase, 18.75 to 43.75 ns
    at 160 MHz and 23.44 to 54.69 ns at 128 MHz, a read ends in its 4th to 6th data cycle at
    160 MHz and in its 5th or 6th at 128 MHz, and a write one cycle later, over every phase of
    ``fab_clk`` against ``core_clk``.

    A late acknowledge synchronizer adds one fabric cycle. The core end's request synchronizer
    samples a changing request only on an edge that the gate passes. Resolving late, it puts
    ``core_ack`` at most 5 ``T`` after the forward with the gate open, and no later than a closed
    gate does if the gate closes behind that edge, so it adds nothing to the bound. A late request
    synchronizer in the stop control opens a closed gate one edge later, with ``core_ack`` at most
    8 ``T`` after the forward: 50 ns at 160 MHz, still within the third fabric cycle, and
    62.50 ns at 128 MHz, within the fourth. With every synchronizer late, a read takes up to
    7 data cycles at 160 MHz and 8 at 128 MHz, and a write one more.

============================  ==============================================  ======  ======  ======
Count of release 5.1          Bound                                           128     160     184.3
                                                                              MHz     MHz     MHz
============================  ==============================================  ======  ======  ======
held core access forwarded    5 ``F`` + 15 ``T`` against 220 ns               2.81    26.25   38.61
by count 4
core access forwarded by      ``F`` + 18 ``T`` against 220 ns                 59.38   87.50   102.33
count 0, gate closed
held sample access forwarded  2 ``F`` + 5 ``S`` against 220 ns                17.24   17.24   17.24
by count 1
sample access forwarded at    5 ``S`` against 220 ns                          57.24   57.24   57.24
its address phase
============================  ==============================================  ======  ======  ======

Every other count of release 4.1 holds unchanged. A held access that is not forwarded by its
count, and a forwarded one that is not answered in time, end in ERROR at the timeout, so every
access still ends within 16 fabric cycles. A forwarded core access is answered before the
timeout while ``core_clk`` runs at 128 MHz or more, so a core access that the timeout ends is
one that a stop holds, and the core end refuses it.
