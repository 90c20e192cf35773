signoff-10: the bank of bank-route-12 signs off, by make signoff and by a release run
======================================================================================

``make signoff`` ran on a clean checkout of commit 1d320f3, in the build
folder that the clean build of 0d1ec44 had filled (bank-route-12,
top-final-06). 1d320f3 only adds the views of that build, so make rebuilt
no stage (its log holds no "inputs changed"). Its first step, ``signoff
run signoff/rci_bank.toml -j 5 --record``, took 14 min 32 s (20:40:48 to
20:55:20 UTC)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  electrical   19 of 19 items passed, 114 s
  PASS  slack        42 of 42 items passed, 128 s
  PASS  clocks       10 of 10 items passed, 282 s
  PASS  lvs          11 of 11 items passed, 335 s
  PASS  power        3 of 3 items passed, 573 s
  PASS  bench        12 of 12 items passed, 667 s
  PASS  ir           2 of 2 items passed, 739 s
  PASS  drc          3 of 3 items passed, 840 s
  PASS  mutants      2 of 2 items passed, 865 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rci_bank: 30 passed; not applicable: frozen, levels, faults, record

(The other 17 checks, from design to gatesim, passed as well; the excerpt
keeps the physical ones.) An earlier ``make signoff`` on the clean checkout
of 0d1ec44, which built both levels, ran the bank's sign-off with the
views/ of the previous release still committed: it failed only on
rebuilt (29 passed) and was stopped in the top's run, so that the views
could be committed first.

Its figures went into runs/signoff.csv (commit b78544e). The release run
then began, ``signoff run signoff/rci_bank.toml --release -j 5 --out
build/signoff_release/rci_bank``, on a clean checkout of that commit with
the same build folder. Its result is in runs/release-1.0.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-08 (bank-route-11)
     - signoff-10 (bank-route-12)
   * - setup WNS, slow func (ns)
     - +0.130
     - +0.155
   * - hold WNS, fast (ns)
     - +0.055
     - +0.059
   * - cells (placed)
     - 19,858
     - 19,843
   * - cell area (um2)
     - 382,205
     - 382,388
   * - die area (um2), goal at most 1,288,600
     - 1,242,428
     - 1,242,428
   * - clock-pin slew at typical (ps)
     - 70.83
     - 70.84
   * - insertion delay at slow, clock skew (ns)
     - 2.491, 0.591
     - 2.481, 0.579
   * - workload power (mW)
     - 17.64
     - 17.65
   * - IR drop, VDD and VSS (%)
     - 0.085, 0.062
     - 0.076, 0.062
