Carrier partition: buffers at the ports
=======================================

Sign-off's electrical check failed on the routed partition, although slew, capacitance and
fanout passed at every corner:

.. code-block:: text

   fail port_buffers: 246 ports meet logic with no buffer or pad between: bist_addr[0], bist_addr[10], bist_addr[1], bist_addr[2], bist_addr[3] and 241 more

The partition ports go straight to their boundary flops, and sign-off wants a buffer between
every switching port and the logic.

Fix
---

The clock tree stage now starts with ``buffer_ports`` on inputs and outputs and a detailed
placement: 72 input and 185 output buffers. The pins sit at the top of the spine, which holds
no cells, so the buffers settle at its foot next to the boundary flops, and the 640 um wires
down the spine now end at a buffer. ``scan_mode`` is held by case analysis in every mode and
gets none.

The long Metal2 wires into three of the input buffers (``bist_addr[0]``, ``reg_addr[5]``,
``reg_wdata[16]``) then broke the antenna rule on the global routes (cumulative ratio 253
against 200), and the diode repair found no cure for them. The detailed router clears them with
bridges, so the antenna stage only counts what it leaves, and the detailed route stage checks
the result: no antenna violation after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - port_buffers
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Antenna nets after routing
   * - without port buffers
     - 246 ports fail
     - 0.873
     - 0.026
     - 0
   * - with port buffers
     - pass
     - 0.834
     - 0.076
     - 0
