top-final-12: the top's final stage again, with the promotion entries' clock gates delayed
========================================================================================

On top-final-11 the ECO step's repair could not move
``u_promotion.g_entry[0].data[26]`` past +0.027 ns with the inputs counted
from the die's mean, and flat timing read -0.026 ns there
(runs/top-final-11.rst). The path from ``prom_cmd_ready`` runs through
about 3.7 ns of select logic, buffers and the entry's 4-to-1 mux at slow;
the queue's eight entries are clocked through clock gates whose outputs
reached the registers at about 3.02 ns, 0.20 ns before the top registers'
mean. Flat, the worst path from an entry register had +1.51 ns of setup
slack (``g_entry[0].data[22]`` to ``u_promotion.stage_state[28]``), and
the entries load from each other under the same gates.

Fix (commit 39bbb9b). ``eco_delay_promotion_gates`` in the top's ECO hook
puts one ``sg13g2_buf_8`` ahead of the clock pin of each entry's clock
gate, before the input reference is raised and the repair runs. Only the
top's final stage and views were rebuilt (``make
build/rci_top/views.done``, 18:17 to 18:40 UTC, 22 min 37 s).

The step's log::

  eco: u_bank2 behind 4 delay buffers, now +0.166 ns at slow, +0.070 ns at fast
  eco: u_bank3 behind 3 delay buffers, now +0.189 ns at slow, +0.076 ns at fast
  eco: clock gate of promotion entry 0 behind a delay buffer, GCLK 2.991 to 3.098 ns at slow
  eco: clock gate of promotion entry 6 behind a delay buffer, GCLK 2.930 to 3.032 ns at slow
  eco: 8536 top and 4 x 3253 bank registers, die mean +0.087 ns from the top registers' mean at slow
  eco: maximum input delays raised by 0.087 ns for the repair
  eco predicted: setup 0.113 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 104 cells new, resized or moved, 203 nets routed again

Each gate's output came 0.100 to 0.107 ns later at slow. The repair found
one endpoint under its setup margin and 74 under its hold margin, for
which it inserted 34 hold buffers. The flow's final report of the result:
setup +0.274 ns and hold +0.043 ns (flow parasitics), 46,130 cells,
930,664 um2 of cells.
