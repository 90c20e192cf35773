top-synth-02: rci_top with 32 table entries, and the arms again
================================================================

The same commit (7b64de1) doubled the completion queues and widened the
crossbar's table counters. Top synthesis gives 39,245 cells: 4 banks, 2
SRAMs, 7,023 ABC buffers and 32,216 other standard cells with 637,600 um2 and
8,502 flip-flops. The completion ingress grew from 46,700 to 94,000 um2. With
scan, tie cells and 15% for tree and repair the projection is 879,000 um2.

The wider banks (bank-synth-02) add 401 um to the width of the die, so the band no
longer has to grow as tall, and the plan's south arm of 160 um meets the
aspect ratio again:

.. list-table::
   :header-rows: 1

   * - bank
     - band (um)
     - south arm (um)
     - die (um)
     - aspect ratio
   * - 16 entries (top-synth-01)
     - 574.56
     - 300.00
     - 2,244.96 x 2,577.96
     - 1.148
   * - 32 entries
     - 604.80
     - 160.32
     - 2,506.56 x 2,608.20
     - 1.041

The cross then holds the projection at 64.9%. The north arm stays a plain
channel of at most 40 um, and the side strips are 60.48 um. The top places
at +0.011 ns (top-place-04), with the worst path from ``prom_cmd_ready``
through the promotion queue's shift control, and every bank port within the
budgets of top-place-02.
