Ortler-NBM integration notes
============================

These notes give what the chip needs to place, connect and time Ortler-NBM. The ports and
their protocols are in the interface manual, the resets and stops in the reset and clock-stop
specification.

Views
-----

``make handoff`` builds the views that the chip reads: the GDS, the LEF abstract, Liberty views
at the slow, typical and fast corners, the final netlist, the SPEF of each corner and the SDC
of both modes. The block is one hardened level, ``ortler_nbm``, with its eleven SRAMs inside.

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
``core_clk``    128 MHz from the chip clock unit, stopped only after ``stop_ack``; the
                block's tree takes about 2.5 ns from the pin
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

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high, and ``scan_clk`` drives every register
and SRAM clock pin through the root muxes. The 16 chains are listed in the run records with
their lengths: 14 in the core domain, one in the sample domain and one in the fabric domain.
The SRAMs' BIST ports are tied inactive and are not brought out.
