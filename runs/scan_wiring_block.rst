Scan wiring over the whole block
================================

The scan-wire check used to count only nets that carry nothing but scan data, which left out
nearly every link, since a flop's output usually feeds logic as well as the next scan input. The
check now reads each link's routed wire as a tree from the driver and counts the branch that
serves the scan input alone, from its pin back to the first point that another load's path also
uses. Vias count zero. A net that serves the chain alone counts whole, and a net without a
readable wire counts the length its scan input adds to a Steiner tree of the other pins. The
signal wire is every routed net but power and ground, clock nets included, as before.
``make check-scan-wiring-block`` sums both levels, the partition four times, against the limit
of 4%. All links of both levels were read from the routed wire, none estimated.

Cause
-----

Most of the top's scan wire is set by the chain order and the scan pins' place. Every chain climbs
the 40 um channel from ``scan_in`` at the south edge to the hub (about 1,700 um) and comes back
from its partition's ``scan_out`` pin to the south edge, up to 4,500 um for ``u_car3``. These two
kinds of link make about 80,000 um of the top's 171,000 um. In the partition the chains leave the
pin spine, run down to the logic band and come back, which takes about 8,000 um of 50,900 um.
The walk also ended wherever it ran out, up to 1,500 um from the chain's ``scan_out`` port.

Fix
---

The stitch orders each segment by cheapest insertion, then by two-opt, between the chain's
``scan_in`` pin and its end (the partition's ``scan_in`` pin at the top, ``scan_out`` in the
partition). The step from one unit to the next is measured from the nearest pin that the first
unit's output already reaches. Chain lengths are unchanged at both levels.

.. list-table::
   :header-rows: 1

   * - Stitch
     - Partition scan wire
     - Partition share
     - Top scan wire
     - Top share
     - Whole block
   * - nearest-neighbour walk
     - 56,326 um
     - 3.83%
     - 183,930 um
     - 6.33%
     - 4.66%
   * - insertion and two-opt
     - 50,893 um
     - 3.46%
     - 171,095 um
     - 5.85%
     - 4.26%

Timing from the stages' own reports (setup at the slow corner, hold at the fast one, worst over
the modes) moved as follows. The top's scan modes fail on ``tap_tdo`` alone, as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - dfr_carrier
     - +0.856 ns
     - +0.983 ns
     - +0.135 ns
     - +0.123 ns
   * - dfr_top (func)
     - +1.501 ns
     - +1.685 ns
     - +0.073 ns
     - +0.061 ns

Or-opt, rebuilt
---------------

The Or-opt pass moves runs of one to three units, forward or reversed, into a gap beside one of
the nearest neighbours, and two-opt runs again after it. The fixed chain ends, the lockup
latches, the clock grouping and the chain lengths stay as they are. On the partition's placed
layout, with 12 neighbours and at most 30 passes, the stitch's own estimate of the scan path
fell by 11.5%:

.. list-table::
   :header-rows: 1

   * - Chain
     - Two-opt estimate
     - With Or-opt
   * - 0
     - 12,206 um
     - 11,144 um
   * - 1
     - 15,170 um
     - 13,269 um
   * - 2
     - 15,586 um
     - 13,612 um
   * - 3
     - 10,998 um
     - 9,706 um
   * - Total
     - 53,960 um
     - 47,731 um

Both levels were then rebuilt from an empty build folder with the pass in the flow. The pass
stopped at its 30 passes before it stopped finding moves, so it now takes 24 neighbours, up to
400 passes, and runs Or-opt and two-opt in turn for up to six rounds while the path still shrinks
by a micron. The rows below are full rebuilds; the routed wire is read by the same check. The last
row is the build that the whole sign-off runs judge (see the README): the top's rows that end on
the die's west and east edges gave up one site each, so that no cell reaches past the die, and
the top was placed and routed again with the same stitch.

.. list-table::
   :header-rows: 1

   * - Stitch
     - Partition scan wire
     - Partition share
     - Top scan wire
     - Top share
     - Whole block
   * - insertion and two-opt (above)
     - 50,893 um
     - 3.46%
     - 171,095 um
     - 5.85%
     - 4.26%
   * - Or-opt, 12 neighbours, 30 passes
     - 45,926 um
     - 3.13%
     - 168,590 um
     - 5.79%
     - 4.01%
   * - Or-opt, 24 neighbours, to convergence
     - 45,547 um
     - 3.13%
     - 165,357 um
     - 5.72%
     - 3.99%
   * - the same, the top's edge rows one site shorter (final build)
     - 45,547 um
     - 3.13%
     - 166,327 um
     - 5.78%
     - 4.01%

The converged stitch read 3.99% (347,545 um of scan wire in 8,706,609 um), under the limit by
0.008 points, and the final build reads 4.01% (348,515 um in 8,693,820 um), over it by 0.009
points. The difference is the top's routing after its rows changed (970 um more scan wire and
12,800 um less signal wire), not the chain order, so the target stays open at 4.01%, with 3.99% as
the best figure. The stages' own timing reports (setup at the slow
corner, hold at the fast one, worst over func and mbist) moved from +0.983 to +0.971 ns and
+0.123 to +0.129 ns in the partition, and from +1.685 to +1.466 ns and +0.061 to +0.073 ns at
the top. The scan-shift simulations of both final netlists pass with the new order (every chain's
pattern arrives after the chain file's length).

What limited it before attempt 4
--------------------------------

The top's share was set by the pin plan: every chain climbs the channel from ``scan_in`` at the
south edge to the hub and comes back from its partition's ``scan_out`` pin to the south edge (up
to about 4,500 um for the arm's chains 12 to 15 and 3,400 um for ``u_car1``'s). A chain of the top that
picked up top flops on its way back from the partition to ``scan_out`` would not shorten this,
since the return is counted back to the first point that another load uses. A trial of that
order with the west-to-east grouping read 174,411 um at the top, against 171,095 um for the order
kept, on the stitch before Or-opt (attempt 2). The three attempts are the insertion and two-opt
(attempt 1), that order (attempt 2) and the Or-opt pass (attempt 3).

East scan ports for u_car3's chains (attempt 4)
-----------------------------------------------

Cause: every scan port stood in the west channel, between ``u_car1`` and ``u_car2``. Chains 12 to
15 end in ``u_car3``, east of the east channel, so each came back from ``u_car3``'s pins across
the whole of ``u_car2`` to the west channel, 4,448 to 4,501 um a return, the longest links of the
top.

Fix (a80a033): ``scan_in[12..15]`` and ``scan_out[12..15]`` sit in the east channel, which
``u_car3``'s chains reach without crossing another partition; the AHB controls ``ahb_htrans``,
``ahb_hwrite`` and ``ahb_hsize`` move to the west channel to make room (70 and 76 pins, of 80 that
a channel takes at 0.48 um). Every scan pin stays on the south edge at a channel, as the plan
has it. The top alone was rebuilt from its floorplan with the same stitch; the partition is
unchanged. Chain lengths are unchanged (1,513 and 1,514); the ``hclk`` flops, which go into the
chains as one block at their median, now form part of chain 1 in place of chain 15.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition scan wire
     - Partition share
     - Top scan wire
     - Top share
     - Whole block
   * - final build, all scan ports in the west channel (before)
     - 45,547 um
     - 3.13%
     - 166,327 um
     - 5.78%
     - 4.01%
   * - scan ports of chains 12 to 15 in the east channel (after)
     - 45,547 um
     - 3.13%
     - 157,198 um
     - 5.42%
     - 3.89%

The whole block now reads 3.89% (339,387 um of scan wire in 8,719,086 um of signal wire), under
the 4% target by 0.11 points; every link of both levels is read from the routed wire. The returns
of chains 12 to 15 fell to 2,662 to 2,707 um, and the sixteen returns to the south edge together
from 52,377 to 45,291 um; the rest of the gain is in the links from ``scan_in`` up to the first
flop. The routed stage's own timing of the top (setup at the slow corner, hold at the fast one)
moved from +1.102 to +1.251 ns in func and mbist, from +0.592 to +0.807 ns in the scan modes,
and from +0.067 to +0.065 ns of hold. What remains of the top's scan wire is mostly the climb from
the south edge to the hub and back, about 1,700 um each way a chain, which the plan's scan pins on
the south edge set.
