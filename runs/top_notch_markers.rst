Top level: router markers at the decoder ports on the notch
===========================================================

The first detailed route of the top stopped on its own check with 363 violations, although the
route itself had closed and timing was met outside the scan modes. Every marker was a short,
2 nm wide, between one decoder port and an unnamed obstruction on the edge of the notch, such as
``dec0_data[0]`` at x = 2573.28 um on Metal3 (tools/logs/top_notch_markers.txt). The markers were
121 each for ``dec0_``, ``dec1_`` and ``dec2_``, which is every pin on the notch's vertical and
horizontal edges. No other port and no net in the hub had one.

Cause
-----

The die is an L, and the router treats the area outside a notch of the die outline as an
obstruction. A port must touch the die's edge, so each pin on a notch edge touches that
obstruction, and the router counts the contact as a short that no wire can mend. On the outer
edges of the die there is no such obstruction. Sign-off's router checker does not raise these
markers: with the same routed database written as DEF (the stage's check disabled in a scratch
copy), ``signoff run --only routing`` passed all six items, opens, shorts and pins inside the die
included.

Fix
---

``checks::route_violations`` in ``flow/checks.tcl`` reads the router's report and counts apart
the markers that lie on a notch edge against an unnamed obstruction. The detailed route stage
checks the routes again after the repair on extracted wires, then fails on any other marker and
logs the number left out. The fill stage uses the same count. For the partition, whose die is a
rectangle, nothing is left out, and ``make carrier-final carrier-views`` gave a DEF, netlist,
LEF and three Liberty views identical byte for byte to those of the scripts before this change, and a GDS
that ``strmcmp`` found equal.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Counted as violations
     - Sign-off routing
   * - first route, count from the router
     - 363, all ports on the notch
     - 363, stage failed
     - pass (scratch DEF)
   * - notch markers counted apart
     - 363, all ports on the notch
     - 0
     - pass (final DEF)

The marker count is the router's own, so a change of the router's notch model would show as a
fall in the logged number. The decoder pins could instead be set back from the notch edge, but
they would then no longer touch the die's edge, which the chip's integration needs.
