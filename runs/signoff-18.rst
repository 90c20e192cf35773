signoff-18: the top's sign-off and every own check on top-final-14
==================================================================

``signoff run signoff/rci_top.toml -j 5 --record`` on a clean clone of
commit da92e0e, whose flow and views are those of b7081a4 (top-final-14;
the commit after b7081a4 changes only documents and run records), with the
bank's sign-off of signoff-16 in place. It ran from 03:35 to 04:20 UTC with
nothing else on the machine, and ended SIGNOFF PASS with 31 checks passed.
It repeats signoff-17, which the end of a session stopped before its DRC
and LVS checks ended.

Sign-off, the slowest checks and the verdict::

  PASS  slack        42 of 42 items passed, 352 s
  PASS  power        3 of 3 items passed, 932 s
  PASS  lvs          11 of 11 items passed, 1173 s
  PASS  bench        14 of 14 items passed, 1403 s
  PASS  coverage     3 of 3 items passed, 1407 s
  PASS  ir           2 of 2 items passed, 1500 s
  PASS  gatesim      22 of 22 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 2638 s
  PASS  drc          3 of 3 items passed, 2768 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

The times are from the run's start; the checks run side by side on 5 jobs.
The DRC check ended last, at 2,768 s (1,951 s on signoff-15, release
1.0.1's top; 1,340 s in the release run of release 1.0.2). On signoff-17,
beside other runs, the DRC deck's parts had run for over 2 h when the
session ended. Why the DRC check ends at such different times was not
looked into.

The own checks then ran from the same clone by their make targets, in three
sequences side by side (04:20 to 04:36 UTC), and the recipe's summary
(``scripts/signoff_summary.py``) read their status files with the two
sign-off logs::

  rci_bank           SIGNOFF PASS  4 n/a, 30 pass
  rci_top            SIGNOFF PASS  3 n/a, 31 pass
  flat_timing        PASS          setup WNS +0.155 ns (slow func), TNS 0.000 ns, hold WNS +0.041 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements
  four_state         PASS          7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS          rci_bank PASS 2 chains of 1626 to 1627 flip-flops, rci_top PASS 8 chains of 2694 to 2695 flip-flops
  tm2_spacing        PASS          0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         PASS          worst 0.190 ns at clkbuf_0_u_admission.g_admitted[0].entry_clk/A (rci_top slow func)
  ir_total           PASS          VDD 0.076% + 0.126% = 0.201%, VSS 0.062% + 0.149% = 0.211%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS          rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um in 6_final.odb
  latency            PASS          bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10
  budgets            PASS          every bank pin within its budget in the four placements, largest view-flat slack difference -0.311 ns at slow func u_bank2/req_valid

  make signoff: every level passed or is open, and every own check passed or is pending

(Lines shortened.) ``make clock-report`` and ``make port-slack`` ran after
them. The budget report and the clock report below their headers are the
same, byte for byte, as those of signoff-17 (runs/signoff-17-budgets.rpt
and runs/signoff-17-clocks.rpt), which ran on the same extraction, and the
port slack table is the one in doc/budgets.rst. The stricter antenna deck
ran on the same GDS in signoff-17 (worst 200.5) and was not run again.

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15 (release 1.0.1)
     - signoff-18
   * - setup WNS, slow func / hold WNS, fast (ns)
     - +0.161 / +0.045
     - +0.293 / +0.041
   * - workload power (mW)
     - 115.44
     - 115.05 (macros 74.47, clock 15.23)
   * - IR drop of the top, worst rail (sign-off)
     - 0.174%
     - 0.149% (1.785 mV)
   * - RTL lines / branches covered
     - not read
     - 100% / 99.7%
   * - mutants caught, all / control
     - not read
     - 100% / 90%
   * - clock-pin slew at typical (ps)
     - 95.81
     - 98.86
   * - top register clock skew, slow (ns)
     - 0.654
     - 0.775
   * - port skew (ns)
     - 0.355
     - 0.419
   * - placed cells of the top / of every level
     - 46,130 / not read
     - 46,408 / 86,611

"Not read" marks a figure that was not taken from signoff-15's report when it was recorded.

The two control mutants that survive are those of signoff-17: the heat
read enable of ``u_bank3.u_request`` stuck at 1 (93) and the halving flag
of ``u_admission`` without its reset (97). tb/README.rst gives, for each,
the reasoning by which it changes no output of ``rci_top``; the sign-off's
proof did not settle either within its time.
