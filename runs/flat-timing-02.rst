flat-timing-02: flat timing with the flow's Liberty
===================================================

``scripts/flat_timing.sh`` (``make check-flat-timing``) timed both routed
levels of signoff-02 and signoff-03 flat, with sign-off's extraction of each
level, and reported in signoff-02::

  flat_timing: slow func all setup WNS -0.064 ns TNS -1.064 ns, hold WNS +0.131 ns
  flat_timing: FAIL slow func: negative slack

The worst path, u_bank0/u_tag0_forward.take_first[1] to u_tag1's A_DIN[24],
was then timed in the bank alone with the same netlist, extraction and SDC
twice: once with the script's Liberty, and once from the database with the
Liberty files that sign-off's timing run lists (its sta.tcl). The first gave
-0.064 ns, the second +0.091 ns. The data path alone differed by 0.156 ns
(10.536 against 10.380 ns), and every net on it showed 0.5 to 4 fF more
load: the script read the standard cells from the kit's own folder
(revision 0.1.4 of the Liberty), while the flow's SLOW_LIB_FILES and
sign-off read the flow platform's copy (revision 0.1.3), whose pin
capacitances are lower. The SRAM views of both folders agree but for the
way one value is written.

Fix: scripts/liberty.tcl reads the standard cells from the flow platform's
folder, as the flow and sign-off do, and fails if the file is missing.

The same script, on the same layouts and extraction, then reported (output
folder of its own)::

  flat_timing: slow func all setup WNS +0.083 ns TNS 0.000 ns, hold WNS +0.173 ns
  flat_timing: slow shift all setup WNS +15.826 ns TNS 0.000 ns, hold WNS +0.094 ns
  flat_timing: fast func all setup WNS +2.362 ns TNS 0.000 ns, hold WNS +0.044 ns
  flat_timing: fast shift all setup WNS +19.173 ns TNS 0.000 ns, hold WNS +0.034 ns
  flat_timing: PASS setup WNS +0.083 ns (slow func), TNS 0.000 ns, hold WNS +0.034 ns (fast shift) at slow and fast, func and shift, four bank placements

Per placement, slow func setup read +0.091, +0.083, +0.088 and +0.091 ns
for u_bank0 to u_bank3, and hold +0.220 ns inside each. The three misses
of signoff-02 (the write path above, scan_en into the banks' read
registers at -0.021 ns, and the reset synchronizer's removal at -0.000 ns
in fast shift) were all read with the later revision of the Liberty.

Before the fix, the 1.43 ns by which the flat clock tree put u_tag1's clock
pin ahead of the launching register was read as the cause. It was not: the
bank alone has the same lead on that path, where the launching register
hangs on the register tree behind the SRAM tree's delay chain, and the
path's clock reconvergence pessimism is removed in both.
