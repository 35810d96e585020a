Integration notes
=================

The deframer is handed to chip integration as one hard block, ``dfr_top``, whose outline is an L:
a square of side S with its northeast quarter left to the LDPC decoder array. It contains four
copies of the hardened carrier partition ``dfr_carrier`` and sixteen SRAM macros
(RM_IHPSG13_1P_2048x64_c2_bm_bist). This page lists what the chip needs from the block and what the
block needs from the chip.

Hand-off views
--------------

``make handoff`` builds them from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``dfr_top.gds``, with the partitions and SRAMs merged in
   * - abstract
     - ``dfr_top.lef``
   * - timing
     - ``dfr_top_slow.lib``, ``dfr_top_typ.lib``, ``dfr_top_fast.lib``
   * - netlists
     - ``dfr_top.v`` and ``dfr_carrier.v`` (final, with scan and clock trees)
   * - parasitics
     - ``dfr_top_<corner>.spef`` and ``dfr_carrier_<corner>.spef``
   * - constraints
     - ``constraints/dfr_top/{func,scan_shift,scan_capture,mbist}.sdc`` and the partition's
   * - scan
     - ``scan_chains.txt``: the sixteen chains, their segments and lockup latches, and the test-mode
       rules below
   * - TAP
     - the instruction list in the interface specification (TAP section)

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``car0_*`` to ``car3_*``, ``clk``, ``rst_n``
   * - notch, vertical edge
     - ``dec0_*``, ``dec1_*``
   * - notch, horizontal edge
     - ``dec2_*``
   * - south, at the channels between partitions
     - AHB-Lite (``ahb_*``, ``hclk``, ``hresetn``), TAP (``tck``, ``trst_n``, ``tap_*``) and scan
       (``scan_en``, ``scan_in*``, ``scan_out*``)

Every input is assumed driven by an sg13g2_buf_2 and every output loaded with 20 fF. The port
budgets are those of the constraints: carrier inputs 4.7 ns, decoder data out 4.1 ns and ready in
4.7 ns, AHB-Lite 10 ns, TAP 20 ns, scan 16 ns, each counted from the mean arrival of the port's clock
at the block's registers.

Clocks and resets
-----------------

``clk`` (85 MHz), ``hclk`` (50 MHz) and ``tck`` (20 MHz) are asynchronous to each other, and the
block synchronizes every crossing itself. The resets are asserted asynchronously. ``rst_n`` and
``trst_n`` may be released at any time, and ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite requires, because the slave leaves reset at once. The minimum length of each is given in
the interface specification (Resets). The core
clock tree of the top is balanced against the insertion delay that the partitions' timing views give,
so the chip sees one core clock pin.

Power
-----

The block's top grid is on TopMetal2 (east-west straps, power only) over the whole L, and TopMetal1
in the hub and the channels. Supply enters at six TopMetal2 taps per rail, placed along the south and
west edges: VDD at 1/6, 1/2 and 5/6 of each edge, and each VSS tap 50 um east (south edge) or north
(west edge) of its VDD tap. Memory BIST, with all sixteen macros cycling together, draws the most
current, and the block's static IR drop at 1.25 times that power is held under 2% per rail, shared
as 0.8% of the supply in the top's grid and 0.8% in a partition at BIST power.

Test
----

Sixteen scan chains run from ``scan_in[k]`` through a sixteenth of the top's scan flops into
partition k div 4, through a quarter of its flops, and out to ``scan_out[k]``. A lockup latch sits
wherever a chain passes between clock trees or domains.

Test-mode rules:

- ``scan_mode`` is set by the TAP instruction SCAN_CFG (bit 0 of its data register). In scan modes
  the resets come straight from their ports and the SRAMs are held idle.
- ``scan_en`` is 1 in shift and 0 in capture. Shift and capture run at 25 MHz on every clock.
  ``clk`` and ``hclk`` are pulsed together in shift.
- A capture pulse clocks either ``clk`` or ``hclk``, never both, because the register bridge's paths
  between them are not timed. ``tck`` is not pulsed in capture, and ``tap_tms`` stays 0 with the TAP
  in Run-Test/Idle during scan, so ``scan_mode`` stays set.

Memory BIST is started by the TAP instruction MBIST_RUN and read by MBIST_STATUS, or over AHB-Lite in
BIST_STATUS. A run takes 45,084 core cycles with an idle core, and destroys the frame buffers'
contents, so the block first closes its carriers and empties its queues.
