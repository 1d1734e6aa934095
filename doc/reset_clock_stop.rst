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
sample              ``smp_rst_n``        capture front end, the capture in progress, the sample
                                         end of the sample bridge
fabric              ``fab_rst_n``        AHB slave, the fabric ends of both bridges
block               all three together   configuration, request queue, scheduler (buffer
                                         ownership, search numbering, tune handshake), report
                                         queue, core end of the AHB bridge, stop control, sweep
                                         counters
==================  ===================  =====================================================

The block reset is detected on the ungated core clock from synchronized copies of the three
reset ports. It asserts once all three have been seen low for 4 consecutive core cycles and is
held until all three are seen high again. A reset of one domain alone therefore never clears
the configuration or the bookkeeping of searches.

What each reset does alone
--------------------------

Core reset
    Drops the search being read, correlated, merged or filtered, up to the push of its report
    into the report queue. That search gives no report, ``DROPPED`` counts it and records its
    number, and its buffer is freed. Queued requests, full buffers, a capture in progress,
    queued reports and every register and table stay. The AHB core end keeps the access that
    it holds and answers it from its own result.

Sample reset
    Clears the capture being written. The buffer stays granted, so the capture starts again at
    the next idle slot under the same search number. Full buffers and searches are not touched.

Fabric reset
    Clears the AHB slave and the fabric ends of the bridges. No search is dropped. An access
    that was in flight may or may not have taken effect, because the bus itself is reset. After
    the reset the fabric side waits until both bridges are idle before it forwards again.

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
                                               The core side needs to see nothing, because the
                                               grant is a level.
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
   where it stopped.

Clock stops
-----------

``smp_clk`` may stop at any time, with the receiver. A capture in progress resumes with the
next samples when the clock restarts. A sample read from software that is stranded by the stop
ends in ERROR after the bridge timeout and has no effect, because the sample window is read
only.

``fab_clk`` stops only while the AHB bus is idle. The bridges hold their state and go on when the
clock restarts.

``core_clk`` stops only through the stop handshake above.
