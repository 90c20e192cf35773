signoff-09: make signoff ends with both levels SIGNOFF PASS and every own check passing
=========================================================================================

``make signoff`` ran as one command on a checkout of commit 6e18e01, in
the build folder of the clean build of 2d2ce09 (bank-route-11,
top-final-05). It ran from 15:57 to 17:08 UTC (70 min 44 s), and no stage
was rebuilt: the log holds no "inputs changed". The bank's step is
signoff-08. The top's step, ``signoff run signoff/rci_top.toml -j 5
--record``, took 36 minutes::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 54 s
  PASS  electrical   19 of 19 items passed, 143 s
  PASS  slack        42 of 42 items passed, 146 s
  PASS  clocks       10 of 10 items passed, 391 s
  PASS  lvs          11 of 11 items passed, 611 s
  PASS  ir           2 of 2 items passed, 1536 s
  PASS  mutants      2 of 2 items passed, 2117 s
  PASS  drc          3 of 3 items passed, 2133 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

The own checks followed, and ``scripts/signoff_summary.py`` printed::

  rci_bank           SIGNOFF PASS  4 n/a, 30 pass
  rci_top            SIGNOFF PASS  3 n/a, 31 pass
  flat_timing        PASS          setup WNS +0.005 ns (slow func), TNS 0.000 ns, hold WNS +0.050 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements
  four_state         PASS          7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS          rci_bank PASS 2 chains of 1626 to 1627 flip-flops, 401 bits compared after each chain's length, rci_top PASS 8 chains of 2689 to 2689 flip-flops, 1600 bits compared ...
  tm2_spacing        PASS          0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         PASS          at slow and fast, func and shift (rci_bank, rci_top), worst 0.194 ns at u_tag1_forward.u_first_gate.u_cell/CLK (rci_bank slow func)
  ir_total           PASS          VDD 0.085% + 0.155% = 0.239%, VSS 0.062% + 0.143% = 0.205%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS          rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um in 6_final.odb
  latency            PASS          bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10, from build/signoff/rci_top/bench/run.test=latency.log
  budgets            PASS          every bank pin within its budget in the four placements, largest view-flat slack difference -0.332 ns at slow func u_bank0/req_valid, 60 rows over 50 ps ...
  make signoff: every level passed or is open, and every own check passed or is pending, logs in build/signoff/own

signoff/pending was empty throughout the run.

Flat timing
-----------

Each bank placement reads setup +0.130 ns at the slow corner in mode func,
the bank's own path from ``u_tag0_forward.take_first[0]`` to an SRAM input
of ``u_tag1``. The flat design's worst path is the top's::

  Startpoint: prom_cmd_ready (input port clocked by clk)
  Endpoint: u_promotion.g_entry[5].u_gate.u_cell (rising clock gating-check end-point clocked by clk)
                            3.215    3.215   clock network delay (propagated)
                            3.800    7.015 v input external delay
                                    10.069   data arrival time
                            2.078   10.588   clock network delay (propagated)
                                    10.074   data required time
                                     0.005   slack (MET)

With the bank's views, the top reads +0.235 ns on the same port group
(``make port-slack``). The flat reference of the input budget is the mean
clock arrival over every register of the die, which the banks' later
registers raise (doc/budgets.rst).

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS (ns)
     - hold WNS (ns)
   * - slow func
     - +0.005
     - +0.159
   * - fast func
     - +2.370
     - +0.050
   * - slow shift, fast shift
     - passed, TNS and THS 0
     - passed, TNS and THS 0

Budgets
-------

runs/signoff-09-budgets.rpt is the report of ``make check-budgets``, and
doc/budgets.rst gives its table (``scripts/budget_table.py``).

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07 (top-final-04)
     - signoff-09 (top-final-05)
   * - setup WNS, slow func (ns)
     - +0.323
     - +0.233
   * - hold WNS, fast (ns)
     - +0.035
     - +0.050
   * - cells (placed)
     - 45,628
     - 45,462
   * - cell area (um2)
     - 920,060
     - 919,834
   * - clock-pin slew at typical (ps)
     - 82.25
     - 104.17
   * - insertion delay at slow, clock skew (ns)
     - 
     - 2.844, 0.710
   * - workload power (mW)
     - 114.08
     - 114.45
