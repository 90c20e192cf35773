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

Own checks
----------

``scripts/signoff_summary.py`` printed, after the own checks (22:45:09 to
23:03:32 UTC). Its rci_bank line reads the bank's log of signoff-10::

  rci_bank           SIGNOFF PASS  4 n/a, 30 pass
  rci_top            SIGNOFF PASS  3 n/a, 31 pass
  flat_timing        PASS          setup WNS +0.119 ns (slow func), TNS 0.000 ns, hold WNS +0.032 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements
  four_state         PASS          7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS          rci_bank PASS 2 chains of 1626 to 1627 flip-flops, 401 bits compared after each chain's length, rci_top PASS 8 chains of 2689 to 2689 flip-flops, 1600 bits compared after each chain's length
  tm2_spacing        PASS          0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         PASS          at slow and fast, func and shift (rci_bank, rci_top), worst 0.194 ns at clkbuf_0_u_completion_ingress.g_queue[0].u_queue.g_entry[27].entry_clk/A (rci_top slow func)
  ir_total           PASS          VDD 0.076% + 0.134% = 0.210%, VSS 0.062% + 0.128% = 0.190%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS          rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um in 6_final.odb
  latency            PASS          bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10, from build/signoff/rci_top/bench/run.test=latency.log
  budgets            PASS          every bank pin within its budget in the four placements, largest view-flat slack difference -0.338 ns at slow func u_bank0/req_valid, 60 rows over 50 ps; report in build/signoff/own/budgets/budgets.rpt
  make signoff: every level passed or is open, and every own check passed or is pending, logs in build/signoff/own

On the layout of top-final-06 the same checks had
failed flat timing alone, at -0.006 ns of removal in fast shift on the same
``rst_n`` path that sign-off had shown.

Flat timing
-----------

``make check-flat-timing`` per placement and session (WNS and TNS of setup,
WNS and THS of hold, ns)::

  slow func   u_bank0..3  setup +0.155 / 0.000  hold +0.183 / 0.000   (each placement)
  slow func   all         setup +0.119 / 0.000  hold +0.182 / 0.000
  slow shift  u_bank0..3  setup +17.122, +16.935, +16.821, +17.203 / 0.000  hold +0.183 / 0.000
  slow shift  all         setup +16.147 / 0.000  hold +0.182 / 0.000
  fast func   u_bank0..3  setup +2.618, +2.612, +2.620, +2.672 / 0.000  hold +0.059 / 0.000
  fast func   all         setup +2.406 / 0.000  hold +0.032 / 0.000
  fast shift  u_bank0..3  setup +18.969, +18.988, +18.856, +18.969 / 0.000  hold +0.059 / 0.000
  fast shift  all         setup +18.856 / 0.000  hold +0.032 / 0.000

The worst path of each placement at slow func is the bank's own, from the
u_bitmap SRAM to its read register (u_bank0 shown; the same +0.155 ns in
each placement)::

  Startpoint: u_bank0/u_bitmap.u_macro
  Endpoint: u_bank0/u_bitmap_forward.read_data[12]$_DFF_PN0_
                            2.805    2.805   clock network delay (propagated)
                                    11.012   data arrival time
                            3.102   11.612   clock network delay (propagated)
                                    11.167   data required time
                                     0.155   slack (MET)

The flat design's worst path is the top's::

  Startpoint: prom_cmd_ready (input port clocked by clk)
  Endpoint: u_promotion.g_entry[0].data[12]$_DFF_PN0_
                            3.202    3.202   clock network delay (propagated)
                            3.800    7.002 v input external delay
                                    10.436   data arrival time
                            2.639   11.149   clock network delay (propagated)
                                    10.555   data required time
                                     0.119   slack (MET)

With the bank's views the top reads +0.349 ns on the ``prom_*`` inputs
(``make port-slack``). The largest difference between the view and the
flat slack at a bank pin is -0.338 ns, at ``u_bank0/req_valid`` at slow
func (runs/signoff-11-budgets.rpt).

runs/signoff-11-clocks.rpt is the report of ``make clock-report`` (163 s):
insertion delay, skew, SRAM clock lead of every SRAM in each placement,
clock-network slew and tree cells of both levels and the flat design.
