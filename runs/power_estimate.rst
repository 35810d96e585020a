Power at the functional workload, estimated from simulated activity
===================================================================

Sign-off counts power at BIST only. The integration notes also ask for the power at the
functional workload, which no limit binds. ``make power-estimate`` (c0865a8) gives it as an
estimate of the project's own, on the final build (partition netlist ``c04b9b81``, top netlist
``a00d8726``, the same build as ``runs/signoff_top_parts.rst``).

Method
------

- The testbench's ``workload`` and ``mbist`` runs go through the simulator on both final netlists
  with the kit's cell and SRAM models, no timing. Both pass (BENCH PASS, 17 frames checked in the
  workload run, BIST status pass).
- ``tests/power/dfr_activity_dump.sv`` writes every net of the design to a VCD file over a 50 us
  window, and prints the carrier symbols and decoder words of each 25 us of the run.
  ``scripts/vcd_window.py`` cuts the file at its ``$dumpoff``, so that the unknowns written there
  and the time stamp at the end of the run don't count.
- ``scripts/activity_power.tcl`` reads both levels' netlists as one design at the typical corner,
  the extracted parasitics of the top and of each partition instance, the functional constraints
  and the VCD file, and fails unless every pin takes its activity from the file (396,292 of
  396,292 did). ``make test-power-estimate`` reads the workload's file under the testbench's scope,
  where no pin of the design is named, and is rejected: ``FAIL activity_power: 0 pins take their
  activity from the VCD file and 396292 have none``.

Windows
-------

From the workload run's own counts (each line covers the 25 us up to its time):

.. code-block:: text

   PROFILE 300000.0 ns: 8336 carrier symbols, 2084 decoder words
   PROFILE 325000.0 ns: 8332 carrier symbols, 2803 decoder words
   PROFILE 350000.0 ns: 8332 carrier symbols, 3163 decoder words
   PROFILE 375000.0 ns: 8336 carrier symbols, 851 decoder words
   PROFILE 400000.0 ns: 8332 carrier symbols, 166 decoder words

All four carriers take a symbol in 98% of cycles from 25 us to 425 us. The window from 325 to
375 us has 4,014 decoder words, 0.94 a cycle, against 0.61 a cycle over the whole run (32,238 words
in 625 us), so it leans to the busy side. The BIST window is 250 to 300 us of the ``mbist`` run,
inside the BIST (about 7 to 548 us in this simulation).

Results
-------

.. code-block:: text

   workload, 325 to 375 us               mbist, 250 to 300 us
   Group          Total (W)               Group          Total (W)
   Sequential     4.22281e-02             Sequential     1.95493e-02
   Combinational  9.37563e-03             Combinational  7.04281e-03
   Clock          2.02534e-02             Clock          1.76278e-02
   Macro          4.43753e-03             Macro          1.75722e-01
   Total          7.62946e-02             Total          2.19942e-01

The estimate at BIST, 219.9 mW, is within 0.4% of sign-off's 219.2 mW (each partition's 53.68 mW
from its own run plus the top's 4.50 mW), so the method and sign-off agree where both measure. At
the functional workload the whole block draws 76.3 mW: the flops (42.2 mW) and the clock tree
(20.3 mW) take most of it, and the SRAMs only 4.4 mW. In the BIST no symbol arrives, so the flops
behind clock gates hold still, and the sixteen SRAMs take 175.7 mW.

The two gate-level runs took 30 and 27 minutes, beside the top's DRC run; each power
analysis takes about 2 minutes, most of it reading the 1.4 GB VCD file.

On the top with east scan ports
-------------------------------

``make power-estimate test-power-estimate`` on 73d0bde, after the top was placed and routed again
with the scan ports of chains 12 to 15 in the east channel (top netlist ``4007c184``, partition
netlist ``c04b9b81`` unchanged; ``runs/signoff_top_east_scan.rst``). Both runs passed, every pin
took its activity from the file, and the file read under the wrong scope was rejected again.

.. code-block:: text

   workload, 325 to 375 us               mbist, 250 to 300 us
   Group          Total (W)               Group          Total (W)
   Sequential     4.22650e-02             Sequential     1.95494e-02
   Combinational  9.24989e-03             Combinational  7.01817e-03
   Clock          2.03882e-02             Clock          1.77801e-02
   Macro          4.43753e-03             Macro          1.75722e-01
   Total          7.63406e-02             Total          2.20070e-01

The functional workload still reads 76.3 mW. At BIST the estimate reads 220.1 mW, within 0.4%
of sign-off's 219.4 mW for this layout. The two gate-level runs took 26 and 35 minutes side by
side, beside the top's DRC run and a CI run.
