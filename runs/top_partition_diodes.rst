Top level: antenna diodes at the partitions' pins
=================================================

The partition's abstract carries antenna figures for each pin (gate and diffusion area, the
partial metal areas inside and the cumulative ratio already reached), but only for the wire
behind the pin, and a driver inside the partition counts only from the layer on which the
abstract says it joins (Metal5 for the outputs). A net that runs from the top into a partition
can therefore break the rule in the merged GDS while the top's own check passes, and sign-off's
antenna check reads the same abstract.

Fix
---

A stage of the top's own, ``flow/dfr_top/partition_diodes.tcl``, runs after the global route in
an incremental session. It puts an ``sg13g2_antennanp`` beside every signal input of each
partition and beside every gate that a partition output drives, marks the diodes
``dont_touch``, legalizes them and routes the changed nets again. The shared antenna stage then
repairs what the global routes still break. The diodes at the partitions' inputs cannot stand
right at the pins, because the floorplan keeps cells 50 um away from each partition's pin
stretch so that the pins' wires can fan out, and the placer puts them at the edge of that
keep-out.

.. code-block:: text

   partition_diodes: 296 beside partition inputs, farthest 73.8 um from its pin; 740 beside gates that partitions drive
   antenna: 0 nets left to the detailed router

The global routes still broke the rule on 24 nets, which the antenna stage repaired without new
cells (tools/logs/top_partition_diodes.txt).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - diodes added
     - 1,036 (5,639 um2, 1.1% of the top's cell area)
   * - antenna stage, global routes
     - 24 violations repaired without new cells, 0 left
   * - detailed route stage, ``check_antennas``
     - 0 nets
   * - sign-off ``antenna``
     - pass, 1 of 1 items
   * - kit's antenna deck made strict, so that a driver joined only by a higher metal does not count
     - no marker in any of the 31 rules, 23.5 minutes on 3 threads

The strict deck is a run-time copy of the kit's ``antenna.drc`` under ``build/``, changed by the
three substitutions of the closing notes, and ran on the merged GDS (both levels' layouts):

.. code-block:: text

   Total no. of polygons in the design is 288096020
   Starting cumulative antenna ratio calculations
   Executing rule Ant.i
   (report: 31 categories, 0 items)

The run without the partition diodes was not repeated, so how many of the 1,036 diodes the
strict deck needs was not measured, and the deck was not shown to find a planted fault on this
layout.

Later: the strict deck is now the scripted ``make check-antenna-strict``, shown failing on a planted
gate of its own drawing, and it passed on the final top (``runs/top_antenna_lvs_inside.rst``).
