bank-route-04: Metal5 over the SRAMs and the channel mouths
===========================================================

With the placement by row (bank-place-10) global routing still failed, now
with longer wires (2,880 mm against 1,965 mm) and the overflow at the east
ends of the SRAM rows::

  Metal3           96789         86922           89.81%            16 /  1 / 7178
  Total           459378        292596           63.69%            30 / 16 / 13695
  [ERROR GRT-0116] Global routing finished with congestion.

Horizontal tiles over the SRAMs showed no capacity, although the SRAMs
obstruct only Metal1 to Metal4. Removing the SRAM grid's Metal5 stripes
changed the Metal5 resource by 0.8%, while typing the SRAMs as core cells
raised it from 202,675 to 317,321. The global router treats the layer above
a macro's highest obstruction as blocked. The SRAMs are now typed as core
cells while the router plans and as blocks again before the database is
written (flow/rci_bank/global_route.tcl). Antennas are then repaired after
routing, because check_placement rejects a core cell outside the rows.
Overflow fell to 209.

What remained sat at the mouths of the channels, through which every wire
along a row passes, and in the tiles at the SRAMs' pin edges. A shift of the
router's tile grid (``-grid_origin``) changed nothing. Holding back less
room for detailed routing did:

.. list-table:: Global routing of the same tree, overflow
   :header-rows: 1

   * - layer adjustments, Metal2 / Metal3 / Metal4 / Metal5
     - 30 rounds
     - 50 rounds
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 209
     -
   * - 0.55 / 0.45 / 0.10 / 0.10
     - 126
     -
   * - 0.5 / 0.3 / 0.10 / 0.05
     - 13
     -
   * - 0.45 / 0.2 / 0.05 / 0.05
     - 7
     - 4

The last four nets were tie cells for SRAM test pins that the second
placement pass had left in the side column, and repair buffers in the side
column at the height of an SRAM row that drove pins in the channel above
it. The tie cells now go back under their pins after placement. A rule that
split every net of a side-column driver at a row's height removed the
second kind but cost 2.2 ns of setup at the tree, and was dropped. With the
tie cells in place three router seeds gave no overflow.

Two runs stopped on the flow itself. The buffers at the side column were
kept from repair, and the global-route repair then failed on them::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'row_buffer_25/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net bitmap_dout\[7\]

They are now released before global routing.
