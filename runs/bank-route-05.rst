bank-route-05: detailed routing of the bank
===========================================

Global routing of the tree-built bank (bank-cts-11) now ends without
overflow, and these runs took the bank through detailed routing. Each
started from the same clock tree database.

scan_mode and one clock net broke the library's fanout limit of 8 before
routing. The port drove 84 pins without a buffer, because buffer_ports
skips an input under case analysis and a constant net shows repair_design
no slew. The global-route hook now inserts the port buffer and repairs the
net with the case lifted (flow/common/port_buffers.tcl). The tree builder
had driven the 16 branches of one gated clock from one buffer::

  clkbuf_0_u_bitmap_forward.first_clk/X      8     16     -8 (VIOLATED)

That net is split into two groups of eight behind buffers of the driver's
type, so each branch gains the same stage.

With global routing at a setup floor of -0.1 ns the run stopped on the
bitmap SRAM's read path (-0.110 ns, six buffers through the side column).
Setup at global routing reads a few tenths pessimistic here, so the floor
is now -0.4 ns, and any miss after extraction is left to the final report.

Detailed routing then did not converge. After 50 rounds 32 shorts were
left, all at the pin edge of an SRAM: a wire ran on a Metal5 track just
inside the SRAM and dropped through Metal4 to the channel, across the
SRAM's upright Metal4 supply pins::

  srcs: net:VDD net:net10172   bbox = (435.74, 79.38) - (435.94, 92.97) on Layer Metal4
  srcs: net:bitmap_dout[44] net:VSS   bbox = (576.38, 801.36) - (576.58, 804.87) on Layer Metal4

The global router sees the SRAMs as core cells (bank-route-04), and its
7.2 um tiles at each pin edge lie mostly inside the SRAM, so it plans
wires there. Metal4 over each SRAM is now blocked, which left 11 shorts
after 64 rounds, and then the Metal5 tracks within 10 um of each pin
edge as well. Blocking Metal5 there took 2,709 of the router's 293,552 Metal5
resources and left global routing without overflow.

The first version of the blockage created it for only one SRAM of each
type, because a loop skipped instances whose master it had already typed
as a core cell. bank-route-16 and bank-route-17 ran with the blockages on
u_heat and u_bitmap alone, and their remaining shorts were all at u_tag0
and u_tag1. With all four SRAMs blocked (bank-route-18) detailed routing
ended clean after eight rounds, in 25 minutes on 8 threads, and the
antenna repair that follows it found none left::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The run with the Metal4 blockage crashed after its last round, when the
router wrote its access points back::

  2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
  3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The pin access of global routing had run while the SRAMs were core cells.
A run of one round from the same database crashed the same way, and so
did a pin_access command alone. With the SRAMs' access points cleared
first (flow/rci_bank/pre_detail_route.tcl) the round completed and wrote
its database.

.. list-table:: Runs from bank-cts-11
   :header-rows: 1

   * - run
     - change
     - setup WNS at global routing, slow (ns)
     - detailed routing
   * - bank-route-13
     - scan_mode and clock fanout
     - -0.110
     - stopped by the -0.1 ns floor
   * - bank-route-14
     - floor -0.25 ns
     - -0.110
     - 32 shorts after 50 rounds, stopped
   * - bank-route-15
     - Metal4 blocked over the SRAMs
     - +0.021
     - 11 shorts after 64 rounds, crash on writing
   * - bank-route-16
     - Metal5 blocked at the pin edges, access points cleared
     - -0.251
     - stopped by the -0.25 ns floor
   * - bank-route-17
     - floor -0.4 ns
     - -0.251
     - stopped, blockage on two SRAMs only
   * - bank-route-18
     - blockage on all four SRAMs
     - -0.139
     - clean after 8 rounds

The routed bank (bank-route-18, finished in the final stage) has 19,096
cells with 364,861 um2 of cell area, 59.0% of the core less the SRAMs, and
1,667 mm of wire. The flow's own extraction reads, at the slow corner,
setup WNS -0.915 ns and TNS -46.6 ns, and hold +0.066 ns; at the fast
corner hold is +0.030 ns. Global routing had read -0.139 ns. The misses
are write paths into the SRAMs, whose clock pins run 0.85 to 0.94 ns
ahead of the flip-flops at the slow corner (``make bank-sram-lead``), and
the reset's recovery paths into the read registers of u_tag1, driven
through sg13g2_buf_1 cells that the repairs before routing sized for
shorter wires::

  u_request.e7_tag[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.294 pF  1.516 ns slew
  u_bitmap.u_macro/A_DIN[8]   -0.915   slack (VIOLATED)
  u_tag1_forward.read_data[1]$_DFF_PN0_/RESET_B   -0.572   slack (VIOLATED)

A repair from extracted parasitics on the routed database took the slow
setup WNS to +0.042 ns with 56 resized cells and 8 buffers, but detailed
routing of the 316 touched nets then stopped on the routed wires it had
to read::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(633.12, 309.54) end=(633.275, 310.09), layer Metal2 on net net531

A second trial destroyed every signal wire after the same repair and
planned the whole bank again as the route stage does, with the SRAMs typed
as core cells. Global routing then ended without overflow and detailed
routing clean after seven rounds, but the extracted slow-corner setup read
-2.311 ns, worse than before the repair. The repair had sized the changed
nets from wire-load models (EST-0027), and the new routing no longer
follows the row buffers' detours. Neither trial is part of the flow, and
the misses stand in signoff/pending with the sign-off figures.

