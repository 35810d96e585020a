Scan-chain definition
=====================

``dfr_top`` is tested by full scan through sixteen chains. Each chain starts at ``scan_in[k]``,
passes a sixteenth of the top's scan flops and a lockup latch, runs through one of the four chains
of partition ``u_car(k div 4)`` and leaves at ``scan_out[k]``. Every flop of the block is a scan flop
(sg13g2_sdfrbpq_1) except the 59 flops of the TAP and its reset synchronizer, all on ``tck``, which
hold the scan configuration and are on no chain. The chains were stitched by placement after the first global placement, and every lockup
latch is an sg13g2_dllrq_1.

ATPG patterns are not generated in this repository. The project's tools cover synthesis, layout,
simulation, equivalence and sign-off, and none of them generates test patterns, so the chip owner
runs ATPG on the delivered final netlists (``dfr_top.v`` and ``dfr_carrier.v``) with the rules
below. For the same reason no fault coverage is given. What the project checks itself is the shift
path: a simulation of the final netlists shifts a pattern through all sixteen chains, one capture
and the unload, and watches the SRAM enables (``make sim-scan-top``).

Chains
------

The per-flop order of every chain is in the chain files of the hand-off, ``scan_chains.txt`` for
the top and ``scan_chains_dfr_carrier.txt`` for the partition. Shift order runs from the scan input.

.. include:: scan_definition_chains.rst

Entering test mode
------------------

``scan_mode`` is the update bit of the TAP's SCAN_CFG data register (IR code 0x2), held in
``u_tap.scan_mode$_DFFE_PN0P_``. The tester sets it with ``scan_en`` at 0 and the other clocks
stopped, then leaves the TAP in Run-Test/Idle. TMS and TDI are applied before each rising edge of
``tck``, and registers shift LSB first.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Edges
     - TMS
     - TDI
     - State after the edges
   * - 1 to 5
     - 1
     - 0
     - Test-Logic-Reset. A ``trst_n`` pulse of at least 2 ``tck`` cycles does the same, and the
       TAP ignores TMS at the first two edges after ``trst_n`` rises.
   * - 6
     - 0
     - 0
     - Run-Test/Idle
   * - 7 to 10
     - 1, 1, 0, 0
     - 0
     - Select-DR, Select-IR, Capture-IR, Shift-IR
   * - 11 to 14
     - 0, 0, 0, 1
     - 0, 1, 0, 0
     - IR shifted with 0x2 (SCAN_CFG), Exit1-IR
   * - 15, 16
     - 1, 0
     - 0
     - Update-IR (the IR loads SCAN_CFG), Run-Test/Idle
   * - 17 to 19
     - 1, 0, 0
     - 0
     - Select-DR, Capture-DR, Shift-DR
   * - 20
     - 1
     - 1
     - the data bit shifted in, Exit1-DR
   * - 21, 22
     - 1, 0
     - 0
     - Update-DR (``scan_mode`` loads 1), Run-Test/Idle

A second SCAN_CFG access captures ``scan_mode``, so the tester can read it back on ``tap_tdo``.
``scan_mode`` is cleared by ``trst_n``, by Test-Logic-Reset and by a SCAN_CFG update with 0.

Rules in shift and capture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Rule
   * - ``scan_mode``
     - 1 throughout. The TAP holds it and nothing else, with ``trst_n`` at 1 and ``tap_tms`` at 0.
   * - ``scan_en``
     - 1 in shift and 0 in capture. It rises only after Update-DR of the entry sequence.
   * - ``clk``, ``hclk``
     - 25 MHz (40 ns) and in phase. Shift pulses both together. A capture pulses ``clk`` or
       ``hclk``, never both, because the register bridge's paths between the two clocks are not
       timed.
   * - ``tck``
     - held in capture. In shift it is held, or pulsed with ``tap_tms`` at 0 so that the TAP stays
       in Run-Test/Idle.
   * - ``rst_n``, ``hresetn``
     - 1 in shift. In scan mode ``rst_n`` bypasses the reset synchronizers of the top and of each
       partition and ``hresetn`` is direct in every mode, so in capture both act as direct
       asynchronous resets, each timed against its own clock.
   * - ``trst_n``
     - 1 throughout. The TAP's reset synchronizer has no bypass, and a TAP reset clears
       ``scan_mode``.
   * - ``tap_tdo``
     - 0, since the TAP is in neither Shift-IR nor Shift-DR. It is timed against the tester's
       16 ns output strobe, as the scan outputs are.
   * - scan ports
     - ``scan_in`` and ``scan_en`` arrive within 16 ns and ``scan_out`` is strobed at 16 ns, both
       counted from the mean arrival of ``clk`` at the block's registers. The functional ports keep
       their own budgets.

Clock gates
^^^^^^^^^^^

Every clock gate is an sg13g2_slgcp_1 (92 in a partition, 94 in the top) whose test enable
(``SCE``) is driven by ``scan_en``. In shift every gated clock therefore runs, and in capture each
gate follows its functional enable through the gate's own latch, which the ATPG model must include.
The one exception is the TAP's data-register gate, whose test enable is tied low. It clocks only
TAP flops, which are on no chain.

SRAMs
^^^^^

With ``scan_mode`` at 1, ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of all sixteen macros are
forced to 0 after their last flop, so no macro is read or written in shift or capture. Each bank's
read-data capture register then loads the bank's write data (``A_DIN``) instead of ``A_DOUT``, so
the logic in front of the macro is observed through that register and the macro's outputs are never
captured. The ATPG can treat the macros as black boxes.

Non-scan flops
^^^^^^^^^^^^^^

The 59 flops on ``tck`` (57 in the TAP, 2 in its reset synchronizer) are not scanned. In shift
and capture they hold the state that the entry sequence left: IR at SCAN_CFG, the TAP in
Run-Test/Idle and ``scan_mode`` at 1.
