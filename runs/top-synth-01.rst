top-synth-01: first synthesis of rci_top
========================================

The first synthesis of the top RTL (commit 0d570e3), with the banks as black
boxes, gave 37,681 cells: 4 banks, 2 SRAMs, 6,771 ABC buffers and 30,904
other standard cells with 601,960 um2 and 7,974 flip-flops::

  37681 9.59E+05 cells
   5792  4.2E+04   sg13g2_buf_1
   7974 3.91E+05   sg13g2_dfrbpq_1
  Chip area for module '\rci_top': 959345.165600

This is about twice the requirement's estimate of 16,000 cells, and the
crossbar alone has 247,000 um2. With scan, tie cells and 15% for tree and
repair the projection is 829,000 um2.

The plan's cross, a band of about 340 um and a south arm of about 160 um,
has about 640,000 um2 beside the count-min SRAMs, room for about
415,000 um2 of cells at 65%, half the projection. Every arm was therefore
sized again from its contents, under the specification's aspect ratio of at
most 1.2:

.. list-table::
   :header-rows: 1

   * - cross
     - band (um)
     - south arm (um)
     - die (um)
     - aspect ratio
   * - plan
     - 340
     - 160
     - 2,300 x 2,480
     - 1.08, too small for the logic
   * - plan's arm, band from the area
     - 683
     - 160
     - 2,105 x 2,686
     - 1.28
   * - sized from synthesis
     - 574.56
     - 300
     - 2,244.96 x 2,577.96
     - 1.148

The north arm stays a plain channel of at most 40 um. The RTL owners may
want to know that the crossbar and the response merge, not the banks, now set
the die size.
