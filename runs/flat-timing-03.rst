flat-timing-03: flat timing of the release layouts
==================================================

``make check-flat-timing`` timed the routed bank of bank-route-10 and the
routed top of top-final-04 as one flat design, with sign-off's extraction of
each level joined into one SPEF (run signoff-07, 494 s with 4 threads). Each
placement counts the paths that end inside the bank and those through its
pins::

  flat_timing: slow func all setup WNS +0.132 ns TNS 0.000 ns, hold WNS +0.173 ns THS 0.000 ns
  flat_timing: slow shift all setup WNS +16.064 ns TNS 0.000 ns, hold WNS +0.173 ns THS 0.000 ns
  flat_timing: fast func all setup WNS +2.371 ns TNS 0.000 ns, hold WNS +0.035 ns THS 0.000 ns
  flat_timing: fast shift all setup WNS +18.913 ns TNS 0.000 ns, hold WNS +0.035 ns THS 0.000 ns
  flat_timing: PASS setup WNS +0.132 ns (slow func), TNS 0.000 ns, hold WNS +0.035 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements

.. list-table:: Per placement, paths into the bank and through its pins
   :header-rows: 1

   * - placement
     - slow func setup WNS / TNS (ns)
     - slow shift setup WNS (ns)
     - fast func hold WNS / THS (ns)
     - fast shift hold WNS (ns)
   * - ``u_bank0`` (R0)
     - +0.132 / 0.000
     - +16.906
     - +0.051 / 0.000
     - +0.051
   * - ``u_bank1`` (MY)
     - +0.132 / 0.000
     - +16.615
     - +0.051 / 0.000
     - +0.051
   * - ``u_bank2`` (MX)
     - +0.132 / 0.000
     - +16.831
     - +0.051 / 0.000
     - +0.051
   * - ``u_bank3`` (R180)
     - +0.132 / 0.000
     - +17.461
     - +0.051 / 0.000
     - +0.051

The worst paths of each placement, from slow.func.rpt and fast.func.rpt of
the run:

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup, slow func
     - worst path through the pins, slow func
     - worst hold, fast func
   * - ``u_bank0``
     - ``u_tag1_forward.read_data[8]`` to ``u_tag1`` (SRAM input), +0.132 ns
     - ``u_table.gen_entry[5].u_entry.stale[10]`` to ``scan_out[1]``, +0.706 ns
     - ``u_tag1_forward.first[28]`` to ``u_tag0_forward.read_data[32]``, +0.051 ns
   * - ``u_bank1``
     - the same path, +0.132 ns
     - ``scan_en`` to ``u_tag1_forward.first[13]``, +0.626 ns
     - the same path, +0.051 ns
   * - ``u_bank2``
     - the same path, +0.132 ns
     - ``scan_en`` to ``u_tag1_forward.first[13]``, +0.731 ns
     - the same path, +0.051 ns
   * - ``u_bank3``
     - the same path, +0.132 ns
     - ``scan_en`` to ``u_tag1_forward.first[13]``, +0.881 ns
     - the same path, +0.051 ns

In every placement the worst setup path is the bank's own write path into
``u_tag1``, which the bank alone meets with the same figure. ``scan_en``,
which missed in ``u_bank2`` by 0.086 ns in signoff-04, now meets with
+0.626 to +0.881 ns. Between the levels, the worst hold path is a request
from the crossbar into ``u_bank0`` (+0.199 ns at the fast corner) and a
response back to the crossbar (+0.158 ns, ``u_bank2``). The design's worst
hold path, +0.035 ns, lies in the top, from
``u_crossbar.g_bank[1].u_port.req_op[0]`` to the admission queue.

The top with the banks' views reads setup +0.323 ns and hold +0.035 ns
(signoff-07). The budget check of the same run lists the view against the
flat slack at every bank pin (runs/signoff-07-budgets.rpt); the largest
difference is at ``u_bank0/req_valid``, -0.334 ns at the slow corner in mode
shift, where the view is the more pessimistic.
