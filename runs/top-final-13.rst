top-final-13: the top rebuilt from synthesis on the repaired RTL
================================================================

The RTL repairs of commits b767461 and ab5ef25 change only top-level
modules (``rci_regs``, ``rci_crossbar``, ``rci_crossbar_bank``), so the
bank's stages were not out of date and its views stood. ``make top-views``
rebuilt the top from synthesis to its views on commit 1d234d0 in 106 min on
6 threads (21:47 to 23:33 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - note
   * - placement (ideal clocks)
     - 41,355
     - -0.224
     - -0.270
     - 51.9% of the core
   * - clock tree
     - 45,376
     - -0.178
     - +0.023
     - TNS -1.486 ns
   * - global route
     - 46,262
     - +0.023
     - +0.050
     - no overflow, above the floors of -0.4 and 0.0
   * - final (flow's extraction)
     - 46,408
     - +0.267
     - +0.044
     - 930,931 um2 of cells, detailed route 0 violations

The ECO hook acted as on release 1.0.1 (``7_eco.log``)::

  eco: port buffer input645 of scan_en at 1320.5 18.9 um, 17.0 um from its port
  eco: u_bank2 clocked -0.089 ns from the top registers' mean at slow, -0.037 ns at fast
  eco: u_bank2 behind 3 delay buffers, now +0.181 ns at slow, +0.079 ns at fast
  eco: u_bank3 behind 1 delay buffers, now +0.123 ns at slow, +0.050 ns at fast
  eco: 8557 top and 4 x 3253 bank registers, die mean +0.108 ns from the top registers' mean at slow
  eco: 122 cells new, resized or moved, 238 nets routed again

Before sign-off, flat timing and budget conformance were run on the views'
extraction of the result (``scripts/flat_timing.sh`` and
``scripts/check_budgets.sh`` with ``RCI_TOP_NETLIST`` and
``RCI_TOP_SPEF`` set to it). Both failed::

  flat_timing: FAIL in 1 of 4 corner and mode sessions, setup WNS -0.240 ns (slow func), TNS -0.240 ns, hold WNS +0.044 ns (fast func)
  budgets: slow func u_bank0 scan_en: latest arrival 5.684 ns at scan_en against the budget of 5.600 ns, 0.084 ns over
  budgets: slow func u_bank1 scan_en: latest arrival 5.608 ns at scan_en against the budget of 5.600 ns, 0.008 ns over

The setup miss is the enable of ``u_response_merge.g_lane[1].g_row[6]``,
driven by a ``sg13g2_nor2_1`` 365 um from the gate into 0.10 pF (1.28 ns
slew, 1.11 ns). The ECO step had started its repair at that endpoint
(-0.082 ns) and ended it at +0.115 ns by its estimate of the rerouted
nets. A probe of the routed top counted 80 clock-gate enables more than
150 um from their drivers, 51 of them x1. The release 1.0.1 hook widened
only lane 3's. The scan_en miss is in the branch to the north-west bank:
its port buffer was an ``sg13g2_buf_1`` driving the five branches (0.31 ns),
then five ``sg13g2_buf_8`` stages (0.96 ns).

Fix (commit 03447af): the hook widens the x1 driver of every clock-gate
enable more than 150 um from its gate, and makes the scan_en port buffer
an ``sg13g2_buf_4``. Only the top's final stage is rebuilt (top-final-14).
No sign-off was spent on this layout.
