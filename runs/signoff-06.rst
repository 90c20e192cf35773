signoff-06: the rebuilt bank signs off
======================================

``signoff run signoff/rci_bank.toml -j 5 --record`` ran on the bank of
bank-route-10 (flow of commit c6f1ca9; the bank's inputs are the same in
every later commit), as the first step of ``make signoff`` does::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 74 s
  PASS  slack        42 of 42 items passed, 79 s
  PASS  lvs          11 of 11 items passed, 300 s
  PASS  clocks       10 of 10 items passed, 501 s
  PASS  ir           2 of 2 items passed, 734 s
  PASS  gatesim      18 of 18 items passed, 856 s
  PASS  drc          3 of 3 items passed, 863 s
  PASS  mutants      2 of 2 items passed, 959 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rci_bank: 30 passed; not applicable: frozen, levels, faults, record

Electrical now holds the SDC's clock-path limit of 0.195 ns at every corner,
and clocks the 150 ps at the typical corner, where the worst clock pin reads
71.86 ps. The run before it, on the same bank before the ECO step repaired
mode shift, missed hold there (bank-route-10).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-04
     - signoff-06
   * - setup WNS, slow func (ns)
     - +0.086
     - +0.128
   * - hold WNS, fast (ns)
     - +0.052
     - +0.051
   * - cells (placed)
     - 19,636
     - 19,736
   * - cell area (um2)
     - 374,528
     - 381,398
   * - die area (um2), goal at most 1,288,600
     - 1,242,428
     - 1,242,428
   * - clock-pin slew at typical (ps)
     - 
     - 71.86
   * - workload power (mW)
     - 17.22
     - 17.57
   * - static IR drop (% of 1.2 V)
     - 
     - 0.078
