r13: setup repair at placement, tried and taken out
===================================================

``make ci`` in a clean clone of commit c67d178 failed one gate, the slack after placement::

    FAIL  place_setup_core_clk -2.688 ns, not in signoff/pending

The placement stage runs only electrical repair, and timing repair waits for the tree stage.
On the layout of r12 its estimate (ideal clocks, slow corner) read -2.688 ns at 12 ends of the
history carry logic, with long wires unbuffered: a register drives 195 fF with a 1.2 ns slew,
and a ``sg13g2_nand2_1`` 169 fF with 1.7 ns. The same figure came out in r10 and r11, so it
follows the netlist of the interrupted-capture RTL. The tree stage's repair closes these ends
(+0.187 ns after the tree in r12, +0.273 ns at sign-off).

A setup repair on the placement's estimate (commit a5b5013, 5 s) met the core clock there at
+0.296 ns. The rest of the flow then went as follows, against r12 on the same netlist:

========================================  ===========  ===============
Figure                                    r12          r13
========================================  ===========  ===============
placement estimate, ``core_clk``          -2.688 ns    +0.296 ns
``core_clk`` tree levels (tree builder)   15           17
``core_clk`` insertion, skew (slow)       2.074, 0.258 2.506, 0.463
``scan_clk`` insertion (slow), limit 2.7  2.362 ns     2.791 ns, fails
flow setup at route, slow                 +0.256 ns    +0.232 ns
sign-off setup, func, slow                +0.273 ns    +0.126 ns
sign-off hold, fast                       +0.065 ns    +0.011 ns
whole sign-off                            PASS         PASS
========================================  ===========  ===============

On the repaired placement the tree builder built the core tree two levels deeper, so the
clock check failed on the scan clock's insertion and both slacks fell. The repair at placement was taken out again (commit a6a647a), which gives the layout of
r12 back unchanged, and the placement's estimate stands in ``signoff/pending`` under
``place_setup_core_clk`` with its figure, so that the gate passes on it and fails on any other
miss. Bringing the tree under control (a bound on its levels or on the insertion at the
history stack) would let the repair at placement return.
