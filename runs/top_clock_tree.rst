Top level: clock trees, hold repair and the TAP output in the scan modes
========================================================================

The top's clock tree stage runs the shared script with the top's settings: clusters of 8 sinks
at most, a skew limit of 0.15 ns, a hold margin of 0.05 ns on top of the 50 ps hold uncertainty
of the constraints, and every mode (``func``, ``scan_shift``, ``scan_capture``, ``mbist``) at the
slow and the fast corner. The tree builder takes the insertion delay of each partition's clock
pin from the ``max_clock_tree_path`` arcs of its timing view (about 1.06 ns slow and 0.48 ns
fast) and balances the top's flops against the partitions' pins plus that delay.

For ``clk`` it built 1,426 buffers for 5,405 sinks, with latencies from 1.56 to 2.80 ns at the
slow corner; ``hclk`` (84 sinks) and ``tck`` (59 sinks) got trees of their own with 99 ps and
14 ps of skew (tools/logs/top_clock_tree.txt).

The span of 1.24 ns on ``clk`` lies between the partitions' pins, reached early on purpose, and
the top's flops. On the routed top with extracted wires, one corner loaded a session, the arrivals
(late derate included) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition ``clk`` pins (ns)
     - Partition flops, pin plus view's insertion (ns)
     - Top flops on ``clk``, min / mean / max (ns)
   * - slow
     - 1.470 to 1.546
     - about 2.55 to 2.68
     - 2.624 / 2.756 / 2.832
   * - fast
     - 0.656 to 0.669
     - about 1.14 to 1.17
     - 1.136 / 1.179 / 1.212

At the fast corner, where hold is judged, the partitions' flops see the edge within about 40 ps
of the top's mean. At the slow corner they lead it by 0.1 to 0.2 ns, because the partitions'
own trees and the top's tree do not scale alike between the corners, which costs the paths into
the partitions that much setup slack (func has 1.29 ns left at sign-off).

The worst hold at sign-off is a scan path inside a decoder port's FIFO, from
``u_xbar.g_port[2].u_fifo.g_entry[7].word[46]`` into the SCD pin of ``g_entry[10].word[46]``
(0.047 ns at the fast corner).

Sign-off's clocks check passed all 44 items on the final top, with the figures below (skew
counts the top's own registers only):

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 268 s
   clock_latency_ns=2.815 clock_skew_ns=0.245 port_skew_ns=0.138 clock_slew_ps=68.6
   clock_arrival_clk_func_fast_1p32V_m40C_ns=1.125 clock_arrival_hclk_func_slow_1p08V_125C_ns=1.924

``scan_en`` has a buffer tree of 18 levels with 8 loads at most on a net (5,566 sinks). Hold
repair added 517 buffers over the stages, 0.87% of the top's cell area.

TAP output in the scan modes
----------------------------

Sign-off passes setup and hold in every mode and corner except one endpoint in both scan modes:

.. code-block:: text

   fail output_setup/scan_shift/slow_1p08V_125C: -0.98528 ns (at least 0), u_tap.tap_tdo$_DFF_NN0_/Q to tap_tdo; 1 of 411 endpoints miss, by 0.9853 ns in all
   fail output_setup/scan_capture/fast_1p32V_m40C: -0.63628 ns (at least 0), u_tap.tap_tdo$_DFF_NN0_/Q to tap_tdo; 1 of 411 endpoints miss, by 0.6363 ns in all

``tap_tdo`` is launched at the falling edge of ``tck``, as IEEE 1149.1 asks, and its output delay
of 20 ns counts from the rising edge. With ``tck`` at 50 ns in ``func`` that leaves 5 ns, but the
scan modes run ``tck`` at 40 ns, which leaves 0 ns for the tree, the flop and the port wire, so no
layout can meet it. The repair at the clock tree stage spent its effort on this end without gain
(``tap_tdo`` was the worst end in five of the seven rows of its setup table, ``scan_out[14]`` in
the other two). It needs a change of the constraints, not of the layout: for example the output
delay of ``tap_tdo`` in the scan modes counted from the falling edge of ``tck``, or a budget for
the scan modes of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func, slow (ns)
     - Setup scan modes, slow (ns)
     - Hold, fast (ns)
   * - clock tree
     - 1.108
     - -1.356 (``tap_tdo``)
     - 0.070
   * - global route
     - 1.481
     - -1.064 (``tap_tdo``)
     - 0.073
   * - detailed route, flow
     - 1.740
     - -0.986 (``tap_tdo``)
     - 0.074
   * - sign-off
     - 1.290
     - -0.985 (``tap_tdo``)
     - 0.047

Flat timing across the levels (``make flat-timing-top``: both routed netlists, each level's
extracted parasitics) agrees: setup 1.081 ns at the slow corner in ``func`` and ``mbist``, hold
0.074 ns at the fast corner in every mode, and the scan modes fail only on ``tap_tdo``
(-1.002 ns). The tightest path that does meet there is the scan output of ``u_car3``, whose chain
leaves the partition's lockup latch at the falling edge and crosses about 4 mm to
``scan_out[14]`` in the west channel (0.38 ns).
