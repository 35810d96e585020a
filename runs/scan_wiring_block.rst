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

Open
----

The whole block stays above 4%. A chain of the top that picked up top flops on its way back from
the partition to ``scan_out`` would save most of the return wire, but the architecture runs the
top's flops before the partition. A trial of that order, with the present west-to-east grouping,
read 174,411 um at the top, so it needs groups drawn toward each partition's pins as well. In the
partition, groups that start at the spine's foot could save some of the 8,000 um. Sign-off has
not been run on these layouts, and the scan shift simulations have not been rerun on the new
chain order.

An Or-opt pass was tried in the partition's stitch, after the two-opt. It moves runs of one to
three units, forward or reversed, into a gap beside one of the twelve nearest neighbours, and
two-opt runs again after it. The fixed chain ends, the lockup latches, the clock grouping and the
chain lengths (1172, 1171, 1172, 1172) stay as they are. On the partition's placed layout the
stitch's own estimate of the scan path fell by 11.5%, and the stage took 16 s instead of 4 s.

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

The estimate measures each link from the nearest pin of the previous unit's output net to the
next unit's scan input, and is not routed wire. Neither level was rebuilt with this order, so its
routed scan wire and its timing are not known, and the stitch above is still the one in use.
