top-route-02: extracted timing of the routed top and the clock net names
=========================================================================

The database of top-route-01 was taken through fill and the final report,
still on the provisional bank views, and timed with its extracted SPEF by
flow/common/report_timing.tcl. The reader dropped the parasitics of 39
clock nets::

  [WARNING STA-1652] .../6_final.spef line 166593, pin clknet_0_u_host_ingress.skid_clk_split_0:22 not found.
  [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

Every one of them was a net made by script with the same name as the
buffer that drives it: the macro branches of flow/rci_top/cts.tcl, which
use ``clock_buffer``, and the nets that ``split_clock_fanout`` splits off.
The SPEF name map then holds the name twice, and a node of the net
(``name:22``) is read as a pin of the instance. The branches to the banks
were among them, so their wire delay was missing from the report.

flow/rci_top/global_route.tcl now renames each net that shares its name
with an instance (``_net`` appended) before routing. The same database
with the nets renamed, extracted and read back, gave no warning. The bank
makes its SRAM branch and its split nets with the same two procedures.

A second run from the tree onward took the renaming, and repeaters every
600 um in place of 400 on the bank branches, which brought the north banks
from 0.242 and 0.389 ns to 0.213 and 0.310 ns behind the top registers'
mean. It routed to the final database as below.

.. list-table:: Top on the provisional bank views, slow setup and fast hold
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - global route, after repair
     - +0.027
     - +0.050
     - 0
   * - detailed route
     -
     -
     - 22,789 after the first pass, 0 after the sixth
   * - antenna repair after routing
     -
     -
     - 15, 3, 2, then 0, each routed clean
   * - final, extracted
     - +0.132
     - +0.025
     - 0

Detailed routing with its three antenna rounds took 42 minutes. The final
database holds 45,089 cells (911,547 um2, 56.4% of the core less the
macros) and 65,434 fill cells. The flow's own drop estimate, fed at every
TopMetal2 strap, was 4.84 mV on VDD. No GDS was written, because the
routed bank's GDS did not exist yet. Clock slew, the port-register skew
and the sign-off checks were not run on this database.
