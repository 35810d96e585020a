Carrier partition: hold into the SRAMs after detailed routing
=============================================================

The first routed partition read -0.491 ns of hold at the slow corner on the SRAM data inputs
(TNS -99 ns), after +0.245 ns at the clock tree. The SRAM's slow hold table asks about 1.03 ns
for a sharp data edge, and the report showed nets of a few femtofarads, such as 0.011 pF on
``u_buf.wbuf_data[34]`` against 0.070 pF on the global routes. The extraction had not reached
the timer, because the flow's extraction step did not hand it over (tools/logs/carrier_routed_hold.txt).
Once the extracted wires reached the timer, the same database read +0.227 ns at the slow corner.

Sign-off then passed slack in every mode and corner, but with only 0.026 ns of hold at the fast
corner, on ``u_buf.wbuf_data[8]`` to ``u_buf.g_bank[0].u_sram.u_macro/A_DIN[8]``. The flow had
read 0.061 ns there, and 0.101 ns on the global routes. The write data fans out to all four
banks on long wires, and the routed wires lose about 40 ps of hold against the estimate.

Fix
---

The detailed route stage repairs hold again on extracted wires to the full margin of 0.1 ns
(``repair_routed_timing``), reroutes the changed nets and checks routing and antennas after
that. Hold buffers stay at 1.1% of the cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow hold, fast (ns)
     - Sign-off hold, fast (ns)
     - Sign-off setup, slow (ns)
   * - routed, no repair after routing
     - 0.061
     - 0.026
     - 0.873
   * - hold repair on extracted wires
     - 0.102
     - 0.076
     - 0.834

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.076471 ns (at least 0), u_buf.wbuf_data[49]$_DFF_PP0_/Q to u_buf.g_bank[0].u_sram.u_macro/A_DIN[49]

A larger margin on extracted wires alone was tried next, to close the gap between the flow
and sign-off on these inputs. At 0.15 ns sign-off read 0.140 ns of hold, but the repair added
1,700 hold buffers (4.3% of the cell area against 1.6%) and took the utilization to 54.1%, past
the 52% target and its 2 points. The margin went back to 0.1 ns on every stage.

.. list-table::
   :header-rows: 1

   * - Margin after routing
     - Flow hold, fast (ns)
     - Sign-off hold, fast (ns)
     - Hold buffers
     - Utilization
   * - 0.1 ns
     - 0.103
     - 0.045
     - 970, 1.6% of cell area
     - 52.7%
   * - 0.15 ns
     - 0.165
     - 0.140
     - 2,673, 4.3%
     - 54.1%

Sign-off reads 25 to 60 ps less hold than the flow on the SRAM write data at the fast corner.
The flow extracts one RC corner for both, and sign-off the minimum RC at the fast corner, which
is the likely cause but was not shown.
