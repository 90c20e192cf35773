top-final-09: the top's final stage again, with the lane 3 clock-gate enables widened
=======================================================================================

Sign-off of top-final-08 failed one setup endpoint at slow func by
0.034 ns, the enable of ``u_response_merge.g_lane[3].g_row[2]``'s clock
gate (runs/top-final-08.rst). The enables of that lane's eight clock gates
are driven from about 330 um away, and the ECO step's repair had left the
x1 driver of row 2 as it was, on a prediction of at least +0.102 ns.

Fix. The top's ECO hook (flow/rci_top/eco_global_route.tcl, commit
58175f5) widens each x1 driver of those eight enables to its x2 cell
before the repair, with ``replace_cell``, so that the step's own repair and
legalization take them in. Only the top's final stage and views are
rebuilt; every earlier stage and the bank are those of top-final-08.

The run (``make top-views``, 14:38 to 15:04 UTC; final stage 22 min, views
5 min)::

  eco before: setup 0.008 ns (TNS 0.000), hold 0.025 ns, slew violations 1, capacitance violations 0
  eco: eco_rst_delay25838 (sg13g2_dlygate4sd3_1) before the reset pins of u_reset_sync
  eco: _54926_ sg13g2_nor2_1 to sg13g2_nor2_2, enable of row 0 of lane 3
  eco: _54928_ sg13g2_nor3_1 to sg13g2_nor3_2, enable of row 2 of lane 3
  eco: _49355_ sg13g2_nor2_1 to sg13g2_nor2_2, enable of row 3 of lane 3
  eco: _54929_ sg13g2_nor2_1 to sg13g2_nor2_2, enable of row 4 of lane 3
  eco: _54930_ sg13g2_nor2_1 to sg13g2_nor2_2, enable of row 5 of lane 3
  eco: _54931_ sg13g2_nor3_1 to sg13g2_nor3_2, enable of row 6 of lane 3
  eco: _54932_ sg13g2_nor2_1 to sg13g2_nor2_2, enable of row 7 of lane 3
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.189 ns (clkbuf_0_u_write_ingress.g_queue\[1\].u_queue.head_clk/A)
  eco predicted: setup 0.102 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 78 cells new, resized or moved, 157 nets routed again

Row 1's driver was already sg13g2_nor2_2. The step's predicted worst
setup is unchanged, since another endpoint sets it
(``u_promotion.g_entry[0].data[26]``, +0.10 ns in the step's report). The flow's final report comes before the ECO step and is
that of top-final-08. Sign-off of this layout is signoff-13.
