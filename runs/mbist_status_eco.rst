MBIST_STATUS across a core reset, the A_DOUT limit, and an antenna ECO of the rebuilt top
=======================================================================================

Two repairs after release 1.0, laid out together. The TAP's view of the BIST status could show
a value that BIST_STATUS never held when a core reset fell next to an MBIST_STATUS capture, and
the partition waived the kit's capacitance limit on the SRAM read-data pins for a misread unit.
The RTL change rebuilt the top, and sign-off's antenna check then found two nets over the limit
on the new routes, which an ECO stage on the routed top now mends.

MBIST_STATUS
------------

The TAP took the result fields straight from the BIST controller. A core reset clears them at
once, while the synchronized ``done`` stays 1 for two more ``tck`` edges, so a capture in that
window read done 1 with pass 0 and the fields at 0. ``started`` and ``done`` also fall together
at a reset, so the two synchronizers could pass the falls one ``tck`` apart and show a run going.
The result registers now have no reset (``done`` hides them anyway), and the TAP shows ``done``
for one more ``tck`` after it falls while its synchronized ``started`` is still 1 (b931d0e).

The ``tap`` run gained the failing case first (3c2fe8f): ``rst_n`` falls 12.5 ns after the
rising ``tck`` edge of each cycle around a capture, after four passing runs and after the three
partition fault runs that it already made. On the RTL before the change:

.. code-block:: text

   ERROR tap: MBIST_STATUS captured 000001 with rst_n falling 12.5 ns into Select-DR (position 1) after a failing run, expected 309601 or 000000
   ERROR tap: MBIST_STATUS captured 000001 with rst_n falling 12.5 ns into Capture-DR (position 2) after a failing run, expected 309629 or 000000
   ERROR tap: MBIST_STATUS captured 000001 with rst_n falling 12.5 ns into Select-DR (position 1) after a passing run, expected 000003 or 000000
   ERROR tap: MBIST_STATUS captured 000001 with rst_n falling 12.5 ns into Capture-DR (position 2) after a passing run, expected 000003 or 000000
   test tap: 0 frames checked, 4 errors

With the change every capture reads the status before the reset or 0, in Verilator and in the
simulator. The one-``tck`` skew between the two synchronizers does not occur in RTL simulation,
where both flags fall in the same step, so the second half of the fix rests on reasoning
(Interface specification, Memory BIST status), not on a failing run. The case costs four BIST
runs: the ``tap`` run took 20.3 s in the partition's sign-off run below (12.4 s before), and the
twelve runs 54.1 s there, beside three other runs on a machine with every core busy. The top's
run reported 43 s ("over 40 s makes gatesim and mutants slow", a note, not a failure).

A_DOUT
------

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 0.064 with a capacitive load
unit of 1 pF, so 64 fF. The partition's SDC restated it with a comment that read 6.4e-14 pF, and
its sign-off configuration listed the pins under ``[[timing.macro_pin]]`` as a limit that no wire
meets. Both are gone (571cd28), so the Liberty's own limit applies. Sign-off's electrical check
passed 37 of 37 items without the entry, with the worst pin at 6.91 fF
(``u_buf.g_bank[1].u_sram.u_macro/A_DOUT[1]``, at most 64). The partition's layout did not
change: its final DEF and GDS are byte for byte those of release 1.0 (``fdef2cb0``,
``34bee36e``).

Antenna ECO
-----------

Sign-off's antenna check of the rebuilt top (DEF ``d23d6082``) failed on two nets into partition
inputs:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net7140 on Metal3 at u_car3/bist_addr[3] (ratio 229.47, at most 200.00),
              net931 on Metal3 at u_car2/bist_addr[9] (ratio 267.57, at most 200.00)

Each net has its diode from the partition-diode stage, 54 um from the pin at the edge of the pin
keep-out, but the router joined it only on Metal5, so Metal3 and Metal4 reach the gate behind the
pin before any diffusion does. The layout tool's own ``check_antennas`` counts the pin's wire
only from the abstract pin's layer and passed both nets, so its repair never acted. OpenROAD's
``check_antennas`` on the same DEF found the same two.

The new stage ``antenna_eco`` runs after the detailed route (b5218b5). For each pin in
``antenna_eco_pins`` it places a diode in the first row beside the pin, 11.34 um away inside the
keep-out, cuts the keep-out's placement blockage around it, removes the net's wires and routes the
net again. Every stage before it wrote the same database as before (``detail_route.odb``
compared byte for byte). Sign-off's antenna check then passed 1 of 1 items.

.. list-table::
   :header-rows: 1

   * - File
     - Before the ECO
     - After the ECO
   * - ``dfr_top/final/dfr_top.def``
     - ``d23d6082``
     - ``cf3f6128``
   * - ``dfr_top/final/dfr_top.gds`` (merged, filled)
     - ``946626a6``
     - ``c8b70f1a``
   * - ``dfr_top/final/dfr_top.v``
     - ``57b21c24``
     - ``e703ad96``
   * - ``dfr_top/final/dfr_top_slow.spef``
     - ``334e56be``
     - ``6f8b1b63``

``runs/images/top_routed.png`` is drawn from the final DEF after the ECO (``cf3f6128``). The
partition's picture is unchanged, as is its layout.

Sign-off
--------

The partition ran whole on 044a204, the top in parts. Every top run but DRC shared the machine
with the DRC run of the GDS before the ECO, whose front-end deck reached 39.6 GB. Two top runs
beside it were killed for memory, each with a high OOM score so that the DRC run was kept: LVS
after the ECO at 29 minutes (19.6 GB), and the top's other checks after the ECO at 51 minutes,
in the fault check, with every check before it passed. Those checks then ran again beside the
back-end deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Threads
     - Time
     - Peak
     - Verdict
   * - partition ``--only electrical``, without the A_DOUT entry
     - partition of release 1.0
     - 4
     - 2 min
     - not measured
     - 37 of 37 items passed, A_DOUT worst 6.91 fF of 64
   * - partition whole
     - partition of release 1.0, on 044a204
     - 8
     - 44 min
     - 13.5 GB
     - SIGNOFF PASS, 30 passed, record within 2%
   * - top, every check but DRC, LVS and levels
     - before the ECO (``d23d6082``)
     - 8
     - 67 min
     - 10.8 GB
     - 29 passed, antenna failed (two nets)
   * - top, LVS
     - before the ECO
     - 4
     - 34 min
     - 19.0 GB
     - 10 of 11 items passed; ``inside/dfr_carrier`` stopped: the partition had no passed run yet
   * - top, every check but DRC and LVS
     - after the ECO (``cf3f6128``)
     - 8
     - 57 min
     - 11.5 GB
     - SIGNOFF PARTIAL, 31 passed, none failed, ``levels`` included
   * - top, DRC with density alone
     - before the ECO (``946626a6``)
     - 2
     - 4 h 38 min
     - 39.6 GB (front-end deck)
     - open only on the three ``tool:`` rows
   * - top, LVS
     - after the ECO (``c8b70f1a``), on 98a2519
     - 4
     - 29 min
     - 18.9 GB
     - 10 of 10 items passed; the partition taken as a black box from its passed whole run

The figures of the top after the ECO equal those before it: setup +0.919 ns (scan modes, and
+0.968 ns in func and mbist), hold +0.060 ns (fast corner, every mode), 219.3 mW at BIST, IR drop
VDD 0.446%, port skew 0.124 ns. Against release 1.0 (+0.938 ns, +0.063 ns) the rebuild cost
19 ps of setup and 3 ps of hold. The mutants caught 28 of 30 and 17 of 20 in control. The draw
changed with the RTL and brought in ``u_car0.u_frame.position`` without its reset, which
survives as the other reset removals do: every accept loads ``position`` before ``busy`` lets
``frame_end`` read it, so no run can see the reset value. The project's checks on the layout
after the ECO (hold buffers, scan chains and wiring, utilization, channels, flat timing,
abstract, view timing, off-grid pins) and the four netlist simulations passed.

DRC of the top before the ECO
-----------------------------

The DRC run with density alone read the merged GDS before the ECO (``946626a6``) and took
4 hours 38 minutes on ``-j 2`` (peak 43.4 GB summed over the run's processes). It is open on
the three ``tool:`` rows of ``signoff/pending`` and nothing else, so trying them again changed
nothing: the density deck flags 19 Activ windows and 11 or 12 on each of Metal1 to Metal5, all
cut by the notch, and ``metal1_pin_Offgrid`` marks the kit SRAM's 16,384 pin vertices.

.. code-block:: text

   OPEN  drc          3 of 10 items passed, 16662 s
         fail rule/AFil.g2: 19 ... [open: tool: ...]
         fail rule/M1Fil.h: 11, M2Fil.h: 11, M3Fil.h: 12, M4Fil.h: 11, M5Fil.h: 11 [open: tool: ...]
         fail rule/metal1_pin_Offgrid: 16384 ... [open: tool: ...]

The stand-ins pass on that run: ``make check-density-markers`` finds every marker a notch-cut
window that meets its limit over the L, and the density windows over the four partitions, on
the GDS that the density deck read, are all within their limits (lowest Metal3 28.47%, Activ
28.98%). ``make check-offgrid-pins`` passed on the layout after the ECO (4,096 off-grid pins,
all in the kit's SRAM), and the strict antenna deck found no marker in 31 rules on the merged
GDS after the ECO (24 minutes, 3.6 GB). The ECO changes the GDS only around two partition pins
in the hub. The DRC and LVS of the final GDS followed (``runs/top_whole_signoff.rst``).

After this record
-----------------

The final GDS's DRC and LVS, ``make fill-timing`` on this build and the top's whole run are in
``runs/top_whole_signoff.rst``.
