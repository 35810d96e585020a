Carrier partition: a constant net that sign-off could not annotate
==================================================================

Sign-off's parasitics check failed at all three corners on one net, while slack and electrical
passed:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 21593 loaded nets have no or partial parasitics (unrouted or open?): scan_lockup_tie_2
   Found 1 partially unannotated drivers.
    scan_lockup_tie_2/L_HI
     scan_lockup_2/RESET_B
     u_frame.last_position\[0\]$_DFF_PP0_/D
     u_reset_sync.meta$_DFF_PN0_/D

The tie cell that holds the lockup latch of chain 2 out of reset also drove the constant inputs
of the reset synchronizer and of ``u_frame.last_position[0]``, 430 um and 310 um away, on
733 um of wire. In the placed database the latch had its tie to itself. Design repair in the
clock tree stage removed the tie of the two far loads as one that a neighbour serves
(RSZ-9910) and moved them onto this one. The routed net was whole: the router's checker found
no open, and the extracted network reaches every pin. OpenSTA still reported the driver as
only partly annotated.

Fix
---

The clock tree and global route stages give each tie load its own tie cell before design
repair (``repair_tie_fanout`` with a separation of one site), which also stops the repair from
merging ties again. The partition now has 528 tie cells with one load each, and the longest
tie net is 32 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Tie cells
     - Most loads on one tie
     - Longest tie net
     - parasitics
   * - shared ties
     - 522
     - 6
     - 733 um
     - 1 net partly annotated, fail
   * - one tie a load
     - 528
     - 1
     - 32 um
     - pass

Why OpenSTA calls this net partial was not found out, and nets with several loads on one tie
were not tried apart from this one.
