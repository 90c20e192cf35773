bank-synth-01: first synthesis of rci_bank
==========================================

The first synthesis of the bank RTL (commit 25000b0) with ABC_AREA = 1 at
the slow corner gave 9,113 cells, of which 4 are SRAMs and 699 are buffers
that ABC inserted and the floorplan step removes::

  9113 7.67E+05 cells
  2052 1.01E+05   sg13g2_dfrbpq_1
    48  1480.55   sg13g2_slgcp_1
  Chip area for module '\rci_bank': 766948.411300

Without those buffers the bank has 8,410 standard cells and 157,800 um2 of
them, against the requirement's estimate of about 14,000 cells. The floorplan
step then adds 881 tie cells for the SRAMs' test and mask pins.

The plan's first outline of 1,070 x 1,070 um would leave 544,000 um2 beside
the SRAMs, and the projected 223,100 um2 of cells after scan, tree and repair
would fill only 41% of it, against the specification's 56%. The outline was
sized from this area instead (doc/floorplan.rst):

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core less SRAMs (um2)
     - projected utilization
   * - plan
     - 1,070 x 1,070
     - 544,000
     - 41%
   * - sized from synthesis
     - 967.68 x 997.92
     - 347,888
     - 64%

The stack of SRAMs and channels fixes the height, so the width took the
change. The figures rest on synthesis only. The utilization of the routed
bank is not yet measured.
