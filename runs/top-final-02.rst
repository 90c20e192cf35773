top-final-02: the top on the bank of bank-route-07, fitted wire RC and ECO step
==============================================================================

``make top-final`` rebuilt the top from synthesis on the views and GDS of
the bank of bank-route-07, with the fitted wire RC
(``flow/common/parasitics.tcl``), the die 7.56 um taller for the taller
bank (2,650.56 x 2,615.76 um, aspect ratio 1.013) and the ECO step in the
final stage. It ran from 20:28 to 22:03 on 6 threads, 34 minutes of it in
the ECO step.

.. list-table:: Top with the fitted wire RC (slow corner setup, fast corner hold)
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement, estimated, ideal clocks
     - 40,463
     - -0.181 / -1.798
     - -0.324 (before the tree)
   * - clock tree, estimated
     - 44,248
     - +0.061 / 0
     - +0.046
   * - global route, after repair
     - 45,089
     - -0.029 / -0.081
     - +0.050
   * - routed, sign-off's extraction (ECO step, before)
     -
     - +0.091 / 0
     - +0.002
   * - after the ECO step, flow's extraction
     - 45,181
     - +0.234 / 0
     - +0.038

Global routing ended without overflow, and detailed routing clean after
antenna repair::

  Total          1636033        423792           25.90%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 22636.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The ECO step found no slew or load miss on sign-off's extraction, and
repaired hold to its 0.05 ns margin::

  eco before: setup 0.091 ns (TNS 0.000), hold 0.002 ns, slew violations 0, capacitance violations 0
  [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
  [INFO RSZ-0032] Inserted 44 hold buffers.
  eco repaired: setup 0.115 ns (TNS 0.000), hold 0.051 ns, slew violations 0, capacitance violations 0

Routing every signal net again started at 22,547 violations and ended
clean; antenna repair added 7 diodes, and the router ended clean again::

  [INFO DRT-0199]   Number of violations = 22547.
  [INFO GRT-0015] Inserted 7 diodes.
  [INFO ANT-0002] Found 0 net violations.

The final database holds 913,803 um2 of cells, 56.5% of the core less the
macros. Sign-off (run signoff-02) reads setup +0.133 ns at the slow corner
and hold +0.014 ns at the fast corner, and no clock-pin slew or load over
its limit: the misses of top-final-01 (setup -0.559 ns into
``u_admission.drop_count``, one hold, one clock pin at 247 ps, one net at
314 fF) are not among its items.
