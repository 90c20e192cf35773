signoff-13: the top of top-final-09 signs off; the own checks fail budget conformance
=======================================================================================

The top's sign-off ran alone, as ``signoff run signoff/rci_top.toml -j 5
--record``, on a clean checkout of cda565a (the views of top-final-09) with
the build folder of top-final-08 and top-final-09. The bank's sign-off
folder in it is that of signoff-12, on the same bank. It ran from 15:06 to
15:47 UTC (41 min)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 52 s
  PASS  electrical   19 of 19 items passed, 142 s
  PASS  slack        42 of 42 items passed, 144 s
  PASS  clocks       10 of 10 items passed, 582 s
  PASS  coverage     3 of 3 items passed, 585 s
  PASS  lvs          11 of 11 items passed, 714 s
  PASS  power        3 of 3 items passed, 804 s
  PASS  ir           2 of 2 items passed, 1033 s
  PASS  mutants      2 of 2 items passed, 2007 s
  PASS  drc          3 of 3 items passed, 2478 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

(The other 18 checks passed as well; the excerpt keeps the physical ones.)
The setup miss of top-final-08 is gone. Its figures went into
runs/signoff.csv together with the bank's of signoff-12.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (release 1.0)
     - signoff-13
   * - setup WNS, slow func (ns)
     - +0.283
     - +0.090
   * - hold WNS, fast (ns)
     - +0.032
     - +0.045
   * - cell area (um2)
     - 916,631
     - 930,147
   * - clock-pin slew at typical (ps)
     - 96.16
     - 95.81
   * - workload power (mW)
     - 114.76
     - 115.26
   * - IR drop of the top alone, VDD and VSS (%)
     - 0.134, 0.128
     - 0.174, 0.134
   * - bench mutants caught, all and control
     - 100% (30 of 30), 90% (18 of 20)
     - 100% (30 of 30), 90% (18 of 20)
   * - RTL lines and branches covered
     - 100%, 99.713%
     - 100%, 99.713%

Own checks
----------

The own checks then ran by their make targets, with the status files of the
``make signoff`` recipe. Seven ran while the top's sign-off was still on
its long checks, once its extraction was written (15:15 to 15:33 UTC), and
IR drop and latency after it. ``scripts/signoff_summary.py`` judged them::

  rci_bank           SIGNOFF PASS    4 n/a, 30 pass
  rci_top            SIGNOFF PASS    3 n/a, 31 pass
  flat_timing        PASS            setup WNS +0.098 ns (slow func), TNS 0.000 ns, hold WNS +0.045 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements
  four_state         PASS            7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS            rci_bank PASS 2 chains of 1626 to 1627 flip-flops, 401 bits compared after each chain's length, rci_top PASS 8 chains of 2692 to 2693 flip-flops, 1606 bits compared after each chain's length
  tm2_spacing        PASS            0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         PASS            at slow and fast, func and shift (rci_bank, rci_top), worst 0.187 ns at sram_clock_root/A (rci_bank slow func)
  ir_total           PASS            VDD 0.076% + 0.174% = 0.250%, VSS 0.062% + 0.134% = 0.195%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS            rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um in 6_final.odb
  latency            PASS            bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10, from build/signoff/rci_top/bench/run.test=latency.log
  budgets            FAIL (pending)  181 pins over their budgets; largest view-flat slack difference -0.129 ns at slow shift u_bank2/req_tag[30], 36 rows over 50 ps; report in build/signoff/own/budgets/budgets.rpt

Budget conformance fails (runs/signoff-13-budgets.rpt)::

  slow func u_bank0 scan_en: latest arrival 5.856 ns at scan_en against the budget of 5.600 ns, 0.256 ns over, 1 of 1 pins over
  slow func u_bank2 scan_en: latest arrival 5.986 ns at scan_en against the budget of 5.600 ns, 0.386 ns over, 1 of 1 pins over
  slow func u_bank2 scan_in*: latest arrival 5.267 ns at scan_in[0] against the budget of 5.000 ns, 0.267 ns over, 2 of 2 pins over
  fast func u_bank2 rsp_*: hold output delay -0.104 ns at rsp_status[2] against the budget of 0.000 ns, 0.104 ns over, 57 of 77 pins over
  fast func u_bank3 rsp_*: hold output delay -0.017 ns at rsp_heat[2] against the budget of 0.000 ns, 0.017 ns over, 30 of 77 pins over

Cause, from ``make clock-report`` (runs/signoff-13-clocks.rpt). The top's
own registers have a mean arrival of 3.220 ns at slow, against 3.357,
3.369, 2.978 and 3.134 ns for u_bank0 to u_bank3; in release 1.0 every bank
came 0.14 to 0.51 ns after the top. The figures count from each
placement's mean, so a later top clock asks more hold margin of the
outputs of u_bank2 and u_bank3 and leaves less time for the top's inputs
to reach a bank. The tree is that of top-final-08, built by the same tree
stage on the repaired RTL's placement; no cause within that stage was
found in this session. Mending it takes a new top layout and sign-off, and
it is listed in signoff/pending.

Other reports on these layouts: ``make port-slack`` (the ``prom_*`` inputs
narrowest, +0.091 ns of setup at slow func, and ``ahb_*`` outputs +0.155
ns), ``make check-antenna-strict`` on the top's GDS (one net at 200.5, of
the bank, none over 220), ``make handoff`` (23 files in its manifest),
``make images``.
