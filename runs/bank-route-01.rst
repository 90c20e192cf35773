bank-route-01: first global routing of rci_bank
===============================================

The bank's clock tree was built with the SRAM clock pins on an upper level
of the tree, and global routing of the tree-built bank then overflowed. The
tree, the routing and the experiments below used flow scripts that were
still being changed and are not part of this commit, so these figures
cannot yet be rebuilt with make.

After the tree the bank read, at the slow corner, setup WNS +0.056 ns with
hold +0.119 ns, and at the fast corner hold +0.050 ns (18,857 cells, 58.6%
of the core less the SRAMs). Global routing reported::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total           407092        205352           50.44%            10 /  6 / 5556

Half the routing resource was in use, so the overflow is local. It sits in
the channels under the SRAM rows, where every data, address and tie-off pin
of a macro leaves along one edge, and at the mouths of the channels where
they meet the side column. Two changes of the global-route layer
adjustments gave 3,336 and 4,271 overflows, and a change of the cell rows
in the channels gave 24,308, so neither setting alone cures it.

.. list-table::
   :header-rows: 1

   * - attempt
     - total overflow
     - max H / V
   * - stock adjustments
     - 5,556
     - 10 / 6
   * - adjustments A
     - 3,336
     - 9 / 6
   * - adjustments B
     - 4,271
     - 11 / 4
   * - channel rows changed
     - 24,308
     - 29 / 17

Detailed routing was not started. The next step is to widen the channels or
spread the tie-off cells of the SRAM test pins out of them, and to judge
each change at global routing again.
