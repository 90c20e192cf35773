signoff-17: the top's sign-off and every own check on top-final-14
=================================================================

``signoff run signoff/rci_top.toml -j 5 --record`` on a clean clone of
commit b7081a4 (views of top-final-14), from 00:16 UTC, with the bank's
sign-off of signoff-16 in place. When this record was written (02:55
UTC) 27 checks had passed and none had failed, but the DRC and LVS checks
had not ended: the DRC deck's extra3 part had run for over an hour, and
extra1 and extra2 for 1 h 54 min each, where the whole DRC check took 33
min on signoff-15. The machine was also running the bank's sign-off, the
own checks, the stricter antenna deck and continuous integration for part
of that time. The run ends with the session, so the top is not signed off
on this layout in this record.

The own checks ran from the same clone by their make targets, one after the
other, as the ``make signoff`` recipe runs them: flat timing, four-state,
scan shift, TopMetal2 spacing, clock slew, floorplan targets and budgets
once the top's parasitics check had passed (00:23 to 00:44 UTC). IR drop
per rail and latency read the top's finished sign-off report, so they did
not run. ``make clock-report``, ``make port-slack``, ``make images`` and
the stricter antenna deck on the top's GDS ran beside them, and so did
continuous integration from a clean clone of the same commit.

Sign-off::

  PASS  crossings    4 of 4 items passed, 175 s
  PASS  slack        42 of 42 items passed, 291 s
  PASS  bench        14 of 14 items passed, 1141 s
  PASS  power        3 of 3 items passed, 1532 s
  PASS  ir           2 of 2 items passed, 1848 s
  PASS  gatesim      22 of 22 items passed, 1856 s
  PASS  mutants      2 of 2 items passed, 8462 s

The own checks::

  flat_timing: slow func all setup WNS +0.155 ns TNS 0.000 ns, hold WNS +0.148 ns THS 0.000 ns
  flat_timing: fast func all setup WNS +2.401 ns TNS 0.000 ns, hold WNS +0.041 ns THS 0.000 ns
  budgets: PASS every bank pin within its budget in the four placements, largest view-flat slack difference -0.311 ns at slow func u_bank2/req_valid
  four_state: PASS 7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift: PASS rci_bank PASS 2 chains of 1626 to 1627 flip-flops, rci_top PASS 8 chains of 2694 to 2695 flip-flops
  clock_slew: PASS rci_top slow func: 15899 clock pins, worst 0.190 ns at clkbuf_0_u_admission.g_admitted[0].entry_clk/A
  floorplan_targets: PASS rci_bank utilization 61.4% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um
  tm2_spacing: PASS 0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5

.. list-table:: signoff-15 (top-final-12) against signoff-17 (top-final-14)
   :header-rows: 1

   * - figure
     - signoff-15
     - signoff-17
   * - top setup, slow / hold, fast (ns)
     - +0.161 / +0.045
     - +0.293 / +0.041 (timing reports)
   * - flat setup, slow func / hold, fast func (ns)
     - +0.083 / +0.045
     - +0.155 / +0.041
   * - narrowest bank pin budget margin (ns)
     - 0.077 (``scan_in*``, u_bank0, slow)
     - 0.065 (``rsp_*`` hold, u_bank3, fast)
   * - top registers' mean clock arrival, slow / fast (ns)
     - 3.212 / 1.360
     - 3.107 / 1.310
   * - top's own skew, die skew, slow (ns)
     - 0.654, 0.845
     - 0.775, 0.932
   * - ``ahb_*`` output setup, slow func (ns)
     - +0.160
     - +0.334
   * - workload power (mW)
     - 115.44
     - not read (power check passed)

signoff-18 ran the top's sign-off again to the end on the same layout, alone on
the machine (runs/signoff-18.rst).
