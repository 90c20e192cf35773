bank-cts-01: the bank's clock tree and the SRAM branch
=====================================================

The first tree of the bank was built by the stock stage, with the SRAM
clock pins taken off the clock net beforehand and hung afterwards on a
branch of their own from the root (flow/rci_bank/pre_cts.tcl and
cts.tcl). The tree builder chose one buffer type for every level::

  [INFO CTS-0050] Root buffer is sg13g2_buf_16.
  [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
  [INFO CTS-0036]  inserted 59 delay buffers

It placed 1,061 sg13g2_buf_16 (48,100 um2) for 3,300 flip-flops and 80
clock gates, because each gated net of 16 to 77 sinks gets an H-tree of
its own, and legalizing them moved cells by up to 153 um. The branch from
the root put the SRAMs too far ahead::

  sram clock: slow   u_tag0.u_macro     A_CLK  0.978 ns, flip-flops 2.326 ns, ahead by 1.348 ns
  sram clock: slow   u_bitmap.u_macro   A_CLK  1.102 ns, flip-flops 2.326 ns, ahead by 1.224 ns

The write data path to ``u_tag1.u_macro/A_DIN[59]`` then missed by
1.256 ns, with 1.66 ns of skew against it, and setup repair inside the stage
read -0.014 ns before legalization undid it.

The tree now uses sg13g2_buf_2, _4 and _8 (``CTS_BUF_LIST``), which halves
the tree's area. The SRAM branch starts on the net of the tree whose
arrival makes up the plan's 0.8 ns lead. The search measures the lead,
moves the branch's input to the tree net nearest the required arrival and
repeats from the new measurement, keeping the best tap. In the first
version the trunk buffer also moved beside each tap, which changed the
trunk's own wire each round, and the lead ended between 0.62 and 0.68 ns.
The trunk buffer now stays at the clock pin.

.. list-table:: Slow corner, placement parasitics
   :header-rows: 1

   * - run
     - clock buffers
     - SRAM lead (ns)
     - setup WNS (ns)
     - hold WNS, fast (ns)
   * - bank-cts-01, sg13g2_buf_16 only, branch on the root
     - 1,061
     - 1.22 to 1.35
     - -1.256
     - +0.022
   * - bank-cts-04, three buffer sizes, tap search
     - 1,061
     - 0.82 to 0.84
     - -0.067
     - +0.010
   * - bank-cts-11, with the placement by row (bank-place-10)
     - 1,050
     - 0.81 to 0.93
     - +0.015
     - +0.051

The remaining misses of bank-cts-04 were the scan enables of the in-flight
table, whose budget of 5.6 ns outside the bank leaves about 1.75 ns for a
fan-out of 3,300. They closed once the placement kept the side column's
logic together (bank-place-10).
