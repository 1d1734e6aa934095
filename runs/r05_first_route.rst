r05: first detailed route
=========================

Floorplan: lane fences of 541 x 491 um (79 to 80% full at placement), 150 um history channels,
the clock muxes by their pins and the root gate in the trunk channel. The tree builder's skew
bound and the scan-clock rebuild (a strong buffer every 600 um, the sample and fabric branches
balanced to the core tree with delay cells) are in the clock-tree stage.

======================  =========  ==========  ===========
Stage                   Runtime    Core WNS    Hold (fast)
======================  =========  ==========  ===========
placement               24 s       +0.296      --
clock tree              68 s       +0.201      +0.141
global route, first     22 s       -0.815      -0.077
global route, repaired  382 s      +0.255      +0.146
detailed route          32 s       +0.297      +0.058
======================  =========  ==========  ===========

The detailed route has no router violation and no antenna violation, at 62.3% utilization.
1,591 gcell edges stay over the adjusted capacity at global route with no overflow of the raw
tracks; they lie at the history channel mouths and the east margin.

The clock check (extracted, slow corner) read:

=============  ===============  ==========
Clock          Insertion (ns)   Skew (ns)
=============  ===============  ==========
core_clk       2.22             0.449
smp_clk        1.07             0.161
fab_clk        0.77             0.030
scan_clk       2.50             0.449
=============  ===============  ==========

Every SRAM clock pin arrives before its read registers (by 8 to 147 ps in the core domain).
The ungated branch sits at 1.93 to 1.97 ns against the gated tree's 1.88 to 1.95 ns.

The sign-off command's timing group on this layout gave setup +0.276 ns (func, slow corner),
hold +0.072 ns (fast corner), clock-pin slew 64 ps, skew 0.474 ns and port skew 0.168 ns. Its
``sdc`` check failed on the shift constraints, whose scan budgets did not count from the mean
clock arrival; ``shift.sdc`` was changed after this run. Power, IR drop, DRC and LVS were not
run on this layout.
