Top level runs from the clock tree on
=====================================

Sign-off figures are from ``--only slack,electrical``, ``--only routing,antenna,placement,grid,macros``
and ``--only clocks`` on the final DEF and GDS, through a scratch copy of ``signoff/dfr_top.toml``
that names a stand-in design file, since the top's ``design.json`` did not exist yet. WNS is
setup at the slow corner, in ``func`` and in the scan modes, and hold at the fast corner, all in
ns. TNS was 0 wherever WNS was positive, and equals WNS in the scan modes (one endpoint).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func
     - WNS scan modes
     - Hold
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - first route of the top
     - detailed route, stopped by its check
     - 2.003 (flow)
     - -0.997 (flow, ``tap_tdo``)
     - 0.062 (flow)
     - 0
     - 363, all ports on the notch
     - not measured
     - top_notch_markers.rst
   * - notch markers counted apart, GDS merge mended
     - fill, DEF, netlist, GDS
     - 1.290 (sign-off), 1.740 (flow)
     - -0.985 (sign-off, ``tap_tdo``)
     - 0.047 (sign-off), 0.074 (flow)
     - 0
     - 0 (363 notch markers left out); sign-off routing pass
     - 492,600
     - top_clock_tree.rst, top_gds_merge.rst, top_partition_diodes.rst

Run times of the second run on 4 threads: synthesis about 7 s, floorplan to detailed placement
10 s, clock tree 96 s, global route 44 s, partition diodes 2 s, antenna 15 s, detailed route
87 s, fill 8 s, DEF and netlist under 1 s, GDS merge 25 s. Sign-off took 151 s for slack and electrical, 222 s for the layout
checks and 268 s for clocks.

Other figures of the final top: die 26.50 mm2 (an L in a square of 5,147 by 5,148 um), core
17.80 mm2, 20,875 cells with 1,472 clock cells, 1,036 diodes and 517 hold buffers (0.87% of the
cell area), 2.87 m of signal wire, cells at 6.0% of the row area.

The project's own checks on the routed top passed: hold buffers 0.87% of the cell area
(limit 10%), 16 chains of 1,513 to 1,514 flops (ratio 1.001, limit 1.05), scan wire 3.39% of the
signal wire (limit 4%), both channels 39.84 um (limit 40). Flat timing across the levels failed
only on ``tap_tdo`` in the scan modes (-1.002 ns), with 1.081 ns of setup in ``func`` and
0.074 ns of hold in every mode.

Not run here: DRC, LVS, IR drop and power, and the rest of sign-off.
