r20: Area recovery in the RTL
=============================

Run r09 found 1,181 registers that synthesis kept only because the sign-off's check against the
RTL paired registers by name. The sign-off now follows renamed, merged and cloned registers, so
run r20 removes those registers where the RTL holds them and drops the blanket keeping from
synthesis. The function is unchanged, which the equivalence check proves against the release 1.1
RTL (commit f943889). All figures are for 8 lanes at 4 threads.

Changes in the RTL
------------------

Each register below was constant, or equal or complementary to another register of its own
unit, in the r09 comparison. The RTL now holds the value once.

=====================  ================================================================  =========
Unit                   Change                                                            Registers
=====================  ================================================================  =========
``g_lane[*].u_lane``   The correlator's difference line keeps bits 12:1. Bit 0 of        -256
                       a sum and of a difference of two samples is the same, so it
                       is taken from the sum line.
``u_peak_merge``       The metric is carried as 29 bits, its bits 31:29 being            -95
                       always 0 (60 registers). Both peak memories take one address
                       register and one register for the bits that they are
                       written alike (34), for an even lane count.
``u_history``          The measured metric is held as 29 bits.                           -3
``u_report_out``       The queue and the output register leave out report bits           -12
                       21:19 (metric bits 31:29), which ``rpt_data`` drives 0.
``u_capture``          The status register holds the identifier flag and the bits        -24
                       that vary (25:16 and 4:0), and the write registers hold the
                       two 12-bit samples without their sign copies.
``u_search_control``   One write register for both tables, ``next_beam`` also            -40
                       addresses the frequency lookup, the window limit takes bit 0
                       from the window, and the pass count is one bit.
``u_capture_reader``   The last pass is ``$clog2(MAX_PASSES)`` bits, with                -1
                       ``MAX_PASSES`` = 2 at the top.
``u_scheduler``        The newest buffer is the target buffer of the last pop.           -1
=====================  ================================================================  =========

The lanes' metric port, the peak merge's ports and the history unit's metric input are 29 bits
wide now, and the top's ports are unchanged. The lane unit bench still runs the reader with four
passes, because ``MAX_PASSES`` keeps its default of 4 there.

Synthesis
---------

``tools/synth.tcl`` no longer calls ``set_register_policy keep`` and ``set_keep_registers`` by
default. ``set_design_rules -same_polarity`` stays for the equivalence checks.
``SYNTH_REGISTERS=keep`` brings the two commands back for a measurement. On the new RTL the
kept build holds one register more than the default build (``best_data[44]`` of
``u_peak_merge.g_group[0]``, constant 0) and 876 cells more, which is the cost of the keep
policy's own mapping.

Lane copies
-----------

The other 749 registers of r09 are copies of a lane's register in the other seven lanes. The flow
was run through the clock tree stage for both choices (``make cts`` with its own ``PNR_DIR``).
"Shared" is synthesis without the lane lists, which joins each set of copies into one register.
"Per lane" keeps one register a lane by a ``set_dont_touch`` list for each lane in the synthesis
script. Run 1 used the first RTL of this run, run 2 the final RTL, whose function is the same.
Release 1.1 (the kept synthesis of the release RTL) is given for comparison. WNS is for
``core_clk`` at the slow corner, hold at the fast corner, and the wire length is the detailed
placement's HPWL.

=================================  ===========  ===========  ===========  ===========  ===========
Figure                             Release 1.1  Shared 1     Per lane 1   Shared 2     Per lane 2
=================================  ===========  ===========  ===========  ===========  ===========
synthesized cells                  123,657      117,920      120,259      118,081      120,373
synthesized registers              16,779       15,588       16,337       15,598       16,347
placed cells                       136,251      134,051      132,707      134,943      132,595
placed buffers                     9,452        11,503       9,192        12,007       9,060
placed cell area (um2)             2,190,231    2,112,250    2,149,970    2,121,046    2,147,607
placement setup WNS (ns)           -0.166       -5.501       -0.057       -5.113       -0.411
placement setup TNS (ns)           -0.166       -761.482     -0.057       -702.297     -1.120
failing ends at placement          1            682          1            664          3
placement HPWL (mm)                7.112        10.461       7.167        10.876       6.910
cells after the tree               139,270      137,453      135,873      139,268      135,920
cell area after the tree (um2)     2,238,961    2,163,661    2,195,821    2,175,511    2,205,271
clock tree cells                   2,630        2,467        2,554        2,451        2,563
setup WNS after the tree (ns)      +0.217       -1.746       +0.240       -0.196       +0.211
failing ends after the tree        0            115          0            25           0
hold WNS after the tree (ns)       +0.147       +0.146       +0.143       +0.139       +0.145
HPWL after the tree (mm)           7.110        9.418        7.055        9.982        6.901
=================================  ===========  ===========  ===========  ===========  ===========

Two more pairs, on intermediate states of the RTL, gave -3.234 and +0.132 ns after the tree for
the shared choice and +0.206 and +0.200 ns per lane, with 31 and 34% more wire for the shared
choice. Shared registers save 30,000 to 40,000 um2 of cell area after the tree, but each of them
drives readers in all eight lane regions. Placement misses setup by more than 5 ns at some 600
ends, starting at the rotator's sample registers and the negate flags::

    Startpoint: g_lane[0].u_lane.u_rotator.sample_q[5]$_DFF_P_      (shared 1)
    Startpoint: g_lane[0].u_lane.u_correlator.negate_q[18]$_DFF_P_  (shared 2)

The tree stage's repair closed that in one of four runs, and the shared choice needs 2,200 to
2,900 more buffers at placement, more cells after the tree and 31 to 45% more wire. Per lane
meets setup after the tree in all four runs (+0.200 to +0.240 ns, against +0.217 ns at release
1.1), so the copies are kept. The placement misses of the per-lane runs (1 and 3 ends, in the
history carry logic) are the placement estimate that ``signoff/pending`` lists as
``place_setup_core_clk``, and the tree stage's repair closes them. The synthesis script names the
eight lists with the reason in a comment. Registers that one list names all together could still
be joined, so each lane has its own list. Leaving the corrections out of the lists changes
nothing, because they are counted from the negate flags, which the lists keep apart.

Figures by unit
---------------

"1.1 kept" is the release 1.1 RTL under the keeping, which is r09's committed synthesis with the
one constant that changed since. "1.1 free" is r09's second build on the release 1.1 RTL. "r20"
is the default synthesis of the new RTL with the lane copies kept. A cell whose name carries no
unit counts for the nearest unit whose named cells it drives (``kept_registers.py --units``).
"Other" sums the AHB bridge, the configuration registers, the clock and stop control, the
capture memory wrappers and the port buffers. Logic cells include registers and exclude buffers
and ties, as ``counts.txt`` does.

=====================  =========  =========  =========  =========  =========  =========
Unit                   Registers                        Cells
---------------------  -------------------------------  -------------------------------
\                      1.1 kept   1.1 free   r20        1.1 kept   1.1 free   r20
=====================  =========  =========  =========  =========  =========  =========
``g_lane[*].u_lane``   12,160     11,155     11,904     103,004    98,521     101,143
``u_peak_merge``       1,912      1,817      1,817      7,776      7,333      7,226
``u_history``          1,005      1,002      1,002      6,483      6,026      6,017
``u_search_control``   426        386        386        1,374      1,217      1,231
``u_report_out``       295        283        283        1,223      1,147      1,138
``u_scheduler``        211        210        210        841        857        834
``u_capture``          138        114        114        402        327        336
``u_capture_reader``   129        128        128        451        419        419
other                  503        503        503        2,103      2,042      2,029
all                    16,779     15,598     16,347     123,657    117,889    120,373
=====================  =========  =========  =========  =========  =========  =========

=====================  =========  =========  =========  =========  =========  =========
Unit                   Logic cells                      Buffers
---------------------  -------------------------------  -------------------------------
\                      1.1 kept   1.1 free   r20        1.1 kept   1.1 free   r20
=====================  =========  =========  =========  =========  =========  =========
``g_lane[*].u_lane``   101,198    96,979     99,807     1,806      1,542      1,336
``u_peak_merge``       7,089      6,684      6,611      687        649        615
``u_history``          5,969      5,524      5,467      514        502        550
``u_search_control``   1,278      1,152      1,198      96         65         33
``u_report_out``       1,109      1,057      1,032      114        90         106
``u_scheduler``        814        828        814        27         29         20
``u_capture``          377        313        319        25         14         17
``u_capture_reader``   422        398        397        29         21         22
other                  1,926      1,874      1,867      175        166        160
all                    120,182    114,809    117,512    3,473      3,078      2,859
=====================  =========  =========  =========  =========  =========  =========

=====================  ============  ============  ============  ==========
Unit                   Cell area (um2)
---------------------  ----------------------------------------------------
\                      1.1 kept      1.1 free      r20           r20 - 1.1
=====================  ============  ============  ============  ==========
``g_lane[*].u_lane``   1,493,998.9   1,413,859.0   1,475,291.3   -18,707.5
``u_peak_merge``       146,667.8     138,987.1     138,209.1     -8,458.7
``u_history``          100,113.7     96,977.8      97,374.8      -2,738.8
``u_search_control``   29,420.1      26,173.2      26,208.4      -3,211.7
``u_report_out``       22,850.5      21,530.5      21,646.4      -1,204.1
``u_scheduler``        15,912.2      15,974.4      15,809.3      -102.9
``u_capture``          9,087.0       7,420.8       7,498.8       -1,588.2
``u_capture_reader``   9,343.0       9,040.9       9,064.5       -278.5
other                  39,614.3      39,168.7      38,888.7      -725.6
all                    1,867,007.5   1,769,132.3   1,829,991.4   -37,016.1
=====================  ============  ============  ============  ==========

Against release 1.1 the synthesis loses 3,284 cells (2.7%), 432 registers and 37,016 um2 of
cell area, and after the clock tree (run 2) 3,350 cells and 33,690 um2. r20 holds exactly the
749 lane copies more than the free build of r09, and with them about 2,500 cells (the correction
counters and the fan-out of the negate flags in every lane). The recovery is limited by these
copies, which layout needs, and by the single constant register left in the peak merge (group 0
``best_data[44]``, the hypothesis bit 2 of lanes 0 to 3), which would need the group selects to
carry a lane index instead of the hypothesis. Units whose RTL did not change move by up to 6% in
cells between builds (``u_ahb_slave`` has 627 to 663 cells in the free builds of this run),
because synthesis maps the flat design anew and unnamed cells are shared out by connection.

Verification
------------

Both proofs use the project's equivalence job on the default netlist (``build/synth``, the same
bytes that went to the per-lane layout of run 2). The release 1.1 reference is read from a copy of
its ``rtl/`` in the build folder, with a file list of resolved paths::

    make equiv EQUIV_NETLIST=build/synth/ortler_nbm.v
    git archive f943889 rtl | tar -x -C build/rtl_release11
    sed "s#^rtl/#$(realpath build/rtl_release11)/rtl/#" build/rtl_release11/rtl/files.f \
        > build/rtl_release11/files_abs.f
    make equiv EQUIV_NETLIST=build/synth/ortler_nbm.v \
        RTL_LIST=$(realpath build/rtl_release11/files_abs.f) EQUIV_DIR=build/equiv-release11

=========================================  ====================  ==========
Proof                                      Verdict               Time
=========================================  ====================  ==========
new netlist against the new RTL            EQUIVALENT (exit 0)   20 s
new netlist against the release 1.1 RTL    EQUIVALENT (exit 0)   6 min
=========================================  ====================  ==========

The first attempts against the release 1.1 RTL ended after 18 and 13 minutes with::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

and named the old status word as a register without partner. The check pairs registers by name or
by equal values, and a release 1.1 register whose value the new RTL formed from two registers
(the status word, loaded with either the identifier or the status) or computed without a register
(the window limit) had no partner. The status register now holds exactly the bits of the old
word that vary, loaded as before, and the window limit keeps its register bits 10:1, so that
every release 1.1 register equals a register of the new RTL, its complement, a constant or a
register that it was joined with. Registers whose width changed were also renamed, so that a name
stands for the same bits as before wherever the crossing list allows it.

On the final RTL ``make bench`` passed lock, design, bench (18 of 18), coverage (lines 99.6%,
branches 99.0%) and mutants (all 100%, control 80%). The four control survivors are the
``accept`` enable of the capture's answer registers (two), the AHB bridge's ``core_req`` and the
``sw_grant`` enable of the search tables' write register. ``make bench-sim`` passed 12 of 12 runs
and ``make unit`` 4 of 4. The lane unit bench (``tests/unit/lane/run.sh``) passed 46 of 46.

On the per-lane placement of run 2 the sign-off's crossings check passes
(``signoff run --only crossings``), and its structure check fails on three constant outputs,
``rpt_data[19]`` to ``rpt_data[21]``, which the synthesis drives from tie cells::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output":
    rpt_data[19], rpt_data[20], rpt_data[21]

The free synthesis of release 1.1 has the same three constant outputs. The check passes with an
``[[allow]]`` entry for them, tried on a copy of the configuration, which the sign-off
configuration does not hold yet. The sign-off's ``equiv`` and ``rtl`` checks, routing and the
later sign-off items were not run, and the layouts stop after the clock tree.
