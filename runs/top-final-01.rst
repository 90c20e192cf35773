top-final-01: the top from floorplan to GDS on the routed bank's views
=====================================================================

``make top-final`` rebuilt the top from synthesis with the routed bank's
views (bank latency 1.893 ns slow, 0.854 ns fast) and its GDS, and ran in
55 minutes. The flow is that of top-route-02. Global routing ended without
overflow after three rounds, detailed routing with no violation, and the
antenna check after routing with none::

  Total          1635463        425490           26.02%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 22153.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 24 antenna violations.
  [INFO GRT-0012] Found 1 antenna violations.
  [INFO ANT-0002] Found 0 net violations.

The tree's two subtrees ended 0.057 ns apart over both corners, with one
buffer ahead of the free registers. The bank branches ended 0.021 to
0.245 ns behind the top registers' mean at the slow corner, the north
banks the latest, because even a branch from the clock pin itself with
two repeaters cannot reach their corners sooner. The GDS holds the bank's
GDS, and the merge found no orphan cell.

.. list-table:: Top with the routed bank's views
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
   * - tree, placement parasitics
     - 43,745
     - +0.077 / 0
     - +0.057 / +0.008
   * - global route, after repair
     - 44,616
     - +0.059 / 0
     - +0.026 / +0.019
   * - final, extracted
     - 44,646
     - -0.107 / -0.170
     - +0.035 / +0.020

Two endpoints miss setup after extraction, ``u_admission.drop_count[0]``
and ``[1]`` (-0.107 and -0.063 ns). Their path runs from
``u_admission.u_row0.forward_older`` through a hold delay cell (0.648 ns)
and an ``sg13g2_inv_1`` that drives 0.241 pF of wire with 1.24 ns of slew,
and the capture register's clock comes 0.28 ns before the launch
register's. Repair after global routing had left the path at about
+0.05 ns on estimated wires. The final database holds 905,092 um2 of
cells (56.0% of the core less the macros) and 65,859 fill cells. The
flow's own drop estimate was 6.78 mV on VDD and 3.94 mV on VSS.

Not run: the sign-off command, clock slew at the typical corner, the
port-register skew, the stricter antenna deck on the GDS, the TopMetal2
spacing check and flat timing. The setup miss has no fix yet.
