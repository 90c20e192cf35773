bank-place-05: keeping the bank's logic out of the channels
===========================================================

After bank-route-01 each attempt below changed the placement so that no
wire has to cross an SRAM row west of the side column. Each was judged on
placed timing, which only tells the truth once the wires follow the side
column, and then at the tree.

Buffers at the side column alone (bank-place-05). Every net with pins in
two bands was given a buffer at the side column's edge for each band but
the driver's (flow/rci_bank/rows.tcl). The real detour then showed in
timing, through bucket-update logic that the placer had spread over three
channels::

  1    0.215    2.734    2.063    7.788 ^ _11218_/Y (sg13g2_nor2_1)
  2    0.177    0.307    1.253    9.040 ^ row_buffer_21/X (sg13g2_buf_4)
                                   -11.322   slack (VIOLATED)

Moving the 801 cells that joined two bands to the side column's edge
(bank-place-06) left -8.263 ns, because the logic between them stayed in
the channels.

Fences (bank-place-07 and -08). The cells of each row's cones were fenced
into its channel, and the rest into the side column and the main strip. A
cell belongs to a row when every register and SRAM pin that its fan-out
reaches is that row's. The global placer then failed in both forms::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.
     214300 |   0.9899 |  7.869940e+06 |   -0.00% |  2.83e+29 |

The unfenced cells never spread (overflow 0.99 throughout), and the second
run was stopped after 214,300 iterations.

Sorting after placement (bank-place-09). The side's cells found in the
channels were mirrored into the side column after global placement. This
gave -4.208 ns placed, and after the tree repair strung 92 rebuffer cells
along one path (-5.492 ns, -2.960 ns with the chains taken out).

Two passes (bank-place-10). Global placement first runs with the channels
and the heat pocket blocked, so that every cell lands in the side column
or the main strip. A second, incremental pass holds the side's cells and
places the rows' own cells, which are then free to enter the channels. The
buffers at the side column's edge catch the nets that still cross a row
(85 at placement), and chains of rebuffer cells are removed after each
repair.

The side column holds about 262,000 um2 of cells before repair, against
43,000 um2 for the four rows, so the bank was widened by 72 um (150 sites)
to keep the side column and the main strip near 68% after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - placed WNS (ns)
     - WNS after the tree (ns)
   * - bank-place-04, stock placement
     - 1,168.32 x 997.92
     - -0.012, straight wires across rows
     -
   * - bank-place-05, buffers at the side column
     - 1,168.32 x 997.92
     - -11.322
     -
   * - bank-place-06, crossing cells moved
     - 1,168.32 x 997.92
     - -8.263
     -
   * - bank-place-07 and -08, fences
     - 1,240.32 x 997.92
     - global placement failed
     -
   * - bank-place-09, sorted after placement
     - 1,240.32 x 997.92
     - -4.208
     - -2.960
   * - bank-place-10, two passes
     - 1,240.32 x 997.92
     - -0.177
     - +0.015
