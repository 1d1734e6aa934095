r15: whole sign-off with the kit's extra DRC rules
==================================================

The committed configuration leaves the kit's extra DRC rules out (``[decks] extra_rules =
false``), because they run on one core, and a release of over 10,000 cells leaves them out too.
``make signoff-extra`` runs the whole sign-off on a copy of the configuration with the extra
rules on. It ran once on the layout of release 1.0, in the clean checkout of commit f2cc92c of
r14, and took 46 minutes, 44 of them in the DRC::

    PASS  drc          3 of 3 items passed, 2766 s
            note: density was not checked
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ortler_nbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The deck ran 862 KLayout rules (590 without the extra ones), and every marker database, the
front end, back end, wells and the six tiles of the extra rules, came out empty, so nothing had
to be fixed. The same rules had passed on the layout of r07 with ``--only drc`` in 52 minutes.
Density was not checked, since the block adds no fill layers of its own; that stays open.
