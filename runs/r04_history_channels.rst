r04: global route with 80 um history channels
=============================================

With the history memories stacked at 80 um, as the plan first had them, the history unit's
read and write paths squeezed through the channel mouths. Global routing reported 3,414 tracks
over the adjusted capacity, mostly at those mouths and at the east margin, and the history read
path missed by 0.86 ns, so the route stage refused to go on.

The channels were widened to 150 um, which lets the history logic sit in the channels next to
the memory pins (the stack's bottom moves from y = 1,062 um to 918 um). With the same netlist
the next run (r05) passed global route with no overflow and positive slack. The plan's
floorplan table now gives 150 um.
