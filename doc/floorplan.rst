Fengcheng-RCI floorplan
=======================

The die is four placements of the bank partition ``rci_bank`` around a cross
of top-level logic. Each bank stacks its four SRAMs as rows with their pin
edges toward its own pins, and each bank's pins and SRAM pin edges face the
hub at the centre of the cross. The scripts in flow/ derive every position
below from the macro sizes, which they read from the database, and from the
widths in each level's config.mk. The figures are from synthesis and from the
placed databases (``make bank-place top-place``). The top was placed against
views of the placed bank, so its figures are estimates until the routed bank
exists.

Bank partition
--------------

Macro placement
~~~~~~~~~~~~~~~

The SRAMs are stacked from the pin side upward, tags nearest, then heat, then
bitmap. All are in orientation R0, which puts their pin edge to the south,
and all end at the same east edge, where the side column joins the rows. The
two-port SRAM is 99 um narrower than the others, and the pocket that this
leaves at the west end of the heat row is open to cells and to upright wires.

.. list-table:: Bank macros (core origin at 4.80, 3.78 um)
   :header-rows: 1

   * - instance
     - SRAM
     - size (um)
     - orientation
     - lower left (um)
   * - ``u_tag0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0
     - 4.80, 83.16
   * - ``u_tag1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0
     - 4.80, 313.74
   * - ``u_heat``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - R0
     - 103.68, 544.32
   * - ``u_bitmap``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0
     - 4.80, 805.14

Each macro has a keep-out of 3.84 um (8 sites) at its sides and 3.78 um (one
row) above and below, where the rows are cut. The SRAMs obstruct Metal1 to
Metal4, and Metal5 runs horizontally, so the side column is the only upright
route between the rows besides the heat pocket.

Channels, main strip and side column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM sits on a channel that holds its read register, forwarding history
and write merge, and the tie cells of its test and mask pins. The main strip
along the pin edge holds the request register and the response register next
to the pins. The side column holds the in-flight table and the bucket update,
which talk to every row. The contents below are the synthesized area of each
unit, with 14.5 um2 for each flip-flop that becomes a scan flip-flop and 15%
for the clock tree and repair. A channel is sized for 60% local density over
the row's length plus the two keep-outs, and rounded up to whole rows.

.. list-table:: Region contents
   :header-rows: 1

   * - region
     - contents
     - synthesized (um2)
     - projected (um2)
     - size
   * - tag channels (two)
     - ``u_tag*_forward``, ``u_tag*_merge``, 207 tie cells each
     - 8,700 each
     - 13,700 each
     - 10 rows, 37.8 um
   * - heat channel
     - ``u_heat_forward``, ``u_heat_merge``, 222 tie cells
     - 8,460
     - 13,000
     - 10 rows and the heat pocket
   * - bitmap channel
     - ``u_bitmap_forward``, ``u_bitmap_merge``, 207 tie cells
     - 9,310
     - 14,400
     - 10 rows, 37.8 um
   * - main strip
     - ``u_request``, ``u_response``, 171 port buffers
     - 18,080
     - 27,900
     - 11 rows, 41.58 um
   * - side column
     - ``u_table`` with 32 entries, ``u_update``
     - 189,760
     - 258,500
     - 374.24 um, the rest of the width

A tag channel needs 13,700 / 0.6 / 784.48 = 29.1 um of rows and 7.6 um of
keep-out, so 10 rows. The heat row is shorter and borrows the pocket.

The main strip had 10 rows as well until global routing after repair
overflowed at the pin edge of ``u_tag1`` (run bank-route-06). The global
router's tiles are 7.2 um high from the die's origin, and with a 10-row
strip the pin edges stood 0.18 to 2.16 um above a tile boundary, so the tile
that holds an SRAM's pins lay mostly inside the SRAM, where Metal2 and
Metal4 are blocked. An 11th row lifts every SRAM by 3.78 um, and the pin
edges now stand 3.96, 4.14, 4.32 and 5.94 um above a tile boundary (run
bank-route-07).

Outline
~~~~~~~

With ``IFW_DEPTH`` at 32, synthesis (ABC_AREA = 1, slow corner) gives
13,445 standard cells and 251,480 um2 without the buffers that ABC inserts,
with 3,253 flip-flops. The projection adds 47,200 um2 of scan and 15% for
tree and repair to that, and 6,400 um2 for 880 tie cells: 349,900 um2.

The core height follows from the stack: the strip, four channels and the four
SRAMs (793.79 um), each macro on a row boundary, give 988.92 um, rounded up to
262 rows, 990.36 um (992.70 um and 263 rows, 994.14 um, once the strip has
its 11th row). The width holds the projected area at 64% of the core
less the SRAMs, which leaves margin above the specification's 56% if the tree
and repair add less than 15%:

  core area = 600,957 + 349,900 / 0.64 = 1,147,700 um2, core width =
  1,147,700 / 990.36 = 1,158.8 um, taken as 1,158.72 um (2,414 sites), for
  a projected 64.0%.

Placement by row (run bank-place-05) keeps each channel's logic between its
SRAM's pins and the side column, which needed another 43,000 um2 of free
rows, so the core was widened by 72 um (150 sites) to 1,230.72 um. The
routed bank fills 59.9% of the core less the SRAMs (run bank-route-07).

.. list-table:: Bank outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,240.32 x 1,001.70 um
   * - core
     - 1,230.72 x 994.14 um, inset 4.80 um at the sides and 3.78 um top and
       bottom
   * - SRAM area
     - 600,957 um2
   * - core less SRAMs
     - 622,562 um2
   * - side column
     - 374.24 um

Pins
~~~~

Every pin is on the south edge at the east end, which is the inner corner in
every placement at the top. The clock pin is nearest the corner, 9.96 um from
it, followed by ``rst_n``, the scan ports, ``req_*`` and ``rsp_*``.
Neighbouring pins are one track (0.48 um) apart and alternate between Metal2
and Metal4, so that each layer has a free track between its pins. The 171
pin centres span 81.6 um, from x = 1,077.12 to 1,158.72 um.

Power grid
~~~~~~~~~~

.. list-table:: Bank grid
   :header-rows: 1

   * - layer
     - shape
     - purpose
   * - Metal1
     - rails on every row, 0.44 um
     - cell supplies
   * - Metal5
     - horizontal stripes over each SRAM, 2.0 um wide, a VDD and VSS pair
       every 10 um
     - cross the SRAMs' upright Metal4 bars (``VDD!``, ``VDDARRAY!``,
       ``VSS!``), four VDD stripes on the 38.8 um ``VDD!`` section at the
       pin edge
   * - TopMetal1
     - upright stripes, 2.2 um, 75.6 um pitch, to the edges
     - the bank's supply pins, joined to the rails and to the Metal5
       stripes

Metal1 to Metal5 carry the signals, and the grid leaves Metal2 to Metal4
free between the TopMetal1 via stacks.

Clock
~~~~~

The clock pin is at the inner corner, next to the hub, which holds the root.
The tree is built by the stock tree builder from sg13g2_buf_2, _4 and _8,
with clusters of at most 8 sinks. The SRAM clock pins are taken off the
clock net before it and hang afterwards on a branch of their own, which
taps the tree net whose arrival puts them about 0.8 ns ahead of the
flip-flops' mean at the slow corner. The routed bank of the release
measures 0.673 to 1.136 ns (``make clock-report``, run signoff-11). Clock gates (sg13g2_slgcp_1) stand in
the tree, and one root that the builder gave 16 branches is split in two
before routing to keep the fanout limit of 8. Placement is timed with ideal
clocks.

Port budgets
~~~~~~~~~~~~

The bank's port budgets count from the mean clock arrival at the bank's
registers. They were first set from the placed top, each outside figure
measured at the slow corner as the worst over the four banks and rounded up
with room for the tree and the wiring, and later revised where the routed top
did not keep to them. The *Fengcheng-RCI partition budgets* give each budget,
its derivation and the figures that the routed top reaches in each
placement.

Top level
---------

Macro placement
~~~~~~~~~~~~~~~

The banks sit in the quadrants, each with its pins and SRAM pin edges toward
the centre. The south banks are one south arm apart. The north banks close
up to a north arm of at most 40 um around the same centre line, which leaves
a strip at each side of the die. The count-min SRAMs end the two horizontal
arms, against the north banks, with their pin edges down toward the logic of
the band.

.. list-table:: Top macros (core origin at 4.80, 3.78 um; from the floorplan of run top-final-02)
   :header-rows: 1

   * - instance
     - orientation
     - quadrant
     - lower left (um)
   * - ``u_bank0``
     - R0
     - north-west
     - 65.28, 1610.28
   * - ``u_bank1``
     - MY
     - north-east
     - 1344.96, 1610.28
   * - ``u_bank2``
     - MX
     - south-west
     - 4.80, 3.78
   * - ``u_bank3``
     - R180
     - south-east
     - 1405.44, 3.78
   * - ``u_admission/u_cm0``
     - R0
     - west end of the band
     - 4.80, 1387.26
   * - ``u_admission/u_cm1``
     - R0
     - east end of the band
     - 1959.84, 1387.26

Arms
~~~~

The top's units are much larger than the plan's estimate of 16,000 cells.
Synthesis gives 32,216 standard cells and 637,600 um2 without ABC's
buffers, with 8,502 flip-flops. With scan (123,400 um2), tie cells
(3,800 um2) and 15% for tree and repair, the projection is 879,000 um2.

.. list-table:: Top contents by region
   :header-rows: 1

   * - region
     - units
     - synthesized (um2)
     - projected (um2)
   * - hub
     - ``u_crossbar``, ``u_response_merge``, ``u_aging``
     - 326,700
     - 442,900
   * - east arm
     - ``u_write_ingress``, ``u_completion_ingress``, ``u_promotion``,
       ``u_cm1``
     - 216,900
     - 294,100
   * - west arm
     - ``u_admission`` with ``u_cm0``
     - 70,800
     - 96,000
   * - south arm
     - ``u_host_ingress``, ``u_regs``, ``u_reset_sync``
     - 33,900
     - 46,000

At 65% density the cells need 1,352,300 um2, and the two count-min SRAMs
with their keep-outs need 315,200 um2. The die is two banks and the south
arm wide and two banks and the band high, and its aspect ratio may not
exceed 1.2. The south arm width S sets the width, and the band height B
follows from the area:

  B x (2 x 1,168.32 + S) + S x 997.92 >= 1,667,500 um2, and
  (2 x 997.92 + B) / (2 x 1,168.32 + S) <= 1.2.

The banks make the die wide enough that the plan's south arm of about
160 um meets the aspect ratio. With S = 160.32 um (334 sites) the band needs
603.7 um, taken as 604.80 um (160 rows), which holds the projection at 64.9%
and gives an aspect ratio of 1.041 with the first bank outline. The wider
bank adds 144 um to the die, whose aspect ratio is then 1.016, and the
bank's taller main strip (run bank-route-07) adds 7.56 um to its height,
for an aspect ratio of 1.013. The plan's band of about 340 um would
hold about half the projection. The south arm carries the 205 south pins
within its width. The north arm is 39.36 um after the banks are snapped to
the site grid, and a hard placement blockage keeps it free of cells. The
side strips (60.48 um) are open to the placer.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,650.56 x 2,615.76 um, aspect ratio 1.013
   * - core
     - 2,640.96 x 2,608.20 um, inset 4.80 um at the sides and 3.78 um top and
       bottom
   * - band
     - 604.80 um
   * - south arm
     - 160.32 um
   * - north arm
     - 39.36 um, plain channel
   * - side strips
     - 60.48 um each

Pins
~~~~

The south pins (``ahb_*``, ``clk``, ``rst_n``, ``scan_*``, ``host_*``, 205
in all) are centred on the south arm, from x = 1276.32 to 1374.24 um, on
Metal2 and Metal4 alternately, one track apart. The east pins (``wr_*``,
``prom_*``, 149 in all) are centred on the lower half of the band below
``u_cm1``, from y = 1125.60 to 1187.76 um, on Metal3 and Metal5 alternately.

Power grid
~~~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - shape
     - purpose
   * - Metal1
     - rails on every row, 0.44 um
     - cell supplies
   * - Metal5
     - stripes over ``u_cm0`` and ``u_cm1``, as in the bank
     - SRAM supplies
   * - TopMetal1
     - upright stripes, 2.2 um, 75.6 um pitch, outside the banks
     - joins the rails and the SRAM stripes to the straps
   * - TopMetal2
     - horizontal straps, 4.0 um, 60 um pitch, across the die
     - the top's supply pins, crossing and joining the banks' TopMetal1 pins

The straps are 4.0 um wide, so the kit's rule for TopMetal2 lines wider than
5 um (5 um of space along parallel runs above 50 um) does not arise in the
grid.

Clock and reset
~~~~~~~~~~~~~~~

The ``clk`` pin sits in the middle of the south pins, and the clock climbs
the south arm to its root at the hub. The banks' clock pins are at their
inner corners, from 330 to 390 um of wire from the root. ``rst_n`` enters
beside ``clk`` and meets the two-stage synchronizer in the south arm, whose
output reaches the banks in 2.0 ns.

The top's tree is rooted at ``clk``. Each bank's and count-min SRAM's clock
pin gets a branch of its own, with a repeater every 600 um, tapped where
its arrival plus the bank view's own latency (1.893 ns slow, 0.854 ns fast)
meets the top flip-flops' mean. The two subtrees under the root are
balanced over both corners by buffers ahead of the earlier one. The banks'
registers end 0.02 to 0.25 ns behind the top's at the slow corner, the
north banks the latest. About 478 nets cross the south arm, so global
placement holds it at 40% density, and the blockage is lifted before
legalization.

Latency
~~~~~~~

The floorplan adds no cycle. Every bank's requests and responses cross one
registered hop each way, from the crossbar output register to the request
register at the bank pins and from the response register back to the hub, so
every bank answers in c + 9 whatever its quadrant. The crossbar's part of
the hop is at most 1.07 ns on the placed top. The testbench's latency run
measures the cycles per bank.

Scan chains
~~~~~~~~~~~

The flip-flops become scan flip-flops before the grid is built, and the
chains are stitched after global placement, by location. Each bank has two
chains of 1,626 and 1,627 flip-flops. The top has eight chains:
``scan_in[k]`` runs through a top segment of 1,062 or 1,063 flip-flops into
``u_bank(k/2)``'s chain ``k%2``, and that chain leaves on ``scan_out[k]``.
The top flip-flops are split into four groups of equal size near the four
banks, and each group is walked from the die edge toward the bank's corner,
so that each segment ends at its bank. A lockup latch (``sg13g2_dllrq_1``,
open while the clock is low) sits where each chain enters a bank. A chain
leaves its bank only for the scan output, where no flip-flop of the die
follows. A latch there would open half a period after the edge and miss the
4.3 ns budget of ``scan_out`` in mode func, so there is none. The reset
synchronizer stays out of the chains.

Checks
------

``scripts/check_floorplan.tcl`` holds a database and the level's flow
settings to the items below, and ``make ci-flow`` runs it on the placed bank.
The scan chains are checked once every cell is placed, and utilization on
the routed bank, where the plan defines it. A placed bank only reports its
figure.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - macro
     - inside the core, on the row and site grid, fixed, no overlap
   * - orientation
     - as planned, and in the planned quadrant at the top
   * - row order
     - the bank's SRAMs from south to north as listed
   * - keep-out
     - no cell within the keep-out of a macro
   * - pin sides
     - every pin on its planned edge, the bank clock pin nearest the corner
   * - layers
     - the flow's top routing layer and the supply pin layer are the
       specification's, and no signal pin lies above
   * - utilization
     - at least 56% in the bank, by the plan's definition
   * - scan chains
     - the planned number, each from its scan input to its scan output,
       within 10% of each other

The flow itself stops on a name in the SDC that matches nothing, an
unconstrained endpoint, a macro that does not fit or an unconnected supply.

Placed results
--------------

.. list-table:: Placed results, slow corner, ideal clocks
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
   * - ``rci_bank``
     - 17,526
     - 332,235
     - 60.8%
     - -0.012
     - -0.012
   * - ``rci_top``
     - 40,183
     - 823,894
     -
     - +0.011
     - 0.000

Both are within the plan's 0.43 ns. The bank's worst path runs from
``u_tag1_forward.take_first[1]`` through the forwarding select, the tag
compare, the hit way and the heat select to ``u_response.rsp_heat[1]``
(27 cells, 7.90 ns). The top's worst path runs from ``prom_cmd_ready``,
after its 3.8 ns outside the die, through the promotion queue's shift
control into ``u_promotion.g_entry[0].data[14]`` (4.08 ns inside). Its worst
path between registers is +0.361 ns, from the crossbar's issue-slot history
of bank 2 to ``u_crossbar.reserved_last[1]``. In the bank the SRAM data
inputs have +1.66 ns, which the planned 0.8 ns of early SRAM clock will
reduce to about +0.9 ns, and the SRAM outputs +0.76 ns, which it will raise.
Hold is not repaired before the tree. The top's figures rest on views of the
placed bank. The top has no utilization target, and its cells fill 53.9% of
the core less the macros, side strips and north arm included.

``make placed-images`` draws the placed levels into runs/rci_bank.placed.png
and runs/rci_top.placed.png.

Routed results
--------------

Both levels route without global-routing overflow and end detailed routing
with no violation. The flow estimates wires with RC fitted to sign-off's
extraction of routed levels (``flow/common/parasitics.tcl``, fitted by
``scripts/fit_layer_rc.py``; run bank-route-06): the platform's own values
gave Metal5 less than half of its extracted capacitance, and repairs before
routing then sized drivers for too little wire. The final stage has sign-off
extract the routed level and repairs it once more from that extraction
(``flow/common/eco.tcl``). Ahead of that repair, each SRAM output whose
extracted load at the slow corner reaches half of its Liberty limit gets a
buffer beside its pin, because the resizer judges loads on its
global-routing estimates, which left one such net 0.84 fF over the limit in
run bank-route-07. Clock nets over the SDCs' clock-path limit are repaired
too. The step then routes only the nets that it touched, and its predicted
slack agrees with sign-off's within about 20 ps (run eco-01).

Clock pins must stay within 150 ps at the typical corner. The flow repairs at
the slow corner, where the tree buffers' output slew is 1.53 to 1.64 times
the typical one (sg13g2_buf_4 to sg13g2_buf_16, loads of 0.09 to 1.2 pF), so
the SDCs set a clock-path limit of 150 ps x 1.53 less 15%, or 0.195 ns. Pins
whose slew is wire-bound scale by less than 1.53: on the top of signoff-04
the ratio of the four worst clock pins was 1.42 to 1.74. The tree stage and
the ECO step upsize every clock driver over the limit, split the loads of an
sg13g2_buf_16 that is still over it, and buffer a clock gate or the clock
port that is over it. A net whose wire takes more than half the limit at its
worst pin gets a repeater halfway to its far loads instead of a larger
driver. The ECO step judges that from sign-off's extraction before any edit,
and takes the wire's share as the root of the difference of the squares of
the pin's and the driver's slews (run bank-route-11). The figures below are the flow's own extraction after
those steps; sign-off extracts again with max and min RC, and its figures
are in the README.

.. list-table:: Routed results
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - utilization
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - ``rci_bank``
     - 19,843
     - 382,388
     - 61.4%
     - +0.266
     - +0.056
   * - ``rci_top``
     - 45,320
     - 916,631
     - 56.7%
     - +0.498
     - +0.033

The figures are those of runs bank-route-12 and top-final-07, the layouts
of release 1.0. The bank's SRAM clock pins run 0.673 to 1.136 ns ahead of
its flip-flops at the slow corner (run signoff-11). The top's utilization counts its cells
over the core less the banks and count-min SRAMs, and has no target.
``make images`` draws the
routed levels into runs/rci_bank.png and runs/rci_top.png.
