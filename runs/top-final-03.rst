top-final-03: the top on the bank of bank-route-09, with the touch-up
=====================================================================

``make signoff`` rebuilt the top from its floorplan on the views and GDS
of the bank of bank-route-09 (after its touch-up), with the ECO step that
buffers macro outputs at half their load limit and the new touch-up stage.
It ran from 02:57 to 04:29 on 6 threads: placement to global route 16
minutes, detailed routing 36, the ECO step 32 (most of it the router on
every signal net) and the touch-up 5.

.. list-table:: Top (slow corner setup, fast corner hold)
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement, estimated, ideal clocks
     - 40,453
     - -0.063 / -0.063
     - -0.270 (before the tree)
   * - clock tree, estimated
     - 44,146
     - +0.031 / 0
     - +0.031
   * - global route, after repair
     - 44,972
     - -0.049 / -0.049
     - +0.050
   * - routed, sign-off's extraction (ECO step, before)
     -
     - +0.137 / 0
     - +0.010
   * - after the ECO's repair, its estimates
     -
     - +0.017 / 0
     - +0.050
   * - after the ECO's routing, sign-off's extraction (touch-up, before)
     -
     - +0.186 / 0
     - +0.039
   * - final (flow's extraction)
     - 45,039
     - +0.336 / 0
     - +0.037

Global routing ended with no overflow (Metal2 54.2%, Metal3 43.7% used).
The ECO step buffered two outputs of u_cm0 (33.1 and 43.9 fF), added
hold buffers and routed every signal net again to no violation; the
antenna loop added two diodes and ended clean::

  eco: 2 macro outputs buffered
  eco: 34 cells new, resized or moved; 172 nets unrouted by the repair, 44266 more routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO ANT-0002] Found 0 net violations.

The touch-up found nothing to repair::

  touchup before: setup 0.186 ns (TNS 0.000), hold 0.039 ns, slew violations 0, capacitance violations 0
  touchup: 0 cells new or resized, 0 nets routed again

The routed top has 45,039 cells and 910,983 um2 of its own cells (56.3% of
the core less the banks and count-min SRAMs, which has no target). The
layout picture is runs/rci_top.png.
