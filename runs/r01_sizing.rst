r01: first synthesis and the choice of LANES
============================================

The whole design was synthesized at full size with the slow-corner libraries, the technology
LEF and the functional constraints, keeping every register, for each allowed lane count.

=======  ==========  ============  =========  ===========  ============
LANES    Cells       Logic cells   Buffers    Registers    Cell area
=======  ==========  ============  =========  ===========  ============
8        121,566     117,132       4,432      16,006       1.823 mm2
9        137,820     133,926       3,892      18,440       2.074 mm2
10       151,308     146,590       4,716      20,191       2.276 mm2
=======  ==========  ============  =========  ===========  ============

Eight lanes give the count nearest 105,000, so ``LANES`` = 8. A lane synthesizes to about
12,500 cells against the plan's 8,750: the correlator alone is about 7,450 cells, the rotator
2,800, the NCO 580 and the metric and peak 1,600. The arithmetic is fixed by the interface
manual, so the planned size is corrected in the plan instead of cutting the lanes. The locked
ceiling of 210,000 cells, and the sign-off size limit of 1.5 times it, leave ample room.

The netlist of the rows for 9 and 10 lanes was built with the same script and thrown away.
