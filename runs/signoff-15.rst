signoff-15: the top's sign-off and every own check on top-final-12
=================================================================

``signoff run signoff/rci_top.toml -j 5 --record`` on a clean clone of
commit 7fb4e4b (views of top-final-12), 19:07 to 19:40 UTC (32 min 38 s),
with the bank's sign-off of signoff-12 in place (bank-route-12, SIGNOFF
PASS with 30 passed). The own checks ran from the same clone by their make
targets, one after the other, as the ``make signoff`` recipe runs them:
flat timing, four-state, scan shift, TopMetal2 spacing, clock slew,
floorplan targets and budgets once the top's parasitics check had passed
(19:15 to 19:28 UTC), IR drop and latency after the report was finished.
The recipe's summary script then read their status files and both levels'
logs, with signoff/pending empty (commit 32117ea). ``make clock-report``,
``make port-slack``, ``make images`` and the stricter antenna deck on the
top's GDS ran beside them.

Sign-off::

  PASS  slack        42 of 42 items passed, 237 s
  PASS  lvs          11 of 11 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1858 s
  PASS  drc          3 of 3 items passed, 1951 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

Setup +0.161 ns (slow func), hold +0.045 ns (fast func), 115.44 mW on the
workload, 46,130 cells, 930,664 um2 of cells, clock-pin slew 95.81 ps at
typical, port-register skew 0.355 ns at slow (limit 0.5 ns), IR drop
0.174% at the top.

The summary::

  check              verdict       figure
  rci_bank           SIGNOFF PASS  4 n/a, 30 pass
  rci_top            SIGNOFF PASS  3 n/a, 31 pass
  flat_timing        PASS          setup WNS +0.083 ns (slow func), TNS 0.000 ns, hold WNS +0.045 ns (fast func), THS 0.000 ns at slow and fast, func and shift, four bank placements
  four_state         PASS          7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS          rci_bank PASS 2 chains of 1626 to 1627 flip-flops, 401 bits compared after each chain's length, rci_top PASS 8 chains of 2692 to 2693 flip-flops, 1606 bits compared after each chain's length
  tm2_spacing        PASS          0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         PASS          at slow and fast, func and shift (rci_bank, rci_top), worst 0.188 ns at clkbuf_0_u_write_ingress.g_queue[1].u_queue.head_clk/A (rci_top slow func)
  ir_total           PASS          VDD 0.076% + 0.174% = 0.250%, VSS 0.062% + 0.134% = 0.195%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS          rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um in 6_final.odb
  latency            PASS          bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10, from build/signoff/rci_top/bench/run.test=latency.log
  budgets            PASS          every bank pin within its budget in the four placements, largest view-flat slack difference -0.128 ns at slow shift u_bank2/req_tag[30], 37 rows over 50 ps; report in build/signoff/own/budgets/budgets.rpt

  make signoff: every level passed or is open, and every own check passed or is pending, logs in build/signoff/own

Budget conformance in full is runs/signoff-15-budgets.rpt, and the clock
tree figures are runs/signoff-15-clocks.rpt. The banks' registers come
0.163, 0.148, 0.216 and 0.235 ns after the top registers' mean of
3.212 ns at slow (u_bank0 to u_bank3); die skew 0.845 ns, the top's own
0.654 ns (its latest register is a promotion entry's, at 3.511 ns).

Port slack with the bank's views (``make port-slack``), mode func: inputs
setup +0.203 ns at ``prom_*``, the narrowest; inputs hold +0.102 ns at
``ahb_*``; outputs setup +0.160 ns at ``ahb_*``; outputs hold +0.160 ns at
``prom_*``.

The stricter antenna deck on the top's GDS (14 min 22 s)::

  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5

This is not one ``make signoff`` command: the top's final stage was
rebuilt twice after the first sign-off of these bank views, and the views
must be committed after the build that writes them.
