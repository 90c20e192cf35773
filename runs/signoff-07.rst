signoff-07: the top on the rebuilt bank, and the project's own checks
=====================================================================

``signoff run signoff/rci_top.toml -j 5 --record`` ran on the top of
top-final-04, after the bank's own run (signoff-06), as the second step of
``make signoff`` does. It ended::

  FAIL  clocks       10 of 11 items passed, 429 s
          fail pending/*: nothing fails under the pending row rci_top:clocks: remove the row
  PASS  drc          3 of 3 items passed, 2548 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL rci_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, faults, record

Every check passed. The one failed item is the row of signoff/pending that
named the clock-pin slew miss of signoff-04, which the run read at its
start: the slew now passes, so sign-off asks for the row to go. The row was
removed, and the release run that followed read the list without it
(release-1.0).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-04
     - signoff-07
   * - setup WNS, slow func (ns)
     - +0.220
     - +0.323
   * - hold WNS, fast (ns)
     - +0.013
     - +0.035
   * - worst clock-pin slew at typical (ps)
     - 157.55
     - 82.25
   * - clock skew, the top's registers (ns)
     - 
     - 0.709
   * - placed cells
     - 45,039
     - 45,628
   * - cell area (um2)
     - 910,983
     - 920,060
   * - die area (um2), goal at most 7,174,300
     - 6,933,229
     - 6,933,229
   * - workload power (mW)
     - 112.43
     - 114.08
   * - static IR drop of the top (% of 1.2 V)
     - 
     - 0.148
   * - mutants caught, all / control (%)
     - 
     - 100 / 90

Own checks
----------

The own checks ran by their make targets on the layouts and extraction of
this run (``make check-ir`` on a copy of its report, because the release
run had begun to empty the folder; ``make check-latency`` on the release
run's bench):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
     - wall time
   * - flat timing
     - pass
     - setup +0.132 ns (slow func), hold +0.035 ns (fast func), four
       placements, both corners and modes (flat-timing-03)
     - 494 s
   * - budget conformance
     - fail
     - ``req_init_heat*`` at ``u_bank3``, 0.024 ns under its 0.1 ns minimum
       at the fast corner; every other group within budget
     - 481 s
   * - four-state reset
     - pass
     -
     - 2 s
   * - scan shift
     - pass
     - 2 bank chains, 8 top chains
     - 101 s
   * - TopMetal2 spacing
     - pass
     -
     - 3 s
   * - clock slew against the SDC limit
     - fail
     - bank: 2 clock-gate clock pins at 0.233 ns against 0.195 ns (slow);
       top: worst 0.193 ns, 10 pins within 10% below the limit
     - 128 s
   * - floorplan targets
     - pass
     -
     - 3 s
   * - IR drop per rail
     - pass
     - VDD 0.078% + 0.147% = 0.226%, VSS 0.061% + 0.115% = 0.176%
     - 0 s
   * - latency per bank
     - pass
     - 9, 9, 9, 9 cycles (the release run's bench)
     - 0 s

Both misses stand in signoff/pending with their figures. Sign-off's own
electrical check holds the same SDC limit as the clock-slew check and
passes both levels. OpenSTA's slew check, run by hand with the bank's SDC
and slow extraction, reports no violation at the clock gate's pin that the
project's check finds at 0.233 ns: the project's check takes every pin of
the clock network, gates included, and is the stricter.

The clock report of the same layouts (runs/signoff-07-clocks.rpt) shows the
banks' registers clocked after the top's: at the slow corner the top's
registers have a mean insertion delay of 2.862 ns and the four placements
2.922 to 3.501 ns, so the skew across the die is 1.262 ns (0.497 ns at the
fast corner). The north banks sit furthest from the clock pin. Each bank's
SRAM clock pins lead its registers by 0.707 to 1.181 ns at the slow corner.
