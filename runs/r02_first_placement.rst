r02 and r03: first placement, and the tap controls
==================================================

The first placement used the plan's outline (core 3,060 x 1,910 um, die 3,100 x 1,950 um),
lane fences of 533 x 476 um, and ideal clocks.

73 of the 74 failing endpoints ran from the search control's shared taps register to every
lane's correlator adder tree, across the die:

::

    core_clk   WNS -1.519   TNS -43.2   74 failing endpoints
    startpoint u_search_control.taps[51]   endpoint g_lane[0].u_lane.u_correlator.partial_q[3][14]

The taps hold for a whole search, so each lane now registers its own copy of the 96 tap
controls (swap and the two negations of each tap) next to its adder tree, and the negation
count lags the taps by two cycles, which the 32-sample fill of the correlator covers. The lane
unit test still matches the interface manual bit for bit. After the change (r03) placement gave
core_clk +0.293 ns.

The same run showed the lane fences 80% full while the south-east of the core stayed nearly
empty, because each lane came to 12,600 cells instead of 8,750. The fences were widened for r05.
