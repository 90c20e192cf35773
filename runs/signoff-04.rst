signoff-04: make signoff from end to end, the levels one after the other
=========================================================================

``make signoff`` ran on the flow of commit cdcd65f. It rebuilt the top
from its floorplan on the bank of bank-route-09 (run top-final-03, 02:57
to 04:29), then ran ``signoff run --record`` on five jobs for the bank
(04:29 to 04:45) and the top (04:45 to 05:19), then the own checks (05:19
to 05:27).

The bank ended::

  SIGNOFF PASS rci_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=3.7453e+05 ... power_mw=17.217 period_ns=8.51 setup_slack_ns=0.086472 hold_slack_ns=0.051861 timed_endpoints=23369

A run of the bank alone on four jobs, into a folder of its own, had given
the same verdict before the top was built (29 passed, ``record`` among
them, since that run wrote no figures).

The top ended::

  FAIL  clocks       8 of 10 items passed, 576 s
          fail slew/func/typ_1p20V_25C: 157.55 ps (at most 150), u_crossbar.g_bank[2].u_port.u_host_queue.count[2]$_DFFE_PN0P_/CLK; 1 of 8510 pins over
          fail slew/shift/typ_1p20V_25C: 157.55 ps (at most 150), u_crossbar.g_bank[2].u_port.u_host_queue.count[2]$_DFFE_PN0P_/CLK; 1 of 8510 pins over
  SIGNOFF FAIL rci_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
  figures: ... cell_area_um2=9.1098e+05 ... power_mw=112.43 period_ns=8.51 setup_slack_ns=0.21991 hold_slack_ns=0.012882 timed_endpoints=61129

Every other check of the top passed, DRC (2,023 s) and LVS (731 s) among
them, and the levels check, now that the bank passes. The flip-flop's
clock pin hangs on an inner net of the tree, ``clknet_6_10_0_clk_regs``:
one ``sg13g2_buf_8`` drives 217 fF of wire, three leaf buffers, a load
inverter and two flip-flops (253 fF in all). No stage of the flow holds
clock-path slew to the 150 ps of the specification: the SDCs set no
clock-path limit, and the tree and the repairs work to Liberty's limit.
The item stands in signoff/pending.

The own checks::

  flat_timing        FAIL (pending)  in 1 of 4 corner and mode sessions, setup WNS -0.086 ns (slow func), TNS -4.053 ns, hold WNS +0.039 ns (fast func)
  four_state         PASS            7 control outputs known over 704 cycles from the first edge in reset, quiet in reset and ready after the sweep
  scan_shift         PASS            rci_bank PASS 2 chains of 1626 to 1627 flip-flops, rci_top PASS 8 chains of 2689 to 2689 flip-flops
  tm2_spacing        PASS            0 violations of 5.0 um beside TopMetal2 lines wider than 5.0 um over runs above 50.0 um, in 2 layouts
  clock_slew         N/A             no SDC in constraints sets set_max_transition -clock_path
  ir_total           PASS            VDD 0.119% + 0.135% = 0.254%, VSS 0.070% + 0.128% = 0.198%, limit 3.0% a rail and 1.5% a level
  floorplan_targets  PASS            rci_bank utilization 60.2% in 6_final.odb, rci_top aspect ratio 1.013, widest plain channel 39.36 um
  latency            PASS            bank0=9 bank1=9 bank2=9 bank3=9 cycles, limit 10

Flat timing passed in three placements (slow func setup +0.072, +0.049 and
+0.054 ns in u_bank0, u_bank1 and u_bank3) and failed in u_bank2, on
scan_en from the top's port to the bank's scan-enable pins::

  scan_en (in)                                  7.337   (4.300 ns after the reference clock at 3.030 ns)
  fanout23615/X (sg13g2_buf_2)                  8.736
  u_bank2/input968/X (sg13g2_buf_1)             8.977
  u_bank2/place9590/X (sg13g2_buf_1)           10.683
  u_bank2/u_table.gen_entry[27].u_entry.tag[3]$_DFF_PN0_/SCE   10.690, required 10.605: -0.086 ns

The top alone, timed with the bank's view, reads +0.243 ns at u_bank2's
scan_en pin (sign-off's slow func timing of the top), and the bank alone
meets its own scan_en budget, so the view reads this path 0.33 ns better
than the flat design does. The cause was not found in this run. The miss replaces the flat-timing
row in signoff/pending. The summary ended ``make signoff: FAIL rci_top``
on the level that ended SIGNOFF FAIL.
