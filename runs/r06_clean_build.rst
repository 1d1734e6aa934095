r06: clean build by make
========================

``make signoff`` rebuilt the design from the RTL at commit 0c3db21 (with the sample-bridge tag
fix of eb4cabf): synthesis 123,551 cells (120,028 without buffers and ties), then the whole
flow at 4 threads in 6.4 minutes from floorplan to detailed route.

=================  =========  ==========  =======================  =====================
Stage              Runtime    Core WNS    Hold WNS                 Notes
=================  =========  ==========  =======================  =====================
placement          32 s       see place   --                       61.3% utilization
clock tree         57 s       +0.244      +0.240 (slow)
global route       268 s      +0.192      -0.052 (slow, 2 ends)    repaired in route
detailed route     26 s       +0.304      +0.054 (fast)            0 violations
=================  =========  ==========  =======================  =====================

Global routing left 2,190 tracks over the adjusted capacity on 1,069 gcell edges, with no edge
short of real tracks, at the history channel mouths and the east margin; detailed routing
closed them with no violation and no antenna fault.

The clock check on the extracted layout:

===========  ======  ===========================  ============
Mode         Corner  Clock                        Insertion, skew (ns)
===========  ======  ===========================  ============
func         slow    core_clk (16,381 sinks)      2.068, 0.284
func         slow    smp_clk (271)                0.939, 0.150
func         slow    fab_clk (127)                0.782, 0.014
shift        slow    scan_clk (16,779)            2.347, 0.344
shift        fast    scan_clk                     1.027, 0.147
===========  ======  ===========================  ============

The scan shift check passed on the routed netlist (16 chains, 2,404 shifts, 30,716,440 bits
compared, 58 s), the reset check found no unknown control output on the RTL or the routed
netlist, and the TopMetal2 check found no shape on TopMetal2.
