top-final-10: the top's final stage again, with scan_en's port buffer moved and the south banks' clocks delayed
==============================================================================================================

Budget conformance failed on the layout of top-final-09 (run signoff-13,
runs/signoff-13-budgets.rpt): 181 bank pins over their budgets, in three
groups. Flat timing of that layout, read path by path with sign-off's
extraction at slow and fast in mode func, showed two causes.

- ``scan_en``. Its port buffer ``input644`` stood at (1309, 926) um, 926 um
  north of the port at the south edge, where global placement had put it
  among the top's scan-enable pins. The scan branches to the banks and
  the buffer of the top's own loads were added at the south edge after
  placement, so the signal ran 926 um up to the buffer and back down
  again: 0.308 ns on the port net (0.228 pF), 0.276 ns in the buffer and
  0.081 ns on its output net (0.214 pF) at slow. scan_en reached
  ``u_bank0`` 1.540 ns after the input delay, against the 1.3 ns that the
  top's 4.3 ns outside the die leaves of the bank's 5.6 ns budget.
- The clock of the south banks. The top registers' mean arrival was
  3.220 ns at slow, and the banks' means 3.357, 3.369, 2.978 and
  3.134 ns (``u_bank0`` to ``u_bank3``; runs/signoff-13-clocks.rpt). The
  tree stage had left ``u_bank2`` and ``u_bank3`` 0.181 and 0.212 ns early,
  tapped on the clock port's net, with no later tap found. The top's
  return registers of ``u_bank2`` are clocked 0.283 ns after that bank's
  output registers at fast (path ``u_bank2/u_response.rsp_status[2]`` to
  ``u_crossbar.g_bank[2].u_port.ret_status[2]``, real hold slack
  +0.119 ns), and the ``scan_in*`` lockup latches are clocked by the top's
  tree, 0.400 ns after ``u_bank2``'s mean at slow.

Fix (commit 6ab0762, flow/rci_top/eco_global_route.tcl). Two procedures of
the top's ECO hook, run after the step's earlier edits and before its
repair:

- ``eco_scan_enable_port_buffer`` moves the port buffer of scan_en beside
  its port and legalizes it alone. Both of its nets are routed again.
- ``eco_delay_bank_clocks`` reads each bank's lead over the top registers'
  mean at slow from sign-off's extraction (the bank pin's clock arrival
  plus the bank's mean latency from its view session) and puts
  ``sg13g2_buf_8`` delay buffers ahead of the clock leaf of each bank whose
  lead is below 0.10 ns, one at a time, until it is at least 0.10 ns. A
  lead above 0.30 ns stops the step. The window is that in which every
  group of signoff-13 stays within its budget.

Only the top's final stage and views were rebuilt (``make
build/rci_top/views.done``, 16:47 to 17:13 UTC, 25 min 57 s with the
views); every earlier stage and the bank are those of top-final-08. The
step's log::

  eco before: setup 0.008 ns (TNS 0.000), hold 0.025 ns, slew violations 1, capacitance violations 0
  eco: port buffer input644 of scan_en at 1318.6 26.5 um, 22.7 um from its port
  eco: u_bank0 clocked +0.114 ns from the top registers' mean at slow, +0.036 ns at fast
  eco: u_bank1 clocked +0.127 ns from the top registers' mean at slow, +0.044 ns at fast
  eco: u_bank2 clocked -0.263 ns from the top registers' mean at slow, -0.115 ns at fast
  eco: u_bank2 behind 4 delay buffers, now +0.166 ns at slow, +0.070 ns at fast
  eco: u_bank3 clocked -0.108 ns from the top registers' mean at slow, -0.052 ns at fast
  eco: u_bank3 behind 3 delay buffers, now +0.189 ns at slow, +0.076 ns at fast
  eco predicted: setup 0.102 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 86 cells new, resized or moved, 168 nets routed again

The step reads a bank's lead about 0.02 ns below the flat figure of the
budget check (u_bank2: -0.263 against -0.242). It keeps the extraction of
the port buffer's two nets, which therefore read as before in its own
timing. The flow's final report of the result: setup +0.290 ns and hold
+0.043 ns (flow parasitics), 46,112 cells, 930,312 um2 of cells.

A probe of the same edits on the routed database of top-final-09, before
the hook was written, gave the same leads after each buffer.

Sign-off of this layout is signoff-14: SIGNOFF PASS and budget
conformance passed, but flat timing missed setup by 0.033 ns at slow func
on three input paths from ``prom_cmd_ready``, because the later bank
clocks move the flat design's mean clock arrival (runs/signoff-14.rst).
top-final-11 follows.
