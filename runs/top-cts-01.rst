top-cts-01: the top's clock tree and the bank branches
======================================================

The top's first tree was built on the placed top of this outline, with
views of the bank written from its clock-tree database (placement
parasitics, propagated clock, bank latency 1.973 ns at the slow corner).
The figures are estimates until the routed bank's views exist.

The first version of flow/rci_top/cts.tcl hung each bank's clock pin on
the tree net whose arrival met the bank latency, and for the two north
banks and for none of the others that was the clock port's own net::

  macro clock: u_bank0/req_valid on clk, -0.008 ns from the flip-flops' mean
  macro clock: u_bank1/req_valid on clk, -0.008 ns from the flip-flops' mean

Each of them added an unbuffered wire of about 1,600 um from the south edge
to the bank corner. The port net then carried 0.32 pF, and the root of the
gated part of the tree, 1,000 um from the pin, saw its clock 0.42 ns after
the root of the free register tree at the fast corner::

       4    0.326    0.065    0.164    0.164 ^ clk (in)              launch
       4    0.326    0.065    0.585    0.585 ^ clk (in)              capture

The registers' arrivals fell into two groups, the free registers at about
2.92 ns and the gated ones at about 3.45 ns (slow). Hold repair then left
a scan path from the free group into a gated queue entry 0.297 ns short at
the fast corner, and stopped there (RSZ-0064).

Three changes followed, all in flow/rci_top/cts.tcl:

- Each macro branch runs from its tap through repeaters at most
  ``RCI_CLOCK_REPEATER_SPACING`` (400 um) apart, so that no tree net drives
  a long wire. At 250 um the north banks came out 0.15 and 0.32 ns late,
  because the chain from the port could not be shorter.
- The tap search prefers a net within that radius of the macro pin when it
  is within 0.1 ns of the best net anywhere.
- Before the branches are hung, the two subtrees of the root are measured
  at both corners, and the earlier one gets buffers ahead of its first
  stage while the sum of the two corners' differences falls::

    clock root: delaybuf_103_clk          1851 registers, slow 2.808 ns, fast 1.329 ns
    clock root: clkbuf_0_clk              6659 registers, slow 3.009 ns, fast 1.488 ns
    clock root: 2 buffers ahead of the earlier subtree, 0.091 ns apart over both corners

The bank branches now end within -0.083 to +0.187 ns of the top registers'
mean at the slow corner, and the SRAM branches within -0.116 to +0.045 ns.

.. list-table:: Top after the tree stage, placement parasitics
   :header-rows: 1

   * - run
     - register arrivals, 10% to 90%, slow / fast (ns)
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells
   * - first version
     - 2.92 to 3.51 / 1.40 to 1.82
     - -0.146 / -0.18
     - -0.297
     - 44,983
   * - repeaters and root balance
     - 2.96 to 3.18 / 1.42 to 1.57
     - -0.240 / -1.37
     - +0.049
     - 44,199

The setup misses left after the stage are clock-gate enables in the
response merge, driven by an ``sg13g2_nor2_1`` through 0.10 pF of wire
(1.32 ns of slew), and the bank scan enables. Neither depends on the tree,
and both are left to the repair after global routing. Not checked here:
clock slew at the typical corner and the port-register skew, which need the
routed layout.
