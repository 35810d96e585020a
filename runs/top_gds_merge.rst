Top level: GDS merge with the partitions' layouts
=================================================

The first merge of the top's GDS stopped before it wrote anything:

.. code-block:: text

   Warning: Macro not found in LEF file: dfr_carrier - creating dummy macro (line=402178, cell=, file=dfr_top.def)
   ERROR: RuntimeError: gds_merge: no layout for 1 cells, such as ['dfr_carrier']

Cause
-----

The partition's abstract is a build file named by a relative path
(``build/dfr_carrier/views/dfr_carrier.lef``), and the reader counts a relative LEF path from the
DEF's folder, so it never found the abstract. The partition's own merge reads only the kit's
LEF files, which are named by their full paths, so it never met this.

Once the path was made absolute, the merge passed, but the GDS held 55 cells twice: the kit's
cells that the top places (``sg13g2_inv_1``) and the copies that come inside the partition's
layout, renamed by the reader (``sg13g2_inv_1$1``). The copies are equal to the originals, but
each cell name should stand once in a hand-off GDS.

Fix
---

``flow/gds_merge.py`` turns every LEF and layout path into a full path before it reads the DEF.
It then folds each renamed copy onto the kit's cell of that name, if the two compare equal
shape for shape (``LayoutDiff`` with smart cell mapping), by pointing the partition's instances
at the original and deleting the copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cells in the GDS
     - Instances inside ``dfr_carrier``
   * - relative abstract path
     - no GDS
     - n/a
     - n/a
   * - full paths
     - GDS written
     - 282, of them 55 renamed copies
     - 251,550
   * - full paths, copies folded
     - GDS written, 55 copies folded
     - 227, no renamed cell
     - 251,550, as in the partition's own GDS

The partition's own GDS is unchanged by this (``strmcmp`` against the GDS of the committed script
passed). DRC and LVS of the merged GDS were not run here.
