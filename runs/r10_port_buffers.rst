r10: first layouts of the interrupted-capture RTL, and the port buffers
=======================================================================

The RTL of review case S4 (the heartbeat, the grant echo, the watchdog and the withdrawal) and
of the capture latency target (``filled`` on the edge that writes the last sample) was laid out
with the flow of r06 unchanged. Synthesis gave 123,630 cells (123,551 before) and no clock
missed by far. The flow took 5.9 minutes from placement to detailed routing, with 0 router
violations and 0 antenna faults.

Port buffer removed by repair
-----------------------------

The whole sign-off on that layout (commit e96d033) failed one item and passed the other 28
checks:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rst_n

The placement stage had put ``input17459`` (``sg13g2_buf_1``) behind ``fab_rst_n``, and the
clock tree stage's setup repair took it out (``RSZ-0059 Removed 2150 buffers``), which joined the
port to an OR gate of the fabric reset logic. The buffers on the signal ports were then marked
do-not-touch at the end of placement, once repair had sized them. The clock ports were left out,
because the tree stage rebuilds the scan clock's branch and removes its port buffer (commit
6da80e3, after ``ODB-0362 Attempt to destroy dont_touch instance`` had stopped the first try).

On that layout the whole sign-off gave ``SIGNOFF PASS ortler_nbm: 29 passed`` with setup
+0.282 ns (func, slow) and hold +0.050 ns (fast). The hand-off check then failed:

::

    FAIL  func  slow setup asynchronous/inputs   flow   5.161  view   5.454  limit 0.200 ns

The flow session times each input with the ``sg13g2_buf_4`` of the constraints, the view
without it, and the difference is that driver's delay. ``fab_rst_n`` enters on the west edge,
but the placer had pulled its buffer next to its loads in the south-east, so the port drove
162 fF of wire, and the outside driver took 0.19 ns. In the same way setup repair had moved the
buffer of ``rpt_ready`` 380 um from its pin (92 fF on the port).

Fix
---

After the incremental placement each signal port's buffer is moved next to its pin, repair
buffers the wire behind it, and at the end of placement the buffer is set FIRM as well as
do-not-touch, so that neither repair nor detailed placement moves it again (commit 0d17e73). On
the next layout (r11) every hand-off check passed, and the largest difference between flow and
view on the inputs fell to 31 ps on the asynchronous inputs.

=====================================  ===================  ===================  ============
Figure                                 e96d033              6da80e3              0d17e73 (r11)
=====================================  ===================  ===================  ============
port_buffers (sign-off electrical)     fails, fab_rst_n     passes               passes
flow setup, core_clk, slow             +0.263 ns            +0.279 ns            +0.296 ns
flow hold, fast                        +0.117 ns            +0.060 ns            +0.073 ns
fab_rst_n port net, slow               buffer removed       162 fF               4.6 fF
hand-off flow and view, async inputs   --                   293 ps (fails)       31 ps
=====================================  ===================  ===================  ============
