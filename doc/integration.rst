Ortler-NBM integration notes
============================

These notes give what the chip needs to place, connect and time Ortler-NBM. The ports and
their protocols are in the interface manual, the resets and stops in the reset and clock-stop
specification.

Changes in release 5.2
----------------------

Release 5.2 mends the AHB port during a block reset whose ports rise in steps, and is laid out
anew on release 5.1's outline. The die, every pin, the SRAMs and their places, the port budgets,
the register map and ``REVISION`` (0x0000_0401) are release 5.1's, and ``build/handoff/RELEASE``
names release 5.2.

=====================================  =================================  =================================
Case                                   Release 5.1                        Release 5.2
=====================================  =================================  =================================
sample read while the block reset      OKAY with the answer of an         ERROR with no effect, or served
still holds after ``fab_rst_n`` and    earlier read when the tags          once the block reset has ended
``smp_rst_n`` have risen               matched, else ERROR
core access in the same window         held by the core's reset status    held by that status and by the
                                       alone                              fabric ends' block reset
=====================================  =================================  =================================

A chip that used release 5.1 changes the following:

- It reads release 5.2's GDS, LEF, netlists, Liberty views, SPEF and SDC in place of release
  5.1's. Pins and die are the same, so the block's place and the chip's routes to it stay.
- It times the block with the new views again, since the trees and paths inside are new.
- It generates its scan patterns again: the sample chain holds 248 flip-flops (release 5.1:
  247), the fabric chain 153 and the 14 core chains 1,149 or 1,150.
- Software needs no change. A read made while the block reset still holds ends in ERROR and is
  repeated as after any other reset.

Changes in release 5.1
----------------------

Release 5.1 mends the AHB port around domain resets and is laid out anew on release 5.0's
outline. The die, every pin, the SRAMs and their places, the port budgets, the register map and
``REVISION`` (0x0000_0401) are release 5.0's. ``REVISION`` names the programming model, which
has not changed, so ``build/handoff/RELEASE`` names release 5.1 for the chip's records.

=====================================  =================================  =================================
Case                                   Release 5.0                        Release 5.1
=====================================  =================================  =================================
access in the first fabric cycle       OKAY without a wait state and      a wait state, then served
after ``fab_rst_n`` rises              without effect
core access that waits for the         forwarded at any count, answered   forwarded by count 4, else ERROR
previous handshake or a core reset     up to the 30th cycle, or ERROR     by the 16th cycle with no effect
                                       although executed
sample access that waits after a       forwarded at any count, open up    forwarded by count 1, else ERROR
fabric reset                           to the 30th cycle                  by the 16th cycle
fabric reset during a forwarded        request and tags cleared, the      request, fields and tags kept,
access                                 far end may answer the next        the answer dropped
                                       access with the cut one's
sample reset while an answer is        answer fields cleared, the         acknowledge and answer fields
held or in preparation                 acknowledge toggled by the reset   kept, an answer in preparation
                                                                          taken again
=====================================  =================================  =================================

A chip that used release 5.0 changes the following:

- It reads release 5.1's GDS, LEF, netlists, Liberty views, SPEF and SDC in place of release
  5.0's. Pins and die are the same, so the block's place and the chip's routes to it stay.
- It times the block with the new views again, since the trees and paths inside are new.
- It generates its scan patterns again, since the chains' order and lengths changed: the
  sample chain holds 247 flip-flops (release 5.0: 244) and the fabric chain 153 (127), while
  the 14 core chains keep 1,149 or 1,150.
- Software needs no change. An access that release 5.0 answered late or lost is now answered
  within the 16 cycles, and an access answered ERROR never takes effect, so a driver that
  repeats such an access, a REQUEST push in particular, gets exactly one effect.

Changes in release 5.0
----------------------

Release 5.0 is release 4.1 laid out anew. Release 4.1's function, which was a metal-only change
on release 4.0's spare cells, is now in the RTL, and the block is placed, clocked and routed from
it on release 4.1's outline. The die (3,126 x 1,954 um), every pin's position, layer and order,
the SRAMs and their places, the clock gates, the port budgets, the function at the ports, the
register map and ``REVISION`` (0x0000_0401) are those of release 4.1, so the chip takes release
5.0 in release 4.1's place. It runs at every core clock from 128 to 160 MHz as release 4.1 does,
with ``CTRL.WATCHDOG`` set for the clock as in section Changes in release 4.1.

=====================================  =================================  =================================
Item                                   Release 4.1                        Release 5.0
=====================================  =================================  =================================
layout                                 release 4.0's, spare cells wired   placed, clocked and routed anew
die, pins, SRAM places                 3,126 x 1,954 um                   unchanged
``WATCHDOG`` flip-flops, hold bit 4    in no scan chain                   scan flip-flops in core chains
core scan chains                       14 of 1,149 or 1,150 (16,090)      14 of 1,149 or 1,150 (16,094)
wake hold of the core root gate        31, bit 4 behind the root gate     31, all bits on the root clock
spare cells                            56 of 1,870 used by release 4.1    designed into the new layout
=====================================  =================================  =================================

A chip that used release 4.1 changes the following:

- It reads release 5.0's GDS, LEF, netlists, Liberty views, SPEF and SDC in place of release
  4.1's. Pins and die are the same, so the block's place and the chip's routes to it stay.
- It times the block with the new views again, since the trees and paths inside are new.
- It generates its scan patterns again. The chains keep their ports and clocks, but their order
  and lengths changed, and the four flip-flops that release 4.1 added now shift with them.
- Software needs no change. ``REVISION`` stays 0x0000_0401, because it names the programming
  model, so software cannot tell release 5.0 from release 4.1, and ``build/handoff/RELEASE`` names
  release 5.0 for the chip's records.

The wake hold counts its five bits together on the ungated root clock. A wake on an edge that
the closed root gate blocks now loads the whole hold of 31 cycles, where release 4.1 loaded 15,
and a stop leaves no bit behind (reset and clock-stop specification, section Counts against
other clocks). At the ports this is seen only as a gate that stays open longer after such a
wake, which the chip does not observe.

Changes in release 4.1
----------------------

Release 4.1 lets one layout run at 128 MHz in the chip's base configuration and at 160 MHz in
its fast one. It is release 4.0 with a field that sets the sample clock's watchdog for the core
clock, a longer wake hold of the core root gate and a new ``REVISION``, made in metal on the
spare cells of the release 4.0 layout. Ports, pins, die, SRAMs, clock gates, port budgets and
every other field and reset value of the register map stay as in release 4.0.

=====================================  =================================  =================================
Item                                   Release 4.0                        Release 4.1
=====================================  =================================  =================================
``core_clk``                           160 MHz                            128 or 160 MHz
watchdog limit, quiet core cycles      7                                  6 + ``CTRL.WATCHDOG``
``CTRL`` bits 11:9                     read 0, ignored                    ``WATCHDOG``, reset 0
wake hold of the core root gate        15 cycles                          31 cycles
``REVISION``                           0x0000_0201                        0x0000_0401
=====================================  =================================  =================================

``WATCHDOG`` is set for the core clock, with ``smp_clk`` at 30.72 MHz: 0 from 122.9 to
153.6 MHz, so 0 at 128 MHz, and 1 from 138.2 to 184.3 MHz, so 1 at 160 MHz. A value too high
for the clock lets a single lost ``smp_clk`` edge pass, and a value too low withdraws a running
clock now and then and repeats that capture. The field resets to 0 because every driver since
release 2.0 writes 0x0000_0031 to ``CTRL`` to set ``ENABLE``, which keeps the field at 0, the
value for 128 MHz. Driver code for release 4.0 therefore runs unchanged at 128 MHz. At 160 MHz
it must also set the field to 1 (``CTRL`` 0x0000_0231); with 0 the watchdog withdraws a running
clock whenever its synchronizer resolves late, which repeats captures but loses no report. The other
values, and what a write does while a capture grant is open, are in the interface manual
(section Watchdog).

With every synchronizer on its way resolving late, two AHB accesses in a row reach the core
up to 16, 18 and 20 core cycles apart at 128, 160 and 184.3 MHz, so release 4.0's hold of 15
cycles let the root gate close between them. The hold of 31 cycles keeps it open, which takes
the gate's reopening out of the worst answer of a table read (reset and clock-stop
specification, section Counts against other clocks).

The block is for core clocks from 128 to 160 MHz. At the bottom the range is bound by the
counts against the other clocks. With the field at 0 the watchdog holds down to 122.9 MHz, and
every other count holds at 128 MHz. A read of a table that follows an answered access at once,
with every synchronizer on its way resolving late, is answered after 19 core and 3 fabric
cycles, 208.44 ns at 128 MHz against the 220 ns that the bridge's timeout leaves, because the
search control and the peak merge now keep their memory from a waiting software access for at
most four cycles instead of six. At the top the
range is bound by the layout's timing: the release 4.1 layout meets 6.25 ns with +0.091 ns of
setup slack at the slow corner (run r27, as release 4.0's in r26), about 162 MHz. At 128 MHz it
needs nothing that 6.25 ns does not give. Timed at 7.8125 ns on the sign-off's parasitics at
every corner, every setup, recovery and gate enable slack of ``func`` grows by 1.5625 ns (setup
+1.653 ns at the slow corner), every hold and removal slack stays (hold +0.096 ns), and ``shift``
does not change (run r27). The counts are derived up to 184.3 MHz, the top of the watchdog's
range for the field at 1, which is not a clock of this layout.

The hand-off views of release 4.1 are timed at 6.25 ns, and the view SDCs carry that period. A
chip that runs the block at 128 MHz times it with the same views at 7.8125 ns, where every setup
slack only grows and no hold slack changes.

Identifying release 4.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 answers a read of ``REVISION`` with OKAY and 0x0000_0401, and releases 2.1 to 4.0
with 0x0000_0201. Software tells the release by the three reads of section Identifying release
2.1, where an OKAY with 0x0000_0401 names release 4.1. ``build/handoff/RELEASE`` names release
4.1.

Changes in release 4.0
----------------------

Release 4.0 is release 3.0 at a core clock of 160 MHz (6.25 ns) at the slow corner, against
128 MHz before. Its function at the ports, register map, pins and their order, SRAMs and clock
gates are those of release 3.0, and driver code for release 3.0 runs unchanged.

=====================================  =================================  =================================
Item                                   Release 3.0                        Release 4.0
=====================================  =================================  =================================
``core_clk``                           128 MHz (7.8125 ns)                160 MHz (6.25 ns)
``core_clk`` range of the watchdog     122.9 to 153.6 MHz                 138.2 to 184.3 MHz
worst search of the bench's workload   2,159 cycles, 16.9 us              2,162 cycles, 13.5 us
capture done to first read data        62.45 ns                           56.20 ns
software read of ``uw_mem``,           answered 9 core cycles after the   11 core cycles
``hyp_mem``, ``peak_mem``              request at most
die                                    3,104 x 1,945 um                   3,126 x 1,954 um
=====================================  =================================  =================================

The watchdog of the sample clock now counts seven quiet core cycles instead of six, which holds
for a ratio of sample to core period from 4.5 to 6.0 (reset and clock-stop specification,
section Watchdog limit). Release 4.0 is therefore not for 128 MHz: there a single lost ``smp_clk``
edge can go unseen. A chip that must fall back to a lower core clock keeps it at 150 MHz or
above, or uses release 3.0: between 138.2 and 150 MHz the watchdog still holds, but a read of a
table with every synchronizer on its way resolving late can reach the bridge's timeout and end in
ERROR (reset and clock-stop specification, section Counts against other clocks).

Inside the block the 512-word SRAMs are read in two cycles and the capture buffers hold the even
and the odd samples in their two macros; software addresses of the capture window are
unchanged. An AHB read of a table answers two core cycles later than before, well inside the
bridge's timeout (units manual, section Software memory port).

The chip's tools tell the release by the hand-off: ``build/handoff/RELEASE`` names release 4.0,
its commit, REVISION and the core clock period of 6.25 ns, and the view SDCs carry that period.
Software cannot tell release 4.0 from 3.0, since REVISION still reads 0x0000_0201: the
programming model is the same. The clock plan of the chip must therefore know which release it
carries.

Changes in release 3.0
----------------------

Release 3.0 draws 76.77 mW on the sign-off's workload at the typical corner, against release
2.1's 174.87 mW, by fine clock gating (run r25). Its function, ports, pin edges and order,
SRAMs, die and register map are those of release 2.1, and driver code for release 2.1 runs
unchanged. ``REVISION`` still reads 0x0000_0201, because it names the programming model, which
release 3.0 keeps. The layout was made again from the gated netlist on the release 2.0 outline
and floorplan.

The block has 34 clock gates, all of them the kit's ``sg13g2_slgcp_1``, which has a test
enable, and all written in the RTL:

======================  =====  ==========================  ================================  ==============
Gate                    Count  Instances                   Clocks                            Test enable
======================  =====  ==========================  ================================  ==============
core root gate          1      ``u_clock_reset``           every core register behind it     ``test_mode``
                               ``.u_core_gate.u_gate``
lane gate               8      ``g_lane[N].u_lane``        a lane's datapath, 1,460          ``scan_en``
                               ``.u_clock_gate.u_gate``    registers, from its table load
                                                           through its last result
bank gate               25     ``u_UNIT.*.u_gate`` in      a bank of 17 to 600 registers     ``scan_en``
                               peak merge (7), search      that loads on one enable
                               control (6), report
                               output (5), scheduler (5)
                               and configuration (2)
======================  =====  ==========================  ================================  ==============

For the chip's test team: in shift mode ``scan_en`` is high, so every lane and bank gate is
open and every chain shifts through. With ``test_mode`` high and ``scan_en`` low, as in a
capture cycle, the lane and bank gates follow their enables exactly as in functional mode, so
the test generator must model them as latch-based gates; the root gate is held open by
``test_mode``. The chains keep their number and order of release 2.1, with the registers of the
new layout.

For the chip's clock team: the gates are nodes of the ``core_clk`` tree. The root gate and the
eight lane gates sit in the channel between the second and third lane columns, and each lane's
subtree, its way into the lane included, lies behind its gate. The bank gates sit beside their
registers. Every sink behind a gate is balanced with the free ones. On the sign-off's
parasitics at the slow corner the core tree takes 2.472 ns from the pin at most with 0.278 ns
of skew, and ``scan_clk`` 2.545 ns in shift mode (release 2.1: 1.882 and 2.072 ns). The core
mux now takes ``scan_clk`` from its pin without a buffer, so the pin drives the mux and the two
buffers towards the sample and fabric muxes. The mean arrival of ``core_clk`` at the port
registers is 2.303 ns, against 1.711 ns before, so the chip's tree must balance the report
neighbor with the new mean. The worst enable slack of the gates is +1.402 ns for setup at the
slow corner and +0.364 ns for hold at the fast corner (``make gate-paths``). The enable of the
report output's gate comes from ``rpt_ready`` within its port budget.

Identifying the release
~~~~~~~~~~~~~~~~~~~~~~~

Software tells releases 3.0 and 4.0 from 2.1 by nothing: the register map and REVISION are the
same. The hand-off views keep the block's names (cell ``ortler_nbm``) in every release. ``make
handoff`` writes ``build/handoff/RELEASE`` beside them, with the release, the commit that the
views were built from, the REVISION value, which it checks against the RTL, and from release 4.0
the core clock period.

Changes in release 2.1
----------------------

Release 2.1 adds a status bit for discarded captures and a revision register, and changes
nothing else that the chip sees. Ports, pins, die, clocks, port budgets and every other field
and reset value of the register map stay as in release 2.0. The change is made in metal on
spare cells of the release 2.0 layout (see the run record of release 2.1).

==============================  ======  ===================================================
Register, field                 Access  Function
==============================  ======  ===================================================
``STATUS`` bit 14 WITHDRAWN     RO      set when the block discards a capture and tunes its
                                        search again, reset 0
``CTRL`` bit 8 CLEAR_WITHDRAWN  WO      a write of 1 clears WITHDRAWN, reads 0
``REVISION`` at 0x1C            RO      0x0000_0201, major release in bits 15:8, minor
                                        release in bits 7:0
==============================  ======  ===================================================

The rules for WITHDRAWN, and what sets it, are in the interface manual (section Registers).
Driver code written for release 2.0 runs unchanged: it writes CTRL bit 8 as 0, and its
read-modify-writes of CTRL keep bit 8 at 0.

The change uses 20 of the 1,870 spare cells (10 NAND2, 4 NOR2, 4 inverters, a MUX2 and a
flip-flop) in five clusters beside the configuration registers, and rewires 50 nets in the
signal layers. Every cell keeps its place, and the pins, the LEF abstract, the outline and the
power grid are those of release 2.0. The hand-off views of release 2.1 are written from the
ECO database (``make handoff``). Its timing differs from release 2.0's only on the new paths,
whose worst setup slack is +0.415 ns at the slow corner against the block's +0.240 ns (run
r24).

Identifying release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 answers a read of ``REVISION`` with OKAY and 0x0000_0201. Releases up to 2.0 have
no register at 0x1C and answer it with ERROR. Release 2.1 answers ERROR too while its core is
stopped or in reset, or when the bridge times out, so an ERROR alone does not tell the release.
Software therefore reads ``ID``, ``REVISION`` and ``ID`` again, one right after the other:

==================================  ==========================================
Answers to ID, REVISION, ID         Release
==================================  ==========================================
any, OKAY with 0x0000_0201, any     2.1
OKAY, ERROR, OKAY                   2.0 or earlier
any other                           not known, the reads are repeated later
==================================  ==========================================

The two OKAY answers of ``ID`` show that the core was running and in no reset just before and
after the read of ``REVISION``. A stop of the core or a core reset that fits between them can
still make ``REVISION`` alone end in ERROR, so the chip must not stop or reset the core during
the three reads.

Changes in release 2.0
----------------------

Release 2.0 keeps the function, the ports, the pin edges and pin order and the eleven SRAMs of
release 1.1. The watchdog of release 1.1 is now part of the RTL, and registers that repeated
another register or held a constant were removed from it. What changes for the chip, with the
figures of the release 2.0 layout (run r22):

===================  ============================  ============================
Item                 Release 1.1                   Release 2.0
===================  ============================  ============================
die                  3,100 x 1,950 um, 6.045 mm2   3,104 x 1,945 um, 6.037 mm2
``rpt_data[21:19]``  registered, always 0          constant 0 from a tie cell
spare cells          none                          85 clusters, 1,870 cells
hand-off SPEF        vias at 2 ohm per cut         vias at 20 ohm per cut
===================  ============================  ============================

The outline is derived from the placed release 2.0 netlist. The fullest lane sets the lane
fences, and the die is the smallest near 1.6:1 that holds them (plan, section Outline).

Every pin keeps its edge, layer, shape and order. The pins of the south edge keep their
coordinates. The 73 pins of the west edge lie 2.52 um further south, except ``tune_beam[2]``,
``tune_freq[17]``, ``scan_in[8]`` and ``scan_out[13]``, which lie 2.10 um further south. These
figures compare the pin positions in the DEF of the two routed layouts.

``rpt_data[21:19]`` were always 0 in release 1.1. They are now driven low from a tie cell through
a buffer, and the Liberty models give them no timing arc, so the chip's timer finds no path to
them.

The spare-cell clusters of 22 cells stand over the whole standard-cell area, 3 to 6 in each lane
fence, and every point of that area lies within about 191 um of one. They take 27,760 um2, 1.29%
of the area of the other cells. The chip sees none of them. They connect to no port, are in no
scan chain, have their inputs tied and their outputs open, and give no arc in the Liberty models.
They do appear in both netlists (``spare_*``), and their flip-flops are sinks of the clock
trees (246 on ``core_clk``, 3 on ``fab_clk`` and 6 on ``smp_clk``), which the arrivals in these
notes include.

The hand-off SPEF now comes from the corrected extraction, which counts each via with the cut
resistance of the kit's LEF (section Corners and parasitics). On the release 1.1 layout this gave
5.1 times the resistance on the clock nets and 4.4 times over the signal nets (run r19).

Views
-----

The block is one hardened level, ``ortler_nbm``, with its eleven SRAMs inside. ``make handoff``
writes its views into ``build/handoff`` from the routed database ``build/pnr/final``, and checks
that each of them reads back. ``make ci`` builds and checks them after routing. To write
them from another routed database, give its path without the extension as ``HANDOFF_LAYOUT``.
``FINAL_LAYOUT`` must not be changed for this, because the routing and GDS rules write to it.

==============================  ===================================================================
File                            Contents
==============================  ===================================================================
``ortler_nbm.gds``              the stream that the sign-off reads, copied from the flow
``ortler_nbm.lef``              abstract with outline, signal and supply pins and obstructions
``ortler_nbm.v``                routed netlist without supply connections
``ortler_nbm_pg.v``             routed netlist with ``VDD`` and ``VSS`` on every cell and SRAM
``ortler_nbm_CORNER.spef``      parasitics of the routed wires at ``slow``, ``typ`` and ``fast``,
                                without the router's pin access patches
``ortler_nbm_MODE_CORNER.lib``  Liberty timing model of ``func`` at ``slow``, ``typ`` and ``fast``,
                                ``shift`` at ``slow`` and ``fast``
``ortler_nbm_MODE_CORNER.sdc``  constraints of the same five modes and corners
==============================  ===================================================================

Both netlists leave out the fill cells, which have no pins but the supplies.

Abstract
~~~~~~~~

The LEF gives the die of 3,104 x 1,945 um with its origin at the lower left corner. The 281
signal pins lie on the die's edge, on Metal2 along the south edge and on Metal3 along the west
edge, in the order of the pin section below, and carry the antenna areas of the wires behind
them. ``VDD`` and ``VSS`` are pins on the TopMetal1 straps, 256 shapes in all. Metal1 to Metal5
are obstructed over the whole die. TopMetal1 carries no obstruction, because the straps are its
only shapes and they are pins, and TopMetal2 is left to the chip.

Corners and parasitics
~~~~~~~~~~~~~~~~~~~~~~

======  ================================  ========================  ===========================
Corner  Standard cells                    SRAMs                     Capacitance of the wires
======  ================================  ========================  ===========================
slow    ``slow_1p08V_125C``               ``slow_1p08V_125C``       1.12 times nominal
typ     ``typ_1p20V_25C``                 ``typ_1p20V_25C``         nominal
fast    ``fast_1p32V_m40C``               ``fast_1p32V_m55C``       0.88 times nominal
======  ================================  ========================  ===========================

The hand-off SPEF of every corner comes from one extraction of the routed DEF with the
platform's rules (``IHP_rcx_patterns.rules``, which the kit also ships for OpenRCX). These rules
are nominal only. The kit's other rule sets (``ihp-sg13g2.min``, ``nom`` and ``max.magic.rules``)
are made by open tools and spread about 12% either way in capacitance, so the slow and fast SPEF
take the nominal extraction with its capacitance unit scaled by 1.12 and 0.88, as the sign-off's
timing does. Resistance is nominal at every corner. The typical SPEF is the extraction unchanged.

Each via counts with the cut resistance of the kit's LEF (20 ohm on Via1 to Via4), as in the
sign-off's extraction. The extraction runs in OpenROAD, the sign-off's own extractor, on a copy
of the DEF without the router's pin access patches, so the hand-off SPEF is the sign-off's
parasitics net for net. The route stage's own estimates come from the router's extraction, which
puts about 8% more capacitance on the median clock net and a third of the clock capacitance
into coupling, against a few percent in the sign-off's.

``make parasitics-check`` times the layout alike on the hand-off SPEF and on the sign-off's
parasitics at the slow corner, and fails where a clock pin's early or late arrival differs by
more than 10 ps. On release 5.2 the capacitance of the 3,475 clock nets and of every signal net
agrees exactly, and no arrival of the 33,536 in either mode differs.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model is written from the routed database with the corner's cell and SRAM views,
the corner's SPEF and the mode's constraints, in a timing session that loads that one corner
alone. With several corners loaded, a fast model would take slow clock-to-output delays. The
constraints are read without their ``set_driving_cell`` lines, because a driver at the clock
port would be counted into every arc of the model. The models contain the clock tree, so the
chip's clock arrives at the block's clock pins as ideal.

The SDC of each mode and corner is written by the timing engine from the same session. It
contains every clock with its uncertainty, the case analysis, the derates, the loads and fanout
limit, the port budgets and every exception, and it sources no file. The port budgets of the
interface manual count from the mean clock arrival at the block's registers, which the block's
own constraints find through a reference register. The SDC resolves that reference to a number
at its corner. An input budget adds the late arrival of the reference register for ``-max`` and
the early arrival for ``-min``, which is exactly how the timer counts it, and an output budget
subtracts the mean of the two. The register and its arrivals are named in a comment above the
first budget that uses them. Since the arrivals differ between corners, each corner has its own
SDC. The SDC sets no input drivers.

The early and late arrivals at the reference registers of the release 2.0 layout (run r22), in
ns, are:

============  ======================================  =====================
Mode, corner  ``core_clk`` (``scan_clk`` in shift)    ``fab_clk``
============  ======================================  =====================
func, slow    1.604, 1.773                            0.675, 0.746
func, typ     1.051, 1.162                            0.434, 0.479
func, fast    0.740, 0.817                            0.297, 0.329
shift, slow   1.690, 1.868                            --
shift, fast   0.779, 0.862                            --
============  ======================================  =====================

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff`` fails when a view is missing or empty, or when one of these checks fails:

=============================  ==================================================================
Check                          What must hold
=============================  ==================================================================
LEF against GDS                the same outline, the same signal pins with equal shapes on equal
                               layers and each GDS label inside its pin, every signal pin on the
                               die's edge, the TopMetal1 supply shapes equal to the GDS pins of
                               ``VDD`` and ``VSS``, obstructions covering the die on Metal1 to
                               Metal5 and on no other layer, and no LEF statement left unread
netlists                       both link against the cell and SRAM views with the same number of
                               instances, the plain one has no supply connection, and in the
                               other every supply pin is tied to its rail
SDC text                       no ``source``, no reference pin, no absolute path, a clock and
                               numeric port budgets
timing, each mode and corner   the four sessions below run, and their slacks agree
=============================  ==================================================================

The timing check runs four sessions for each of the five modes and corners and compares the
worst setup and hold slack of every path group (each clock, ``asynchronous`` and the paths
under ``set_max_delay``), over the ends inside the block, from the inputs and at the outputs.

======================  ======================================================================
Session                 Reads
======================  ======================================================================
flow                    the routed database, the corner's SPEF and the committed constraints,
                        one corner and mode alone, as the sign-off times them
undriven                the same, with the constraints that the views are written from
view                    the hand-off netlist, SPEF and SDC
model                   the Liberty model in a wrapper with the block's ports, under the
                        hand-off SDC
======================  ======================================================================

==================  ==========  =================================================================
Comparison          Limit       Reason
==================  ==========  =================================================================
undriven and view   1 ps        the SDC is written with six digits and the netlist and SPEF are
                                those of the routed database
undriven and view,  100 ps      the timer credits each output path with the clock path that its
at the outputs                  launch shares with the reference register, which one number can't
                                carry, and the mean lies within half the early to late spread of the
                                reference register (84 ps for ``core_clk`` at the slow corner,
                                13 ps measured at most)
flow and view       200 ps      the views drop the ``sg13g2_buf_4`` that the committed constraints
                                put on every input, with its delay and the slew that it gives
                                the input wire (44 ps measured at most)
view and model      10 ps       the model interpolates its tables (2 ps measured at most), and is
                                judged on the port paths of each clock
==================  ==========  =================================================================

Each check is seen failing in ``make handoff-check-tests`` on spoilt copies of the views: a
truncated LEF, a LEF pin moved by 1 um, a shorter core clock in the SDC, a truncated and a
missing Liberty model, the slow model in the place of the fast one, a supply pin tied to the
wrong rail, an SDC that sources a file, and a flow limit of 20 ps. The extraction of the hand-off
SPEF must fail on a DEF without routing, which has no pin access patch to leave out.

Results
~~~~~~~

The figures come from the run of ``make handoff`` on the release 2.0 layout (run r22). Slack is
in ns, worst over all path groups. The flow column reads the committed constraints, the view
column the hand-off netlist, SPEF and SDC. The largest difference between the two for any path
group was 44 ps (``core_clk`` inputs, func, slow), and between view and model 2 ps (``fab_clk``
outputs, func, slow). At the slow corner in functional mode the worst setup and hold paths are in
the core domain.

============  ===========  ===========  ==========  ==========  ===================  ==================
Mode, corner  Setup, flow  Setup, view  Hold, flow  Hold, view  Port setup, view /   Port hold, view /
                                                                model                model
============  ===========  ===========  ==========  ==========  ===================  ==================
func, slow    0.235        0.235        0.238       0.238       1.341 / 1.341        0.355 / 0.355
func, typ     2.399        2.424        0.158       0.158       2.424 / 2.424        0.192 / 0.192
func, fast    2.994        3.009        0.082       0.082       3.009 / 3.009        0.097 / 0.097
shift, slow   25.857       25.895       0.238       0.238       25.895 / 25.895      10.168 / 10.168
shift, fast   28.226       28.238       0.082       0.082       28.238 / 28.237      10.034 / 10.034
============  ===========  ===========  ==========  ==========  ===================  ==================

Note that the Liberty models do not hold the paths under ``set_max_delay -ignore_clock_latency``
correctly: the resets, ``stop_req``, ``tune_ack`` and ``scan_in`` in functional mode, and the
``tune_*``, ``stop_ack`` and ``scan_out`` outputs. The model's arcs contain the clock tree, which
these exceptions leave out. At the slow corner of the release 2.0 layout (run r22) the model gives
6.509 ns of setup slack from such inputs where the netlist gives 4.899 ns, and 3.011 ns to such
outputs where the netlist gives 4.805 ns. The recovery checks from the reset ports have no path
group in the model. The chip must time these paths on the netlist and SPEF.

Placement and power
-------------------

The block's supply pins are its TopMetal1 straps, which run north-south, 2.2 um wide, at a
pitch of 75.6 um for each net. TopMetal2 belongs to the chip and the block draws nothing on
it. The chip's TopMetal2 straps must run east-west over the block at a pitch of at most
150 um for each net, with a via to every TopMetal1 strap of the same net that they cross. The
block's static drop of 3% per rail is measured from those crossings, and the chip's own drop
comes on top of it. Where two TopMetal2 lines run side by side for over 50 um and one is wider
than 5 um, they must stand 5 um apart (the kit's TM2.bR).

Signals stay on Metal1 to Metal5 inside the block. The chip may route over the block on
TopMetal2 only.

Pins
----

South edge, west to east, bits ascending: the sample group (``smp_clk``, ``iq_i``, ``iq_q``,
``iq_valid``, ``iq_slot``), the report group and the AHB group. West edge, south to north: the
resets, ``core_clk`` and ``scan_clk`` at the middle, the stop handshake, the tune request and
the rest of the scan ports. The neighbors on the south edge must keep this order, so that the
buses cross nothing.

Clocks
------

==============  =========================================================================
Clock           What the chip provides
==============  =========================================================================
``core_clk``    128 MHz or 160 MHz (128 to 160 MHz) from the chip clock unit, with
                ``CTRL.WATCHDOG`` set for it, stopped only after ``stop_ack``; the block's
                tree takes about 2.5 ns from the pin at the slow corner
``smp_clk``     30.72 MHz from the down-converter, with the I/Q data; may stop at any time
``fab_clk``     50 MHz; may stop only while the AHB bus is idle
``scan_clk``    25 MHz in shift mode only; enters beside ``core_clk``
==============  =========================================================================

The port budgets count from the mean clock arrival at the block's registers on ``core_clk``
and ``fab_clk``, so the chip's tree must balance the report and AHB neighbors with this
block's mean insertion delay. The I/Q budget counts from ``smp_clk`` at the pin, because the
clock arrives with the data.

Receiver and frame timing
-------------------------

``iq_slot`` must be driven only at the start of a receive slot that the terminal leaves idle.
The block captures from the first idle slot after its buffer is granted and issues the tune
request for a search only after the previous capture is complete, so it never retunes the
receiver during a capture or captures during the terminal's own traffic. ``tune_ack`` and
``stop_req`` are asynchronous and synchronized inside.

A capture that a stop of ``smp_clk``, a stop of the core or a sample reset may have split is
discarded, and the block tunes the receiver again to the same beam. The receiver must then send
that beam's burst again from its start at its next idle slot.
From release 2.1 every such discard sets ``STATUS.WITHDRAWN``. A discard after each clear of it
points at a receiver that loses ``smp_clk`` edges or resets during its bursts.

Port budgets
------------

The budgets below are those of the interface manual, as the constraints give them. Budgets on
``core_clk``, ``fab_clk`` and ``scan_clk`` count from the mean clock arrival at the block's
registers of that clock, so the chip's tree must deliver the neighbor's clock with this block's
mean insertion delay (the early and late arrivals are in the table of the timing models above).
The I/Q budget counts from ``smp_clk`` at the pin.

=====================================  ========  ===============  =====================================
Ports                                  Mode      Clock            Budget outside the block
=====================================  ========  ===============  =====================================
``iq_i``, ``iq_q``, ``iq_valid``,      func      ``smp_clk``      input delay 1.0 ns min, 14.6 ns max,
``iq_slot``                                      at the pin
``rpt_ready``                          func      ``core_clk``     input delay 0 min, 3.5 ns max
``rpt_data``, ``rpt_valid``            func      ``core_clk``     output delay 0 min, 3.5 ns max
``ahb_*`` inputs                       func      ``fab_clk``      input delay 0 min, 10.0 ns max
``ahb_hreadyout``, ``ahb_hresp``,      func      ``fab_clk``      output delay 0 min, 9.0 ns max
``ahb_hrdata``
resets, ``stop_req``, ``tune_ack``     func      none             wire and buffers at most 6.25 ns to
                                                                  the first synchronizer stage
``tune_req``, ``tune_beam``,           func      none             at most 6.25 ns from the core
``tune_freq``, ``stop_ack``                                       registers to the pin
``scan_in``, ``scan_out``              shift     ``scan_clk``     10 ns input and output delay
every functional port                  shift     ``scan_clk``     10 ns input and output delay
=====================================  ========  ===============  =====================================

Every input is timed with a ``sg13g2_buf_4`` driver and every output with a 10 fF load. The
hand-off SDC leaves the driver out, so the chip adds its own.

Resets and stops
----------------

Each domain's reset is asserted asynchronously and released inside by a synchronizer on its
own clock. The minimum lengths come from the reset and clock-stop specification:

=================  =========================================================================
Reset              Minimum length
=================  =========================================================================
``core_rst_n``     100 ns
``smp_rst_n``      4 ``smp_clk`` cycles (130.2 ns)
``fab_rst_n``      4 ``fab_clk`` cycles (80 ns)
block reset        all three low together for 4 ``core_clk`` cycles, each at least its own
                   minimum, with every clock running
=================  =========================================================================

The chip clock unit must keep ``stop_req`` high until ``stop_ack`` has risen, stop ``core_clk``
only while ``stop_ack`` is high, and lower ``stop_req`` only after ``core_clk`` runs again
(interface manual, section Stop handshake). ``fab_clk`` may stop only while the AHB bus
is idle. ``smp_clk`` may stop at any time; a stop that removes two rising edges or more is
always seen by the block, and the capture that it splits is repeated.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high, ``scan_clk`` drives every register and
SRAM clock pin through the root muxes, the core root gate is forced open by ``test_mode``, every
lane and bank gate by ``scan_en``, and every reset is held inactive. In functional mode both pins must be low. A chain runs from ``scan_in[i]`` to
``scan_out[i]``. The registers of each chain are ordered by place, and all of them take the
rising edge. No chain ends on the first stage of a synchronizer, and the spare flip-flops are in
no chain.

=========  ==============  =========  ==========================================================
Chains     Registers of    Length     First and last register
=========  ==============  =========  ==========================================================
0 to 13    ``core_clk``    1,141 or   chain 0 starts at ``u_cap_mem0.b_rdata[5]``; chains 6 and
                           1,142      13 hold 1,142
14         ``smp_clk``     244        the capture front end and the A-port read registers, from
                                      ``u_capture.sample_i[6]`` to ``u_capture.heartbeat``
15         ``fab_clk``     127        from ``u_ahb_slave.core_wdata[11]`` to
                                      ``u_clock_reset.u_fab_reset.held_n``
=========  ==============  =========  ==========================================================

The flow writes the full order of every chain into ``build/pnr/scan_chains.txt``, which the
scan shift check reads. A whole shift takes 1,142 ``scan_clk`` cycles.

SRAMs
-----

The eleven SRAMs are the kit's macros. Their ``A_DLY`` and ``B_DLY`` pins are tied high, as the
kit's datasheet asks, and their BIST ports are tied inactive (enables low, data and addresses
zero) inside the block; no BIST port is brought out.
