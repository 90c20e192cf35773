top-final-07: the top's final stage again, with a delay cell before the reset synchronizer
=========================================================================================

The layout of top-final-06 failed sign-off on one item: removal in mode
shift from ``rst_n`` to the two stages of ``u_reset_sync``, by 0.200 ns at
slow, 0.126 ns at typical and 0.087 ns at fast (``make signoff`` on
1d320f3; every other check of the top passed, 30 in all). The project's
flat timing read the same path at -0.006 ns in fast shift. In mode shift
the SDC times ``rst_n`` against clk at its minimum input delay of 0.1 ns;
the func SDC false-paths hold from it.

Cause. The ECO step reads the shift SDC over the func one in one session,
so the func SDC's ``set_false_path -hold -from [get_ports rst_n]`` stays
in force in its view of mode shift. Its shift hold repair read +0.050 ns
and saw nothing to repair. top-final-05 passed the same check with the
same step; its clock arrival at the synchronizer was earlier.

Fix. The top's final stage reads a hook of its own,
flow/rci_top/eco_global_route.tcl, which puts an sg13g2_dlygate4sd3_1
between rst_n's input buffer and the two stages' reset pins (about 0.54 ns
at slow and 0.24 ns at fast by the Liberty). Only the top's final stage and
views are rebuilt; eco.tcl itself is an input of the bank's final stage too,
and changing it would have rebuilt both levels. Five commits led there:

- 57ab6a5 switched recovery and removal checks on in the ECO session. Its
  log read the same shift hold of +0.050 ns: the checks were already on,
  and the false path was the cause. The run was stopped.
- 19e2f06 added the cell by editing the database before the step's
  estimates. estimate_parasitics stopped with EST-0005 on the new net.
- 77688c6 closed and reopened the incremental global routing over the edit.
  repair_design then stopped with RSZ-0074 on another net (place16582's).
- fe94be2 inserted the cell with insert_buffer where the step buffers
  macro outputs, after the detailed placer is set up. Its check took the
  cell by name, and insert_buffer adds a number to the name given, so the
  check stopped the run.
- 00dbabe takes the cell from insert_buffer's result. This run.

The run (``make top-views`` in a copy of the build folder of
top-final-06, 21:42:20 to 22:08:40 UTC; final stage 20 min 16 s, views
6 min 4 s)::

  eco: eco_rst_delay24610 (sg13g2_dlygate4sd3_1) before the reset pins of u_reset_sync
  eco before: setup 0.281 ns (TNS 0.000), hold 0.019 ns, slew violations 1, capacitance violations 0
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.194 ns (clkbuf_0_u_admission.g_miss\[1\].entry_clk/A)
  eco predicted: setup 0.281 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup -17.448 ns (TNS -129261.651), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 39 cells new, resized or moved, 79 nets routed again
  eco: antenna round 0 added 1 cells
  eco: antenna round 1 added 0 cells

The final report of the flow (its own extraction): setup +0.498 ns, hold
+0.143 ns at slow and +0.033 ns at fast, 45,320 standard cells with fill
excluded, 916,631 um2.

The step's view of mode shift still holds the func SDC's exceptions; the
reset cell is a repair by hand for the one path that sign-off showed.
