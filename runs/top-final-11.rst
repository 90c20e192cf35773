top-final-11: the top's final stage again, with the inputs repaired against the die's mean
=========================================================================================

Flat timing of top-final-10 missed setup by 0.033 ns at slow func on
three registers of ``u_promotion`` fed from ``prom_cmd_ready``
(runs/signoff-14.rst). The top's SDC counts each input delay from the
register nearest the mean clock arrival of the layout that it times. The
ECO step and sign-off time the top with the banks' views, where that mean
is over the top's registers alone (3.220 ns at slow); flat timing of both
levels takes every register of the die (3.324 ns), and the banks' later
clocks of top-final-10 had raised it.

Fix (commit 024bed2). ``eco_flat_input_reference`` in the top's ECO hook
reads the func SDC again for the repair, with every maximum input delay
raised by the difference of the two means at slow, which it reckons from
the banks' leads and their register counts (the bank's netlist). The
shift SDC that the step reads after the repair sets the delays as they
are. Only the top's final stage and views were rebuilt (17:48 to 18:14
UTC).

The step's log::

  eco: 8536 top and 4 x 3253 bank registers, die mean +0.090 ns from the top registers' mean at slow
  eco: maximum input delays raised by 0.090 ns for the repair
  eco predicted: setup 0.027 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 92 cells new, resized or moved, 187 nets routed again

The repair found 9 endpoints under its 0.1 ns margin and stopped at
+0.027 ns on ``u_promotion.g_entry[0].data[26]`` (RSZ-0062, 5 cells
resized, 1 buffer, 3 pin swaps). The bank leads and the port buffer's
place came out as in top-final-10.

Checked before sign-off, on the views session's extraction of the result
(``scripts/flat_timing.sh`` and ``scripts/check_budgets.sh`` with that
netlist and SPEF):

- flat timing: FAIL, slow func setup -0.026 ns at the same endpoint, whose
  path is unchanged but for 7 ps: ``prom_cmd_ready``, 2.3 ns of select
  logic and buffers, then ``_40043_`` (sg13g2_a22oi_1, 0.294 ns) and
  ``_40044_`` (sg13g2_nand4_1 into 35 fF, 0.756 ns). Every other session
  passed (hold +0.048 ns at fast func).
- budget conformance: PASS.

The step read this endpoint 0.053 ns kinder than flat timing did. About
0.014 ns of that comes from the step's bank leads, which read about
0.02 ns below the flat ones; the rest (the reference register's clock
path and pessimism removal, the rerouted nets' estimates) was not taken
apart. The layout was not signed off: top-final-12 follows.
