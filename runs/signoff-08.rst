signoff-08: the bank of bank-route-11 signs off, by make signoff and by a release run
======================================================================================

``make signoff`` ran on a checkout of commit 6e18e01, in the build folder
that the clean build of 2d2ce09 had filled (bank-route-11, top-final-05).
6e18e01 only adds the views of that build, so make rebuilt no stage. Its
first step, ``signoff run signoff/rci_bank.toml -j 5 --record``, took 15
minutes (15:57 to 16:12 UTC)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 22 s
  PASS  electrical   19 of 19 items passed, 262 s
  PASS  slack        42 of 42 items passed, 262 s
  PASS  lvs          11 of 11 items passed, 418 s
  PASS  clocks       10 of 10 items passed, 608 s
  PASS  bench        12 of 12 items passed, 737 s
  PASS  power        3 of 3 items passed, 748 s
  PASS  ir           2 of 2 items passed, 791 s
  PASS  drc          3 of 3 items passed, 904 s
  PASS  mutants      2 of 2 items passed, 907 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rci_bank: 30 passed; not applicable: frozen, levels, faults, record

Its figures went into runs/signoff.csv (commit 59d0c2c). The release run
then began, ``signoff run signoff/rci_bank.toml --release -j 5 --out
build/signoff_release/rci_bank``, on a checkout of that commit with the
same build folder. Its result is in runs/release-1.0.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06 (bank-route-10)
     - signoff-08 (bank-route-11)
   * - setup WNS, slow func (ns)
     - +0.128
     - +0.130
   * - hold WNS, fast (ns)
     - +0.051
     - +0.055
   * - cells (placed)
     - 19,736
     - 19,858
   * - cell area (um2)
     - 381,398
     - 382,205
   * - die area (um2), goal at most 1,288,600
     - 1,242,428
     - 1,242,428
   * - clock-pin slew at typical (ps)
     - 71.86
     - 70.83
   * - insertion delay at slow, clock skew (ns)
     - 
     - 2.491, 0.591
   * - workload power (mW)
     - 17.57
     - 17.64
   * - IR drop, worst rail (%)
     - 
     - 0.085
