Carrier partition: global route overflow in the pin spine
=========================================================

The first global route of the carrier partition used the layer adjustments that served other
IHP blocks (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). It ended with 1,208 tracks of
overflow on 1,020 gcell edges. Every one of them lay in the pin spine between the upper banks:
843 of the 934 congestion entries were vertical edges in the spine, about 91 tracks for each
50 um of its height, and the rest sat in the pin row at its top.

The router's congestion report (its excerpt is kept in tools/logs/carrier_global_route_spine.txt)
put the worst gcell in the pin row at the top of the spine, with 25 nets on 17 Metal2 tracks.

Cause
-----

The floorplan places the 274 partition pins at a pitch of 0.48 um, alternating between Metal2
and Metal4, so each layer has a pin on every track over 66 um in the middle of the 110 um
spine. A 7.2 um gcell in the pin row therefore carries 15 Metal2 and 15 Metal4 nets, while a
cut of 0.65 on Metal2 leaves it 17 vertical tracks. The spine holds no cells, so the cut that
keeps room for pin access in the rows buys nothing there. A region adjustment can't help,
because it only takes capacity away. Cutting the band alone moved the overflow to the foot of
the spine, where the same 274 nets enter the rows.

Fix
---

The vertical layers keep all their tracks. With Metal2 0.1 and Metal4 0.0 two tracks were left
over in the pin row. After the next netlist and the port buffers, the nets that fan out
sideways from the pins overflowed Metal3 and Metal5 in the top gcell row by 12 tracks, so the
horizontal layers lost their cuts as well (``route_adjustments`` in the settings). The global
route stage now fails on any congestion report that is left.

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow (tracks)
     - Where
     - Detailed route violations
   * - 0.65, 0.5, 0.15, 0.15
     - 1,208
     - spine, vertical
     - 0 (trial, 4 s)
   * - 0.1, 0.2, 0.0, 0.15
     - 2, then 12 after the port buffers
     - pin row
     - 0
   * - 0, 0, 0, 0
     - 0
     - none; tightest gcell 101% at the upper left bank's pin edge
     - 0

Spread pins
-----------

The floorplan then spread the pins over the 248 tracks of the whole spine, alternating the
layer from pin to pin. The pin row no longer overflows with any of the cuts tried, but the
foot of the spine, where the 274 nets enter the rows beside the pin edge of the upper left bank,
does: the router puts that corner at 102% of what detailed routing can fill even without a
cut. The adjustments therefore stay at zero.

.. list-table::
   :header-rows: 1

   * - Adjustments, spread pins
     - Overflow (tracks)
     - Where
   * - 0.65, 0.5, 0.15, 0.15
     - 190
     - foot of the spine, x 750 to 800 um, y 900 to 1050 um
   * - 0.3 on every layer
     - 76
     - same
   * - 0.4, 0.3, 0.15, 0.15
     - 20
     - same
   * - 0, 0, 0, 0
     - 0
     - tightest gcell 102% at (763, 1022)

The detailed router cleared even the first route (1,208 tracks over) in a trial, so here the
adjustments decide the overflow figure rather than the routability. Detailed routing takes
about 6 s with zero cuts.
