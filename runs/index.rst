Ortler-NBM runs
===============

The runs of Ortler-NBM are numbered in the order in which they were made. A run that decided
something has a record of its own, listed under Records. The releases, each with its commit and
the runs that made it, are given in the `releases document <../doc/releases.rst>`__.

Flow runs
---------

Each row is one run of the flow at full size, ``LANES`` = 8 unless stated, at the slow corner
(1.08 V, 125 C) with 5% derate and the specification's uncertainty. Setup WNS and TNS are for
``core_clk`` (the sample and fabric clocks keep more than 5 ns of slack in every row). Hold is
the worst hold slack at the fast corner. Overflow counts global-route tracks over capacity, and
"adj." marks tracks over the adjusted capacity (the layer adjustments of the global router) with
no gcell edge short of real tracks. DRC is the router's count. Area is the standard-cell area
without macros.

======  ===========================  ============  ==========  ==========  ===========  ==========  =====  ============
Run     Change                       Stage         WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Area (mm2)
======  ===========================  ============  ==========  ==========  ===========  ==========  =====  ============
r01     sizing, LANES 8 / 9 / 10     synthesis     +0.12 est.  --          --           --          --     1.82 / 2.07 / 2.28
r02     plan outline, first fences   placement     -1.519      -43.2       --           --          --     2.19
r03     tap controls per lane        placement     +0.293      0           --           --          --     2.19
r04     80 um history channels       global route  -0.86       --          --           3,414       --     2.23
r05     150 um history channels      clock tree    +0.201      0           +0.141       --          --     2.21
r05     (same run)                   global route  +0.255      0           +0.146       0           --     2.23
r05     (same run)                   detail route  +0.297      0           +0.058       0           0      2.24
r06     clean build by make          global route  +0.192      0           -0.052 slow  2,190 adj.  --     2.23
r06     (same run)                   detail route  +0.304      0           +0.054       --          0      2.24
r07     sign-off of r06              extracted     +0.310      0           +0.039       --          0      2.24
r09     registers kept (committed)   synthesis     +0.29 est.  --          --           --          --     1.87
r09     (same run) not kept          synthesis     +0.18 est.  --          --           --          --     1.77
r10     interrupted-capture RTL      detail route  +0.263      0           +0.117       --          0      2.25
r10     (same RTL) buffers kept      detail route  +0.279      0           +0.060       --          0      2.25
r11     port buffers at their pins   detail route  +0.296      0           +0.073       --          0      2.25
r11     sign-off of that layout      extracted     +0.205      0           +0.050       --          0      2.25
r12     corner-scaled capacitance    global route  +0.295      0           +0.142       3,516 adj.  --     2.26
r12     (same run)                   detail route  +0.256      0           +0.066       --          0      2.26
r12     sign-off of r12              extracted     +0.273      0           +0.065       --          0      2.26
r13     setup repair at placement    placement     +0.296      0           --           --          --     2.19
r13     (same run)                   detail route  +0.232      0           +0.023       --          0      2.27
r13     sign-off of r13 (taken out)  extracted     +0.126      0           +0.011       --          0      2.27
r14     release 1.0, clean checkout  extracted     +0.273      0           +0.065       --          0      2.26
r15     extra DRC rules on r14       extracted     +0.273      0           +0.065       --          0      2.26
r17     watchdog ECO on r14          ECO route     +0.256      0           +0.066       --          0      2.26
r17     sign-off of the ECO          extracted     +0.273      0           +0.065       --          0      2.26
r18     release 1.1, clean checkout  extracted     +0.273      0           +0.065       --          0      2.26
r19     kit's via resistance         detail route  +0.294      0           +0.099       --          0      2.27
r20     lane copies one a lane       clock tree    +0.211      0           +0.145       --          --     2.21
r20     (same RTL) copies shared     clock tree    -0.196      --          +0.139       --          --     2.18
r21     history fences, derived die  global route  +0.215      0           +0.120       818 adj.    --     --
r22     release 2.0                  detail route  +0.235      0           +0.082       --          0      2.24
r22     sign-off of release 2.0      extracted     +0.240      0           +0.080       --          0      2.24
r24     release 2.1, spare cells     detail route  +0.235      0           +0.082       --          0      2.24
r24     sign-off of release 2.1      extracted     +0.240      0           +0.080       --          0      2.24
r25     bank clock gates in the RTL  synthesis     +0.17 est.  --          --           --          --     1.78
r25     (release 2.1 RTL) no gates   synthesis     +0.22 est.  --          --           --          --     1.83
r25     gates at the fence centres   detail route  +0.225      0           +0.080       --          0      2.24
r25     lane gates in the channel    detail route  +0.289      0           +0.066       --          0      2.24
r25     no SRAM lead, gates synth.   detail route  +0.171      0           +0.070       --          0      2.24
r25     sign-off of that layout      extracted     +0.166      0           +0.070       --          0      2.24
r25     bank gates in the RTL        detail route  +0.264      0           +0.047       --          0      2.24
r25     release 3.0, scan pin, hist  detail route  +0.267      0           +0.062       --          0      2.23
r25     sign-off of release 3.0      extracted     +0.265      0           +0.059       --          0      2.23
r26     release 3.0 at 6.25 ns       extracted     -1.298      -394.7      +0.059       --          0      2.23
r26     3.0 RTL, two-cycle SRAMs     detail route  +0.050      0           +0.060       --          0      2.25
r26     integrated RTL, 3.0 outline  detail route  +0.006      0           +0.095       --          0      2.28
r26     derived outline, SRAM pins   detail route  +0.146      0           +0.045       --          0      2.28
r26     sign-off timing of that one  extracted     +0.146      0           +0.047       --          0      2.28
r26     root gate buffer beside it   detail route  +0.160      0           +0.106       --          0      2.27
r26     split leaves, scan pin buf.  detail route  +0.076      0           +0.082       --          0      2.27
r26     sign-off of release 4.0      extracted     +0.091      0           +0.095       --          0      2.27
r29     release 4.1 RTL, stock flow  placement     -0.125      -0.491      --           --          --     2.18
r29     (same run)                   detail route  +0.162      0           +0.109       --          0      2.29
r29     sign-off of that layout      extracted     +0.166      0           +0.103       --          0      2.29
r29     legalized before repair      placement     +0.073      0           --           --          --     2.19
r29     (same run)                   detail route  +0.131      0           +0.105       --          0      2.28
r29     clock trees from the leaves  detail route  +0.201      0           +0.102       --          0      2.30
r29     sign-off of release 5.0      extracted     +0.203      0           +0.098       --          0      2.30
r30     AHB mend, second form        placement     -3.564      -110.6      --           --          --     2.19
r30     (same run)                   detail route  +0.114      0           +0.093       --          0      2.29
r30     lane labels by drivers       placement     +0.059      0           --           --          --     2.19
r30     (same run)                   detail route  +0.084      0           +0.086       --          0      2.29
r30     final RTL, SRAM pin stays    detail route  -0.053      -1.472      +0.065       --          0      2.28
r30     read registers 0.1 ns late   detail route  +0.070      0           +0.073       --          0      2.28
r30     sign-off of release 5.1      extracted     +0.067      0           +0.071       --          0      2.28
r31     block reset mend             placement     -0.382      -0.858      --           --          --     2.19
r31     (same run)                   global route  -0.217      -7.294      -0.058       1,207 adj.  --     2.26
r31     (same run)                   detail route  +0.106      0           +0.076       --          0      2.28
r31     spare tie net, third route   detail route  +0.106      0           +0.076       --          0      2.28
r31     sign-off of release 5.2      extracted     +0.107      0           +0.070       --          0      2.28
======  ===========================  ============  ==========  ==========  ===========  ==========  =====  ============

The synthesis figure of r01 is the synthesis tool's own estimate of the layout. Runs r02 and r03
used the first synthesis netlist (121,566 cells), r04 and r05 the netlist with the tap registers
(123,458 cells). The synthesis figures of r09 are the same estimate, and its second row is a
netlist that never went to layout. From r12 on the flow times the slow corner with the
sign-off's 1.12 times the nominal wire capacitance; the earlier rows used the nominal values.

Records
-------

===========  ========================================================================================================
Run          Record
===========  ========================================================================================================
r01          `first synthesis and the choice of LANES <r01_sizing.rst>`__
r02 and r03  `first placement, and the tap controls <r02_first_placement.rst>`__
r04          `global route with 80 um history channels <r04_history_channels.rst>`__
r05          `first detailed route <r05_first_route.rst>`__
r06          `clean build by make <r06_clean_build.rst>`__
r07          `whole sign-off of the clean build <r07_signoff.rst>`__
r08          `RTL freeze and the outline <r08_rtl_freeze.rst>`__
r09          `registers kept for the pairing by name <r09_kept_registers.rst>`__
r10          `first layouts of the interrupted-capture RTL, and the port buffers <r10_port_buffers.rst>`__
r11          `sign-off of the port-buffer layout, and the flow's nominal capacitance <r11_nominal_capacitance.rst>`__
r12          `closing run of the interrupted-capture RTL <r12_closure.rst>`__
r13          `setup repair at placement, tried and taken out <r13_placement_repair.rst>`__
r14          `release 1.0 from a clean checkout <r14_release.rst>`__
r15          `whole sign-off with the kit's extra DRC rules <r15_extra_rules.rst>`__
r16          `clock check on the sign-off's parasitics <r16_clock_parasitics.rst>`__
r17          `watchdog ECO on the release 1.0 database <r17_watchdog_eco.rst>`__
r18          `release 1.1 from a clean checkout <r18_release.rst>`__
r19          `via resistance in the flow's parasitics <r19_parasitics.rst>`__
r20          `area recovery in the RTL <r20_area_recovery.rst>`__
r21          `history fences and the derived outline <r21_floorplan.rst>`__
r22          `release 2.0, the derivative <r22_release.rst>`__
r23          `release 2.1, the change and its tests <r23_release21_function.rst>`__
r24          `release 2.1, the metal-only change on the spare cells <r24_release21_spares.rst>`__
r25          `clock gates of the register banks <r25_bank_gates.rst>`__
r25          `release 3.0, the lane gate and its checks <r25_lane_clock_gate.rst>`__
r25          `release 3.0, fine clock gating <r25_release30_clock_gating.rst>`__
r26          `release 4.0, 160 MHz <r26_release40_160mhz.rst>`__
r27          `release 4.1, one layout for 128 to 160 MHz <r27_release41_range.rst>`__
r28          `the project's timing against the sign-off, endpoint by endpoint <r28_timing_agreement.rst>`__
r29          `release 5.0, release 4.1 laid out anew on its outline <r29_release50.rst>`__
r30          `release 5.1, the AHB port around domain resets <r30_release51.rst>`__
r31          `release 5.2, the AHB port during a block reset in steps <r31_release52.rst>`__
===========  ========================================================================================================
