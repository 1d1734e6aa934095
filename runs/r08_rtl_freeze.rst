r08: RTL freeze and the outline
===============================

The RTL is frozen at commit eb4cabf (the last RTL change, the sample-bridge tag fix found by the
bench's reset_min run), which r06 and r07 built and signed off. Later RTL changes need a reason
from a report, a review or a failing test.

The outline follows from the measured areas of the routed layout (r07):

===============================================  ==============
Item                                             Value
===============================================  ==============
standard cells, routed (scan, trees, repair)     2.244 mm2
macros                                           1.382 mm2
total                                            3.626 mm2
core at 62% utilization                          5.848 mm2
core at 1.6:1, long side south                   3,059 x 1,912 um
===============================================  ==============

The core in use, 3,059.5 x 1,905.1 um (5.829 mm2, 62.2% utilized) inside a die of 3,100 x
1,950 um (6.05 mm2), lies within 0.4% of that, so the outline is kept as the plan first set it.
