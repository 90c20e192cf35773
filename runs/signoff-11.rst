signoff-11: the top of top-final-07 signs off, and the own checks on the release layouts
========================================================================================

The top's sign-off ran alone, as ``signoff run signoff/rci_top.toml -j 5
--record``, on a clean checkout of commit a37812e (the views of
top-final-07), in a copy of the build folder of bank-route-12 and
top-final-06 in which only the top's final stage and views had been
rebuilt (top-final-07). The bank's sign-off folder in it is a copy of that
of signoff-10: the bank's layout and every input of its stages are the same.
It ran from 22:08:56 to 22:44:57 UTC (36 min 1 s)::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  antenna      1 of 1 items passed, 59 s
  PASS  electrical   19 of 19 items passed, 249 s
  PASS  slack        42 of 42 items passed, 258 s
  PASS  clocks       10 of 10 items passed, 390 s
  PASS  lvs          11 of 11 items passed, 799 s
  PASS  power        3 of 3 items passed, 835 s
  PASS  ir           2 of 2 items passed, 1004 s
  PASS  mutants      2 of 2 items passed, 1931 s
  PASS  drc          3 of 3 items passed, 2153 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

(The other 19 checks passed as well; the excerpt keeps the physical ones.)
The removal miss in mode shift on ``rst_n`` that failed the top of
top-final-06 (slack, 39 of 42) is gone. Its figures went into
runs/signoff.csv (commit 07be649).

This is not one ``make signoff``: that command runs the bank's sign-off
first, and its bank step had already run on the same bank (signoff-10). The
own checks then ran by their make targets, in the order and with the status
files of the ``make signoff`` recipe, and ``scripts/signoff_summary.py``
judged them (below).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-09 (top-final-05)
     - signoff-11 (top-final-07)
   * - setup WNS, slow func (ns)
     - +0.233
     - +0.283
   * - hold WNS, fast (ns)
     - +0.050
     - +0.032
   * - cells (placed)
     - 45,462
     - 45,320
   * - cell area (um2)
     - 919,834
     - 916,631
   * - clock-pin slew at typical (ps)
     - 104.17
     - 96.16
   * - workload power (mW)
     - 114.45
     - 114.76
   * - IR drop of the top alone, VDD and VSS (%)
     - 0.155, 0.143
     - 0.134, 0.128
   * - bench mutants caught, all and control
     - 100%, 90%
     - 100% (30 of 30), 90% (18 of 20)
   * - RTL lines and branches covered
     - 100%, 99.7%
     - 100%, 99.713%
