Third whole sign-off: a new machine and stuck SRAM cells in the testbench
========================================================================

Both levels were built again from an empty build folder on a new machine of the same kind, from
the committed files of 39f540b (RTL of 55d9dca). ``make carrier-final carrier-views top-final``
took 11 minutes on 4 threads. The whole sign-off then ran twice at each level, once on 39f540b and
once on 735a34f, whose testbench plants stuck cells in one SRAM. The layout is the same build in
both, and the pictures in ``runs/images`` show it.

.. code-block:: text

   sha256 of the final DEF files of this build
   dfr_carrier.def  950a160ab989ed4675a139f7ce50364766ee0c5f37d92aae27fdd431e17ebbdc
   dfr_top.def      6123d23b865cb5f0130444187ef3a75eb09ed0cf8a017d8bb1b0b36278323260

Rebuild on 39f540b
------------------

The record check compares the main figures with ``runs/signoff.csv`` from the second whole runs.
It passed 18 of 18 items at both levels, and every figure came out exactly as before::

    partition  SIGNOFF PASS dfr_carrier: 29 passed (36 minutes on 6 threads)
               PASS  record       18 of 18 items passed
    top        SIGNOFF OPEN dfr_top (not signed off): 30 passed; open: mutants, slack
               OPEN  mutants      83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
               PASS  record       18 of 18 items passed

Stuck SRAM cells (735a34f)
--------------------------

Three of the top's five mutant survivors sit in the BIST collar of macro 15 and show only when
that SRAM holds a faulty cell: the collar's compare stuck at 0, its write enable stuck at 1, and
one mux of the lowest-bit encoder (group 1, bit 1, which changes the report of a failure in bits
10 to 15). The kit's functional model has no fault, and sign-off's design check refuses a bench
that reaches into the design, such as a ``bind`` into the kit's model. Sign-off's simulations
therefore take the testbench's own SRAM model (``[[macro]] model``), which behaves as the kit's
functional model and reads the fault settings from a testbench package. The ``tap`` run's
complete BIST across a TAP reset holds bits 12, 14 and 45 of address 1717 of macro 15 at 1 and
expects status 0x335AF9 (macro 15, address 1717, bit 12) in BIST_STATUS and in the TAP's
MBIST_STATUS capture. It fails when the planted word is never read, or when no bank or more than
one matches the planted carrier and bank.

A new project check, ``make check-sram-model``, runs the testbench's model beside the kit's
functional model on 200,000 cycles of random accesses through both ports and compares the read
data in every cycle (190,389 with known data). It fails on a copy of the model whose read during a
write returns the old word (49,925 cycles differ). Both run in CI.

.. list-table::
   :header-rows: 1

   * - Case in the ``tap`` run (scratch builds of the bench)
     - BIST_STATUS
     - Run
   * - planted cells as expected, no mutant
     - 0x335AF9
     - passes
   * - mutant 3, compare stuck at 0
     - 0x000003 (pass)
     - fails
   * - mutant 17, BIST write enable stuck at 1
     - 0x000003, planted word never read
     - fails
   * - mutant 30, lowest-bit encoder
     - 0x375AF9 (bit 13)
     - fails
   * - cells planted at bit 13, in macro 11 or at address 1716
     - 0x375AF9, 0x335AD9, 0x335A79
     - fails

Whole runs on 735a34f
---------------------

::

    partition  SIGNOFF PASS dfr_carrier: 28 passed (37 minutes on 8 threads, CI beside it)
               PASS  mutants      2 of 2 items passed (29 of 30)
               PASS  coverage     3 of 3 items passed
    top        SIGNOFF OPEN dfr_top (not signed off): 30 passed; open: slack (55 minutes on 8 threads)
               OPEN  slack        90 of 96 items passed
                     output_setup/scan_shift/slow_1p08V_125C: -1.0014 ns, u_tap.tap_tdo$_DFF_NN0_/Q to tap_tdo
               PASS  mutants      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
               PASS  coverage     lines 99.431 % (1923 of 1934), branches 98.537 % (808 of 820)
               PASS  faults       1 of 1 items passed

The record check was not compared in these runs, since ``--record`` wrote ``runs/signoff.csv``
again at both levels. The figures did not move, so the file is unchanged. The only open item of
the top is the ``tap_tdo`` path of the scan modes. Func and mbist setup stays at +1.181 ns and the
worst hold at +0.072 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - 39f540b
     - 735a34f
   * - Partition verdict
     - PASS, 29 passed
     - PASS, 28 passed (record written, not compared)
   * - Top verdict
     - OPEN (slack, mutants), 30 passed
     - OPEN (slack), 30 passed
   * - Top mutants
     - 25 of 30
     - 28 of 30
   * - Bench runs together, top
     - 36.2 s
     - 33.3 s
   * - Bench runs together, partition
     - not kept
     - 40.3 s, with CI beside it

Still open: the ``tap_tdo`` limit conflict in the scan modes. The bench time sits near the 40 s
aimed at, and was 40.3 s at the partition while CI ran beside it. ``.ci/run`` passed on 735a34f in
a clean clone in 35.8 minutes, niced beside the partition's whole run. The kit's extra DRC rules were
not run on the top, and density was not checked at either level. The testbench's SRAM model was
compared with the kit's functional model by simulation only, and the two mutant survivors of the
top (the BIST invert register's reset and a partition's input-valid reset) stay as listed in the
README.
