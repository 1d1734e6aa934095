Ortler-NBM units and internal interfaces
========================================

This chapter of the specification gives each module's ports and the rules that the units
keep between them. The function and the arithmetic are in the interface manual, which is
the reference for every figure here. ``L`` is ``LANES``.

Resets inside the core domain
-----------------------------

====================  ==========================================================================
Signal                Use
====================  ==========================================================================
``core_arst_n``       core reset, asserted asynchronously, released on an ungated core edge.
                      Resets the capture reader, the search control and the lanes.
``core_srst_n``       the clocked copy: asserted on the first or second core edge after
                      ``core_arst_n``, released on the same edge as ``core_arst_n``. Used as a
                      synchronous reset by the peak merge, the history unit and every register
                      that drives an SRAM enable or a signal into the block-reset group.
``block_rst_n``       block reset, from a register on the ungated core clock. Asynchronous
                      reset of the block-reset group: configuration, request queue, scheduler
                      (buffer ownership, search numbering, tune handshake), report queue,
                      the core end of the AHB bridge and the sweep counters.
``smp_rst_n_s``       sample reset, synchronized to ``smp_clk``.
``smp_in_reset``      sample status for the fabric side, from a register on ``smp_clk``: high
                      while the sample reset or ``smp_block_rst_n`` holds the sample end.
``fab_rst_n_s``       fabric reset, synchronized to ``fab_clk``.
``fab_block_rst_n``   block reset, synchronized to ``fab_clk``: the request and tags of both
                      bridges in ``ahb_slave``.
``smp_block_rst_n``   block reset, synchronized to ``smp_clk``: the acknowledge of the sample
                      bridge in ``capture``.
====================  ==========================================================================

Data that leaves asynchronously reset registers for the peak merge, the history unit, an SRAM
write or the block-reset group passes two registers that ``core_srst_n`` resets before it is
used. A write captured in the cycle of an asynchronous core reset assertion is then cleared
before it reaches a pin. All reset synchronizers of the core clock run on the ungated branch.

Module list
-----------

=====================  ======================================================================
Module                 Contents
=====================  ======================================================================
``ortler_nbm``         top: instances and wiring only
``clock_reset``        three ``clock_mux``, the root ``clock_gate``, the reset synchronizers,
                       the block-reset detector, ``core_srst_n``
``stop_control``       gate enable, stop handshake, wake synchronizers, wake hold (ungated core
                       clock)
``ahb_slave``          AHB-Lite decode, the fabric ends of the core and sample bridges
``capture``            sample front end, port A of ``cap_mem0`` to ``cap_mem3``, the sample end
                       of the sample bridge
``capture_reader``     port B reads, broadcast of samples to the lanes, up to ``MAX_PASSES``
                       passes (2 at the top)
``search_control``     ``uw_mem`` and ``hyp_mem`` owner, search sequence, lane loading
``lane``               ``nco``, ``rotator``, ``correlator``, metric and peak, behind a
                       ``clock_gate`` of its own (``L`` copies)
``peak_merge``         ``peak_mem0`` and ``peak_mem1`` owner, best hypothesis, peak sweep
``history``            ``hist_mem0`` to ``hist_mem2`` owner, filters, rank, history sweep
``scheduler``          request queue, buffer table, search numbers, tune handshake, grants
``report_out``         4-entry report queue, ``rpt_*``, without the report bits that
                       ``ZERO_FIRST`` and ``ZERO_BITS`` name (21:19 at the top)
``config_regs``        core end of the AHB bridge, registers, software memory port
``sram_*``             macro wrappers with registered outputs
``clock_mux``          wrapper of a ``sg13g2_mux2_2`` for clocks
``clock_gate``         wrapper of ``sg13g2_slgcp_1``
``sync_bit``           two-register synchronizer
``reset_sync``         reset synchronizer: asynchronous assertion, release after two edges
=====================  ======================================================================

Clock and reset wrappers
------------------------

``clock_mux (input clk0, input clk1, input select, output clk)``: ``clk = select ? clk1 : clk0``.

``clock_gate (input clk, input enable, input test_enable, output gated_clk)``: latch-based
gate, ``test_enable`` forces it open.

``sync_bit #(RESET_VALUE = 0) (input clk, input rst_n, input d, output q)``: two registers,
asynchronous clear to RESET_VALUE.

``reset_sync (input clk, input rst_n, input test_mode, output rst_n_sync)``: ``rst_n_sync``
falls with ``rst_n`` and rises on the second ``clk`` edge after ``rst_n`` rises.
``test_mode`` high holds the output high.

SRAM wrappers
-------------

Every wrapper ties ``*_DLY`` to 1 and the BIST inputs to 0, registers the read data at the
macro pins with no logic in front and passes the other inputs straight through. A read starts
at the macro's edge, the edge that samples ``enable`` with ``write`` low, and ``rdata`` holds
between reads.

The 256-word wrappers and port A of ``sram_2p_512x32`` read in one cycle. Their read register
loads on every edge, so the word is in ``rdata`` after the edge that follows the macro's edge.
The layout clocks the 256-word macros one tree level ahead of their read registers, because
their read data comes within a few picoseconds of the 6.25 ns period.

The 512-word macros give their read data more than one core cycle after the clock. Port B of
``sram_2p_512x32`` and ``sram_1p_512x64`` therefore read in two cycles: the read register loads
only on the second edge after the macro's edge, from a flag that follows the read. The port must
be neither read nor written on the edge in between, which ``b_read_then_idle`` and
``read_then_idle`` assert in every simulation. The functional constraints give the path from the
macro's clock pin to the read register two cycles for setup and one for hold.

``sram_1p_512x64 (clk, enable, write, [8:0] address, [63:0] wdata, [63:0] mask, [63:0] rdata)``,
likewise ``sram_1p_256x64`` (8 address bits) and ``sram_1p_256x32`` (8 address bits, 32 data
bits). ``sram_2p_512x32`` has one such set of ports for port A (``a_*``, ``a_clk``) and one for
port B (``b_*``, ``b_clk``), each 32 bits wide, with the mask tied to all ones inside.

The enables at the macro pins must be consistent at every clock edge. In a cycle with
``A_MEN`` high the macro either writes (``A_WEN`` high, ``A_REN`` low) or reads (``A_WEN`` low,
``A_REN`` high), so ``A_REN`` is never high in a cycle in which the macro writes. The macro would
otherwise pass the written word to ``A_DOUT`` (write-through), and ``rdata`` would change
although no read was made. ``A_BIST_EN`` is always low, because the BIST inputs would
otherwise take over the port. The same holds for each port of ``sram_2p_512x32``, whose port B
never writes.

Software memory port
--------------------

``config_regs`` forwards each software access to a memory over one port to the owning unit.
The request holds until the unit answers in the cycle of ``sw_ack``.

===============  =====  ==========  =======================================================
Signal           Width  From        Meaning
===============  =====  ==========  =======================================================
``sw_req``       1      config      one per unit (``sw_req_search``, ``sw_req_peak``,
                                    ``sw_req_hist``)
``sw_write``     1      config      write
``sw_select``    2      config      memory of the unit: search 0 ``uw_mem``, 1 ``hyp_mem``;
                                    peak 0 ``peak_mem0``, 1 ``peak_mem1``; history 0 to 2
``sw_index``     10     config      64-bit memories: word index * 2 + half; ``uw_mem``: word
``sw_wdata``     32     config      write data
``sw_ack``       1      unit        one cycle; for a read ``sw_rdata`` is valid in it
``sw_refused``   1      unit        with ``sw_ack``: not executed (the unit is in core reset)
``sw_rdata``     32     unit        read data
===============  =====  ==========  =======================================================

A unit answers within 12 core cycles: it gives software the SRAM at least one cycle in every 8.
While ``core_srst_n`` is low it answers every request at once with ``sw_refused``.

The search control and the history unit grant their memories through a ``sw_port_arbiter``,
which answers a write on the edge after the grant and a read ``READ_LATENCY`` edges after it (3
by default). With ``unit_request`` high it grants the seventh cycle of a waiting request and
raises ``grant_next`` in the cycle before. The search control answers a read of ``uw_mem`` or
``hyp_mem`` five edges after the grant, from a register of its own, so a write is answered 7
cycles and a read 11 cycles after ``sw_req_search`` rises. The peak merge answers the port
itself (section Peak merge).

In release 4.1 the arbiter takes the grant's cycle from ``KEEP_CYCLES`` (6 by default), and the
search control sets it to 4. It then grants the fifth cycle of a waiting request and answers a
write 5 cycles and a read 9 cycles after ``sw_req_search`` rises, so that the worst table read
reaches the bridge within its timeout at 128 MHz (reset and clock-stop specification, section
Counts against other clocks).

=================  ==============================  ======================================
Edge after grant   ``uw_mem`` read                 ``hyp_mem`` read
=================  ==============================  ======================================
1                  address and enable loaded       address and enable loaded
2                  macro samples the address       macro samples the address
3                  word in ``rdata``
4                  word in ``sw_answer``           word in ``rdata``
5                  ``sw_ack``                      word in ``sw_answer``, ``sw_ack``
=================  ==============================  ======================================

Every read of the 512-word macros needs an idle cycle after it, so no table read of ``hyp_mem``
is issued in the cycle of ``grant_next`` for ``hyp_mem``, in the cycle of the grant or after a
software read. This relies on ``sw_select`` holding while ``sw_req_search`` is high.

A read of either table therefore reaches the bridge two core cycles later than in release 3.0.
From ``core_req`` to ``core_ack`` it takes 15 core cycles and up to one more for the request's
synchronizer, 100 ns at 6.25 ns. With two fabric cycles for the acknowledge's synchronizer and
one for the response, the transfer ends in its 11th data cycle at the latest (the 10th in
release 3.0), five cycles before the bridge's timeout would end it with ERROR.

Buffer grant (core to sample)
-----------------------------

Levels, so that a reset of either side returns both to a consistent state.

================  =====  ==========  =======================================================
Signal            Width  From        Meaning
================  =====  ==========  =======================================================
``arm``           2      scheduler   buffer k is granted to the sample side; at most one bit
                                     is high at a time
``filled``        2      capture     buffer k holds a complete capture; rises on the edge that
                                     writes the last sample while the grant is seen high,
                                     falls when ``arm[k]`` is seen low
``arm_echo``      2      capture     ``arm[k]`` one edge after the sample side's synchronizer
``heartbeat``     1      capture     toggles on every ``smp_clk`` edge, 0 in the sample reset
``resumed``       1      stop        high on the first gated edge after a stop
                         control
================  =====  ==========  =======================================================

The scheduler raises ``arm[k]`` only with ``filled[k]`` seen low, and lowers it once it sees
``filled[k]`` high, which is the capture done. ``capture`` aborts a capture whose grant falls
(``capturing`` cleared, sample count back to 0, no filled flag), so the next grant captures
from sample 0. A sample reset clears ``filled``, the capture in progress, the echo and the
heartbeat. ``capture`` also takes ``core_enable`` (``CTRL.ENABLE``, synchronized) to refuse
buffer reads.

The scheduler's watchdog counts core cycles without a heartbeat change (``quiet_cycles``). An
open grant is withdrawn when the count reaches or passes ``quiet_limit``, six plus
``watchdog_extra`` (``CTRL.WATCHDOG`` from ``config_regs``), or when ``resumed`` is high. The
count stops at the limit. A write that lowers the limit below the count therefore withdraws at
once instead of letting the count wrap. Release 4.0 withdrew after seven quiet cycles, releases
1.1 to 3.0 after six and release 1.0 after eight.
The withdrawn buffer stays GRANTED with ``withdrawn[k]`` set, keeps ``arm[k]`` until
``arm_echo[k]`` is seen high, then waits for the echo and ``filled[k]`` to be seen low and
repeats the tune handshake from TUNE_SETUP, with ``tune_beam``, ``tune_freq`` and
``target_buffer`` unchanged, before it raises ``arm[k]`` again. Since the buffer is GRANTED, no
request is popped and ``busy`` stays high meanwhile. The reset and clock-stop specification
gives the rule and the watchdog limit.

Capture front end
-----------------

``capture`` stores each buffer in its pair of macros by the parity of the sample number n, so
that the capture reader can read the pair alternately. Both ports address a macro with n[9:1].

==============  ========  =============
Macro           Buffer    Samples
==============  ========  =============
``cap_mem0``    0         even n
``cap_mem1``    0         odd n
``cap_mem2``    1         even n
``cap_mem3``    1         odd n
==============  ========  =============

The sample side writes through port A on ``smp_clk``, one sample in the cycle after the sample
is taken. A software read of the capture window also uses port A of the macro that holds the
sample, which bit 2 of the address selects, and answers one cycle after the macro's edge. The
software address of sample n is the one in the interface manual, whatever macro holds it.

Scheduler to search control
---------------------------

===================  =====  ==========  ====================================================
Signal               Width  From        Meaning
===================  =====  ==========  ====================================================
``search_valid``     1      scheduler   a full buffer waits for its search
``search_buffer``    1      scheduler   its buffer
``search_beam``      6      scheduler   its beam
``search_number``    16     scheduler   its search number
``search_take``      1      search      one cycle: search control starts it; the buffer is
                                        now under search
``lookup_valid``     1      scheduler   read TUNE_FREQ of ``lookup_beam``
``lookup_beam``      6      scheduler
``lookup_done``      1      search      one cycle, with ``lookup_freq`` (24 bits)
===================  =====  ==========  ====================================================

``history`` gives the scheduler ``report_push`` (the report of the search under search is
queued, so its buffer is freed). When ``core_srst_n`` falls while a buffer is under search, the
scheduler frees it, counts the drop in DROPPED and records its number.

Search control to capture reader and lanes
------------------------------------------

=====================  ========  ==========  ================================================
Signal                 Width     From        Meaning
=====================  ========  ==========  ================================================
``read_start``         1         search      one cycle: start reading
``read_buffer``        1         search      buffer to read
``read_first``         10        search      first sample index (WINDOW_START)
``read_count``         11        search      samples a pass (effective length + 31)
``read_passes``        2         search      passes, ceil(HYP_COUNT / L), 1 or 2
``read_busy``          1         reader      passes in progress
``lane_taps``          64        search      taps of the search, stable during it
``lane_load``          L         search      one-hot: load ``lane_inc`` as the lane's next increment
``lane_inc``           32        search
``smp_valid``          1         reader      a sample for the lanes
``smp_first``          1         reader      first sample of a pass: NCO phase 0, next increment
                                             becomes current
``smp_last``           1         reader      last sample of a pass
``smp_pass``           2         reader      pass number
``smp_i``, ``smp_q``   16 each   reader      the sample
=====================  ========  ==========  ================================================

The lanes take the next increment on ``smp_first``. The search control loads the increments
of pass p + 1 during pass p, after the lanes have taken pass p's first sample. The reader
leaves one idle cycle between passes of odd length and none between passes of even length
(section Capture reader).

Capture reader
--------------

``capture_reader`` takes ``read_start`` only while ``read_busy`` is low, and samples the other
read inputs only with it. It reads sample i of a pass from port B of the buffer's even or odd
macro by i[0]. A port-B read takes two core cycles: the wrapper loads ``b_rdata`` on the second
edge after the edge that samples the enable, and the port must not be enabled on the edge in
between (assertion ``b_read_then_idle``). Inside a pass the two macros take turns, so each is
idle in every other cycle.

A pass of odd length ends on the parity on which the next pass begins. With WINDOW_START 300
and 181 samples, for example, the first pass ends at sample 480 and the second begins at 300,
both in the even macro. The reader therefore puts one cycle without a read between two such
passes, and ``smp_valid`` is low for one cycle between them. The lanes need a sample in every
cycle only inside a pass.

The registers of the read path load on these edges, counted from the edge that samples
``read_start`` (edge 0):

======  ===================================================  ===========
Edge    Loads                                                Release 3.0
======  ===================================================  ===========
0       ``read_busy``, first index, count, ``pass_done``     0
1       ``cap_b_enable``, ``cap_b_address``, tag stage 0     1
2       macro read, tag stage 1                              2
3       tag stage 2                                          \-
4       ``b_rdata``, tag stage 3                             3
5       ``near_*``                                           4
6       ``smp_*``                                            5
======  ===================================================  ===========

The lanes take the first sample on edge 7, one edge later than in release 3.0, so a search
takes one core cycle more, and two when its two passes have odd length. A pass ends on a count
of the samples left, with ``pass_done`` registered one sample ahead.

Search control
--------------

``hyp_mem`` reads take two cycles, and the macro must be idle in the cycle after every read.
A 64-bit word holds two hypotheses, so the search control issues one hypothesis a cycle, reads
the macro for each even one and lets the odd one that directly follows take the high half of the
same word from the read register, which holds it for two cycles. Each ``lane_load`` comes one
cycle later than in release 3.0, and without software accesses the last one of a pass comes 12
cycles after the first issue. A software access to ``hyp_mem`` in between delays the remaining
loads by up to three cycles. The loads of the second pass are issued from the cycle after
``smp_first`` of pass 0 and need 13 cycles, plus three for each software access to ``hyp_mem``,
out of a pass of at least 32 samples. ``second_pass_loaded`` asserts that they have ended when
pass 1 opens.

The beam table reads of ``uw_mem`` keep one cycle. The read count is formed in two stages
after the settings word, 1024 - WINDOW_START first and then the smaller of that and the length,
and both end before the hypothesis loads, so a fetch is complete 13 cycles after its first issue
(12 in release 3.0).

Lanes to peak merge
-------------------

Each lane gives, one cycle after its last correlation of a pass, ``result_valid`` with
``result_metric`` (29), ``result_timing`` (10), ``result_inc`` (32) and ``result_pass`` (2).
All lanes give their results in the same cycle. The search control gives ``search_meta``
(beam, search number, HYP_COUNT, WINDOW_START, passes) stable from ``search_take`` until the
peak merge answers ``merge_taken`` for the last pass.

The metric M of the interface manual is a 32-bit field whose bits 31:29 are always 0, because
the squares of the scaled correlator outputs sum to less than 2^29. The units carry it as 29
bits. The peak table and the history memory store it zero-extended, and the report queue holds
report bits 21:19 (metric bits 31:29) as constant 0.

Lane copies
-----------

Every lane has its own copy of the registers that take the same value in all lanes: the
correlator's negate flags, taken from ``lane_taps``, the two corrections counted from them, the
rotator's input samples, ``result_pass`` and the last-sample tag. A single register would drive
readers in every lane region, which the layout places apart, so synthesis keeps the copies by
name (tools notes, section Synthesis). The correlator's delay line holds every sum yI + yQ in 13
bits and every difference yI - yQ in bits 12:1 alone, because both have the same low bit.

Lane clock
----------

Each lane runs its datapath on its own gated clock, from a ``clock_gate`` on the lane's branch
of the gated core clock (``g_lane[N].u_lane.u_clock_gate``). The enable is

``datapath_enable = load || smp_valid || draining``

where ``draining`` is a register on the lane's free clock, set by a pass's last sample and
held while that sample's tag is in the pipeline (``draining`` equals the OR of ``tag_last``).
The gate is open for a table load, for every sample and for the seven edges after the last
sample of a pass, which carry the last correlation through the rotator (2), the correlator
(3) and the metric (2) into the peak registers. It is shut at every other edge, so the delay
line and the NCO phase hold between passes. The gate's ``test_enable`` is ``scan_en``, so every
lane gate is open in shift. With ``test_mode`` high and ``scan_en`` low the gates work as in
function.

The enable is an OR of three registers (``lane_load`` from the search control, ``smp_valid``
from the capture reader's second stage and ``draining``), because its path ends at the gate,
whose clock arrives ahead of the lane's leaves.

=====================  =====  ==============================================================
Registers              Clock  Contents
=====================  =====  ==============================================================
``fill``               free   samples of the pass so far (6)
``tag_*``              free   valid, first and last tags beside the datapath (3 x 7)
``result_valid``       free   result strobe
``draining``           free   gate held open after a pass's last sample
``u_nco``              gated  next and current increment, phase, ``result_inc`` (4 x 32)
``u_rotator``          gated  input samples, sine and cosine, four products (140)
``u_correlator``       gated  delay line (800), tap controls (96), corrections, partial and
                              total sums (176)
metric and peak        gated  squares, metric, best metric, timings, ``result_pass`` (127)
=====================  =====  ==============================================================

After synthesis a lane has 1460 registers on its gated clock and 29 on the free clock.

The datapath stages hold stale values while the gate is shut. No stale value reaches a result,
because a pass writes every stage it reads before its first correlation, and the gate is open
at every edge from the pass's first sample to its last result. This holds under the capture
reader's protocol, which each lane asserts (``pass_opens_first``, ``pass_contiguous``): a pass
opens with ``smp_first`` and carries a sample in every cycle up to ``smp_last``. The taps and
``window_start`` need no hold for the gating, because every register that takes them is written
again during the pass before it is used.

Peak merge
----------

``peak_merge`` takes a pass's results into two register banks, ``a_*`` on the cycle after
``result_valid`` and ``b_*`` one cycle later, and masks the lanes whose hypothesis is not below
HYP_COUNT. It writes the peak table and finds the best hypothesis from ``b_*``, which holds
until the next pass. ``merge_taken`` is high on the cycle after the last pass's
``result_valid``.

The peak table is written one lane pair a cycle while ``b_*`` holds the pass, because
hypotheses 2k and 2k + 1 go to ``peak_mem0`` and ``peak_mem1`` at the same word. A masked lane
leaves its word unwritten. The merge never reads the peak table, only software does
(``software_reads_only``).

The best hypothesis is found in two steps of three stages each, first over each group of four
lanes and then over the groups together with the best of the earlier pass. Each step compares
every pair of its candidates in segments of ten metric bits, combines the segments into a
one-hot choice in the next stage and loads the chosen candidate in the third. The result of the
second step is the running best, which ``best_hyp``, ``best_timing``, ``best_metric`` and
``best_inc`` show. The running best is candidate 0 of that step and takes part only in a second
pass, so the earlier pass keeps a tie. It loads in every first pass, and in a second pass only
when a group wins.

==================  ======  ============================================================
Stage               Cycle   Result at its end
==================  ======  ============================================================
``b_event``         2       segment compares of each group (``u_select``)
``stage_event[0]``  3       one-hot choice of each group
``stage_event[1]``  4       best of each group
``stage_event[2]``  5       segment compares of the pass (``u_select_pass``)
``stage_event[3]``  6       one-hot choice of the pass
``stage_event[4]``  7       running best, ``best_beam``, ``best_search``, ``best_valid``
                            after the last pass
==================  ======  ============================================================

The cycle counts from the pass's ``result_valid``. The segment compares load on every edge,
because their candidates hold, and the other stages load only in their cycle. ``best_valid`` is
high on the eighth cycle after the last pass's ``result_valid``, as in release 3.0. A pass must
find every stage and the writes idle (``pass_spacing``).

After the block reset the unit sweeps both memories to zero, one word a cycle. A core reset
pauses the sweep. No results may arrive while ``sweeping`` is high, because the writes of a
pass wait for the sweep.

The unit answers the software memory port itself. A request waits while the unit writes or
sweeps, for at most six cycles, four in release 4.1. The grant is registered (``sw_go``), and the memory inputs take
the access one cycle later, so that the request and ``core_srst_n`` reach only a few control
registers in the grant cycle. The unit gives up the cycle after the grant, and after a read
also the next one, because a 512-word macro must stay idle in the cycle after a read.

=========  ==========================  ==========================
Answer     ``sw_ack``                  Release 3.0
=========  ==========================  ==========================
refusal    1 cycle after the request   1 cycle after the request
write      2 cycles after the grant    1 cycle after the grant
read       5 cycles after the grant    3 cycles after the grant
=========  ==========================  ==========================

A read is thus answered at most 11 cycles after its request. An access granted in the cycle
before ``core_srst_n`` falls is not executed and is answered with ``sw_refused``, where release
3.0 executed it. Because the unit now waits in the cycle after a grant rather than in the grant
cycle, a request that meets the writes of a pass can be granted one cycle earlier or later than
in release 3.0, and each read during a sweep makes the sweep one cycle longer.

Peak merge to history to report
-------------------------------

``peak_merge`` gives ``best_valid`` (one cycle), ``best_beam``, ``best_search``, ``best_hyp``
(4), ``best_timing`` (10), ``best_metric`` (29), ``best_inc`` (32). ``history`` gives
``report_valid`` and ``report_data`` (64) to ``report_out``, holding until ``report_ready``.
The cycle with both high is ``report_push``.

``rpt_ready`` arrives 3.5 ns into the 6.25 ns cycle. In ``report_out`` it only selects between
next states formed for both of its values and opens the gate of the output register, whose data
does not depend on it, because a waiting entry always goes out before a pushed report.

History unit
------------

An update reads the beam's count word and state word of all three history memories on
consecutive cycles, runs the filters, writes the state and count words back and reads the power
state of the 63 other beams from ``hist_mem2`` for the rank. Every read returns on the second
edge after the memory inputs are registered, because ``sram_1p_256x64`` keeps a one-cycle read
with its read register at the macro pins. The writes go out between the scan reads, and
``report_valid`` rises two cycles after the last scan read returns. Without software accesses an
update takes 75 core cycles from the cycle of ``best_valid`` to the first cycle of
``report_valid``. A software access holds the update's next memory operation for its cycle.

Each filter adds ``m * 256 >> n``, ``~(s >> n)`` and ``1 - r`` to the old state ``s`` (``r`` set
when the low ``n`` bits of ``s`` are nonzero), which equals the interface manual's
``s + ((m * 256 - s) >> n)`` because ``m * 256`` has eight low zero bits. The three terms are
reduced to a sum and a carry word in the cycle of the state read, and the 64-bit sum is taken in
four 16-bit steps. The first scan read goes out in the second step, so that its data returns
with the sum complete.

For a core clock of 6.25 ns the unit holds these registers beside those of release 3.0. None of
them adds a cycle to any output.

====================  =====  ==================================  ==================================
Register              Bits   Loaded                              Holds
====================  =====  ==================================  ==================================
``filter_select[m]``  4      with the count                      one-hot ``n mod 4``, all low for a
                                                                 first update
``filter_high[m]``    1      with the count, unless it is 0      ``n >= 4``
``carries[m]``        64     with the count                      ``m * 256 >> n`` (``m * 256`` for a
                                                                 first update) until the state
                                                                 returns, then the carry word
``byte_greater``      8      with each scan read's data          byte ``k`` of the read state is
                                                                 greater (byte 7 signed)
``byte_equal``        8      with each scan read's data          byte ``k`` is equal
``update_operation``  3      every cycle                         the next operation of an update,
                                                                 from the next state
====================  =====  ==================================  ==================================

The state read's cycle thus holds one shift of the state, by an AND-OR of four fixed shifts
followed by a shift by 4, and the carry-save step. An empty select gives a zero state term, and
the old state is taken as zero for a first update, so ``m * 256`` passes with zero carries. Each
filter has its own copy of the shift, which can be placed with the filter's registers in its
channel. Each memory keeps its own update count, so the copies can differ and synthesis keeps all
three. In the cycle after a scan read returns, the byte flags and ``rank_below`` give the step
of ``rank``, where release 3.0 took its two 32-bit comparisons. ``update_operation`` starts the
software grant and the memory inputs from a register, so the filter and scan control no longer
run through the arbiter into all 192 write data bits.

The unit is compared with release 3.0's in simulation and proved equal to it cycle for cycle,
the relations in the table above included (verification chapter, section History unit).

Stop control
------------

``stop_control`` runs on the ungated core clock. It takes ``core_busy`` (any unit has work:
queue not empty, buffer granted or full or under search, sweep, tune handshake, report queue
not empty, bridge access open, reset release), ``bridge_busy``, ``rpt_valid`` and the
synchronized wake levels (AHB request from the fabric side, ``filled``), and gives
``gate_enable``, ``stop_ack``, ``stopping`` (no new report offer, bridge refuses new
accesses) and ``resumed``. It keeps the gate open while any core-clock reset is active or being
released. ``resumed`` is set while ``stopping`` holds the gate closed and cleared one cycle after
the gate opens.

A wake keeps the gate open for 31 cycles after its level is gone (15 in release 4.0), so that two
AHB accesses of a row find it open at every core clock up to 184.3 MHz. The hold ``hold[4:0]``
counts on the ungated core clock beside the rest of the unit. The block reset and every wake load
31, a wake on an edge that the closed gate blocks included, and ``idle`` needs the count at 0.
The stop handshake closes the gate whatever the count, and the count runs on while the gate is
closed, so a stop leaves no part of it behind. The reset and clock-stop specification, section
Counts against other clocks, gives the argument and the margins.

AHB bridges
-----------

``ahb_slave`` has one four-phase handshake to the core end (``config_regs``) and one
two-phase handshake to the sample end (inside ``capture``). Each carries one access at a time.
The sample end is read only, so it has no write or write-data signals, and its request and
acknowledge toggle once an access: a four-phase return to idle across ``smp_clk`` would make
back-to-back sample reads take about 16 fabric cycles.

================  =====  ======  ==============================================================
Signal            Width  From    Meaning
================  =====  ======  ==============================================================
``*_req``         1      fabric  an access is forwarded; fields below stable while high
``*_tag``         2      fabric  counts the forwarded accesses of this domain
``*_write``       1      fabric
``*_address``     20     fabric  ``ahb_haddr[19:0]``
``*_wdata``       32     fabric
``*_ack``         1      target  rises after the access, falls after ``*_req`` is seen low
``*_ack_tag``     2      target  tag of the access answered
``*_error``       1      target  the access was refused and had no effect
``*_rdata``       32     target  read data, stable while ``*_ack`` is high
================  =====  ======  ==============================================================

The fabric side keeps ``core_req`` high until it sees ``core_ack``, also after it has answered
the bus with ERROR on a timeout; while it is high, every further access to the core ends in
ERROR at once. After an answered access, the next core access waits (wait states) until the
handshake has returned to idle. On the sample side an access that is not acknowledged leaves
the toggles unequal, and every further sample access ends in ERROR at once until the
acknowledge arrives. The timeout counts from the address phase, so that an unanswered access
ends its ERROR response in the 16th data cycle. A waiting access is forwarded only while its
answer can still come in time, up to wait count 4 for the core and 1 for the sample end
(reset and clock-stop specification, section Counts against other clocks), and otherwise ends
in ERROR at the timeout. The access fields load when the access is forwarded, from the address
phase register, which holds the address, direction and target of the access being served.

The request, tag and acknowledge registers of both handshakes belong to the block reset, on
each clock through its own ``reset_sync``. A fabric reset therefore cuts no handshake: an access
already forwarded is answered and the answer dropped, and a sample reset never toggles
``smp_ack``. An access is forwarded only while ``fab_block_rst_n`` is high and the far domain is
seen out of reset, so each forward changes the request and only the acknowledge of that request
answers it. For 7 fabric cycles after a fabric reset an access that finds its domain in reset,
or the previous core request still open, waits instead of ending in ERROR. The AHB slave leaves
its reset one edge after the master's first address phase, so an address phase that it sees on
the last edge in reset is kept in the address phase register and served in the next cycle, with
``ahb_hreadyout`` held low meanwhile. The sample end loads its answer fields, which no reset
clears, with the accept of a request and toggles ``smp_ack`` on the next edge. A sample reset
drops an answer in preparation and takes the request again two sample cycles after its
release, once the level synchronizers have refilled. An acknowledge whose tag or timing no
longer matches an open bus access is dropped. The fabric side also takes synchronized status
levels: ``core_stopped`` (``stop_ack``), ``core_in_reset``, ``smp_in_reset``.

The core end refuses (``*_error``, no effect) every access that it sees while ``stopping`` is
high. ``stopping`` rises with the synchronized ``stop_req`` and falls four core cycles after the
gate has opened again at the end of a stop, so that an access forwarded just as ``stop_ack``
rose is refused after the restart and never executed.

Core reset and the root gate
----------------------------

``core_arst_n`` and ``core_srst_n`` stay asserted after ``core_rst_n`` rises until the root
gate has been open for two cycles with both asserted, so that the gated registers with a
synchronous reset see every core reset, also one given while a stop holds the gate closed.
Both are then released on the same edge. ``stop_control`` opens the gate for a core reset
unless ``stop_ack`` is high. ``stop_control`` and ``clock_reset`` are reset by the block reset
only.

Bank clock gates
----------------

Behind the root gate, every bank of a core unit outside the lanes that loads on one enable and
holds at least 16 register bits has a ``clock_gate`` of its own in its unit. The gate passes the
edge on which the bank would have loaded and holds the others, so the bank's registers load
with no enable multiplexer. Each gate takes ``scan_en`` as ``test_enable``, which every unit
below has as an input from the top port. The lanes, ``history``, ``clock_reset``,
``stop_control`` and the sample and fabric units have no bank gates. The history unit's banks
keep their enables, because behind gates its registers at the east edge became the latest sinks
of the core tree and took the scan clock's insertion over its limit.

==================  ===================================  ==============================  ====
Unit                Gate                                 Enable                          Bits
==================  ===================================  ==============================  ====
``peak_merge``      ``u_a_gate``: ``a_*``                any ``result_valid``            600
``peak_merge``      ``u_b_gate``: ``b_*``                ``a_event``                     600
``peak_merge``      ``u_select_gate`` of each group's    ``stage_event[1]``              75, 75
                    ``peak_select``: best of the group
``peak_merge``      ``u_select_gate`` of                 ``stage_event[4]`` and a group  76
                    ``u_select_pass``: running best      winning or a first pass
``peak_merge``      ``u_best_gate``: ``best_beam``,      ``stage_event[4]``              22
                    ``best_search``
``search_control``  ``g_word[0]``, ``g_word[1]``:        beam table word 0, word 1       32, 32
                    taps
``search_control``  ``g_word[2]``: window and length     beam table word 2               21
``search_control``  ``u_inc_gate``: ``lane_inc``         ``hyp_flight_valid[3]``         32
``search_control``  ``u_sw_gate``: table write data,     ``sw_grant``                    34
                    software read select
``search_control``  ``u_answer_gate``: ``sw_answer``     software read word in a read    32
                                                         register
``search_control``  ``u_take_gate``: search number,      ``take``                        17
                    buffer
``report_out``      ``g_slot[k]``: queue slot k,         push into slot k                61 each
                    ``g_slot[k].entry``
``report_out``      ``u_output_gate``: ``rpt_stored``    load of the output register     61
``report_out``      ``u_count_gate``: ``reported``       push                            32
``scheduler``       ``u_tune_gate``: tune beam, target,  ``pop``                         23
                    ``next_search``
``scheduler``       ``u_freq_gate``: ``tune_freq``       ``lookup_done`` in lookup       24
``scheduler``       ``g_buffer[k]``: beam and number of  pop into buffer k               22 each
                    buffer k
``scheduler``       ``u_drop_gate``: dropped count and   ``drop``                        32
                    last
``config_regs``     ``u_fields_gate``: address, write    request seen in idle            52
                    data
``config_regs``     ``u_rdata_gate``: ``core_rdata``     register or memory answer       32
==================  ===================================  ==============================  ====

The 26 gates hold 2,207 register bits in synthesis (one bit of the select stages is constant).
A register behind a bank gate that also has an asynchronous reset takes it at the reset's edge
whatever the gate does, so a testbench must start such a reset with an edge, not at a value
given in the declaration.

