top-place-02: lockup latches at the scan outputs, and the bank port budgets
===========================================================================

With the eight top chains stitched, the placed top missed setup by 2.7 ns on
every scan output::

  Startpoint: scan_lockup_out_3 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[3] (output port clocked by clk)
                   0.000    4.255    4.255   clock clk (fall edge)
                           -4.300    3.960   output external delay
                                    -2.705   slack (VIOLATED)

The plan puts a lockup latch where a chain enters or leaves a bank. Each
chain is a top segment followed by a bank chain, so it leaves the bank only
for ``scan_out``. A latch there opens half a period after the edge, later
than the 3.96 ns by which the port's 4.3 ns budget needs the data in mode
func, with no wire at all. No flip-flop of the die follows the port, so the
latch protects nothing there. The chains now have a lockup latch only where
they enter a bank (flow/rci_top/place.tcl), and doc/plan.rst should say so.

The bank's port budgets were then measured on this placed top, as the worst
over the four banks at the slow corner, and set with room for the tree:

.. list-table::
   :header-rows: 1

   * - bank ports
     - measured outside the bank (ns)
     - first budget (ns)
     - budget (ns)
   * - ``req_*`` from the crossbar
     - 0.75
     - 1.7
     - 2.0
   * - ``req_init_heat``
     - 3.03
     - 1.7
     - 3.5
   * - ``rsp_*``
     - 2.62
     - 1.7
     - 3.0
   * - ``rst_n``
     - 2.26
     - 2.5
     - 3.0
   * - ``scan_en``, ``scan_mode``
     - 5.35
     - 5.6
     - 5.6
   * - ``scan_in*``
     - 4.64
     - 1.7
     - 5.0
   * - ``scan_out*``
     - 5.19
     - 1.7
     - 6.0

.. list-table:: Placed top, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - latches at entry and exit
     - -2.705
     - -19.43
     - ``scan_lockup_out_3`` to ``scan_out[3]``
   * - latches at entry only
     - -0.027
     - -0.22
     - ``scan_en`` to ``u_write_ingress`` scan enables
   * - final bank views (top-place-03)
     - +0.003
     - 0.0
     - ``scan_en`` to ``u_crossbar`` host queue scan enables

``scan_en`` stays the tightest path at both levels. The top's 4.3 ns budget
outside the die leaves about 4 ns to spread it over 10,000 flip-flops, and
the bank keeps 2.66 ns of its own. The figures rest on the placed bank's
views, and the bank's own timing of ``req_init_heat`` depends on its 3.5 ns.
