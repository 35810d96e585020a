Design review
=============

The plan was reviewed against the requirements before any design work, in three passes: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan added the cases R1 to R4.
Each row gives the failing case, its severity, the fix now in the design, and the test or run that
shows it. Test names are runs of the top-level testbench (``+test=NAME``) unless a row says otherwise.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Pilots stripped ahead of the descrambler and the SNR estimator. The Gold sequence also advances
       over pilots, so with pilots on the descrambler fell 36 steps behind at each pilot block (up to
       792), and the estimator had no pilots to measure.
     - high
     - The frame controller only tags symbols. The descrambler steps on every symbol after the
       header, the estimator takes its pilot moments from the tags, and the packer drops header and
       pilots.
     - ``pilots``: frames with pilots checked word for word and SNR against the model.
   * - O2
     - A BIST start during traffic switched the banks under live writes and a live drain, so pattern
       data left through a port under a real descriptor. The SRAM also forbids any access in the cycle
       on each side of an A_BIST_EN change.
     - high
     - MBIST_RUN quiesces the core first (carriers closed, open frames dropped and counted, dispatch
       stopped, engines idle, port FIFOs empty). Enables are held low around every A_BIST_EN change,
       and the buffer state is reinitialised after the run.
     - ``bist_traffic``: BIST in mid-traffic with a drain at a port, carriers quiesced, no port word
       during the run, every slot free and every dropped frame counted. ``mbist``: traffic resumed
       and checked after a complete run.
   * - O3
     - With ready low after frame A's last read, dispatch could grant frame B to the same port while A's
       tail sat in the FIFO, so the sideband changed under A and B's credits overflowed the FIFO.
     - medium
     - Dispatch keeps its own busy bits per carrier and per port, set at the grant and cleared at the
       last-word handshake. At most one grant per cycle. Sideband and select change only at that
       handshake.
     - ``ports``: ready dropped around frame ends on every port, back-to-back frames from one carrier
       and from several.
   * - O4
     - One stalled port let its carrier's short frames fill the shared descriptor queue, so every other
       carrier's frames were dropped.
     - medium
     - One carrier holds at most ``DESC_DEPTH`` - 3 entries (see also R2).
     - ``stall``: one port held not ready while the other carriers keep flowing.
   * - O5
     - A register write landing in mid-frame changed the gain for half a frame, and the descriptor then
       matched only part of it.
     - medium
     - Per-carrier settings go to shadow registers loaded at each start of frame, and the descriptor
       records the gain used.
     - ``regs``: writes to every per-carrier setting during a frame, checked against the model.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - BIST started in mid-traffic (same fault as O2).
     - high
     - As O2.
     - ``bist_traffic``.
   * - L2
     - A reset on one side of the AHB bridge lost, repeated or hung a transfer.
     - high
     - Both ends of the handshake are reset by either reset, each synchronised into its own domain.
       While the core is in reset the slave answers with ERROR. Each reset has a stated minimum length.
     - ``resets``: each reset alone in mid-traffic and mid-transfer, an access in the first cycle after
       each reset. ``reset_sweep``: minimum lengths alone and together from a random state, and in
       every cycle of a register access.
   * - L3
     - The BIST start crossing broke when one side alone was reset: a core reset with the IR left at
       MBIST_RUN restarted BIST, a TAP reset stopped it in mid-element.
     - medium
     - Four-phase request and acknowledge, both ends reset by either reset. A started run ends only at
       done or by a core reset.
     - ``tap``: core reset with the IR left at MBIST_RUN, TAP reset during a run.
   * - L4
     - Scan shift and capture drove the SRAM enables with pattern data and captured unknown A_DOUT.
     - medium
     - The enables are forced low in scan mode after their last flop, and the capture registers take the
       write data in scan mode.
     - Scan shift simulation of the final netlists (``make sim-scan-top``): every SRAM enable low in
       scan mode, every capture register known after a capture pulse.
   * - L5
     - Reserved, VL-SNR or corrupted signalling codes set the next SOF in the wrong place and could pass
       an undecodable frame to a port.
     - medium
     - Every code is classified. Only supported codes are buffered, dummy frames are skipped by their
       fixed length, and reserved or unsupported codes and weak Hadamard peaks are counted and send the
       tracker back to acquisition before any slot is taken. Holding each descriptor until the next SOF
       was not adopted, because the last frame of a burst would never be released.
     - ``codes``: reserved, VL-SNR and corrupted codes and false SOFs against the model's counts and
       words.
   * - L6
     - A core reset next to an MBIST_STATUS capture showed a status that BIST_STATUS never held. The
       TAP took the result fields straight from the controller, whose reset cleared them two
       ``tck`` edges before the synchronized ``done`` fell, so a passing run read done 1 and pass 0.
       ``started`` and ``done`` also fall together at a reset, so a capture could show a run going.
     - medium
     - A core reset leaves the result fields alone, since ``done`` already hides them. The TAP
       shows ``done`` for one more ``tck`` after it falls while ``started`` is still 1.
     - ``tap``: a core reset in each ``tck`` cycle around a capture after passing and failing runs.
       The one-``tck`` skew between the two synchronizers does not occur in simulation, so that part
       of the fix rests on the reasoning under Memory BIST status in the interface specification.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The top's IR share could not close if north-south current flowed only through the hub and the
       40 um channels, since TopMetal2 runs east-west.
     - high
     - The top owns TopMetal1 straps in the hub, channels and strips, and its TopMetal2 straps cross
       every partition's full-height TopMetal1 supply pins along their length.
     - Sign-off IR at BIST power in the fourth whole runs (power counted over the BIST window):
       partition VDD 0.013% and VSS 0.014%, top VDD 0.445% with each partition at 53.68 mW. The
       whole block's worst rail, VDD, reads 0.573% at 1.25 times BIST power, the levels' drops
       added and scaled, against 2% (integration notes, Supply).
   * - B2
     - The partition's pin spine was 73% full before any cell was placed in it.
     - medium
     - Each bank returns a fail flag and a 6-bit bit index (the controller knows the address),
       boundary flops sit in the band, and the spine is about 120 um wide.
     - Global route of the partition with no overflow, once the pins spread over the whole spine
       (runs/carrier_global_route_spine.rst).
   * - B3
     - Scan wiring may exceed 4% of signal wire.
     - risk
     - Placement-ordered stitching.
     - Scan-wire check on the routed levels, over the whole block with the partition counted four
       times: 3.89% on the final build, after the scan ports of u_car3's chains moved to the east
       channel (4.01% before), closed (runs/scan_wiring_block.rst). It counts the routed branch that only the scan input uses on
       every link.
   * - B4
     - The partition judged alone against the kit's density rules, which are chip rules, fails on a
       layer that it does not own: TopMetal2 is 0% in the partition (25% minimum), since the top's
       straps take that layer over every partition.
     - medium
     - Density is judged once, on the merged GDS, where the partitions' fill, the top's fill and
       the top's TopMetal2 are all drawn. The partition's sign-off runs without the density deck,
       and its GDS and fill are unchanged.
     - The top's DRC with density on the merged GDS, and the window figures over the four
       partitions (``make density-windows``).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Settings loaded only at a start of frame can lock a carrier out: a threshold raised too far, or
       an enable written 0, takes effect, and the corrected value never loads because no SOF is found
       any more.
     - high
     - The working copy also loads in every cycle in which the carrier is disabled, or is in
       acquisition with no frame in progress.
     - ``regs``: threshold raised and corrected, carrier disabled and re-enabled, without a reset.
   * - R2
     - Two stalled ports with short frames on their carriers can take every queue entry between them
       (each carrier stays under its own cap), so the healthy carriers are locked out.
     - high
     - A descriptor is accepted only if the entries still free afterwards cover every other carrier
       that holds none.
     - ``stall``: two ports held not ready while a third carrier flows.
   * - R3
     - A fabric reset during an AHB write could corrupt a core register: an asynchronous clear of the
       core end changes its write enable near a clk edge, and a synchronised one can write zero to
       address 0 after the fabric side clears.
     - medium
     - ``hresetn`` reaches the core end as a synchronised synchronous clear, and the bridge's address
       and data holding registers have no reset and stay stable for the minimum reset length. The TAP
       handshake is treated alike.
     - ``reset_sweep``: fabric reset in every cycle of a write, register contents checked afterwards.
   * - R4
     - Scan capture with both clk and hclk pulsed can race on the bridge paths, which timing does not
       check between asynchronous clocks.
     - medium
     - Each capture pulses either clk or hclk, never both. The rule is part of the scan-chain
       definition handed to the chip owner.
     - The rule heads the scan-chain definition file. The constraints drop the hold check of the
       bridge synchronizers' functional inputs in the scan modes for this reason.
