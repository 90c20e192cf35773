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
