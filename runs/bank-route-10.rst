bank-route-10: the bank rebuilt with the clock-slew limit, its scan-enable tree and the incremental ECO
====================================================================================================

The bank was built again from synthesis in a build folder that began empty,
with 8 threads, on the flow that adds the SDCs' clock-path limit of
0.195 ns, the repair of clock nets to it, the bank's own scan-enable tree,
views timed with their derates, and the ECO step that routes only what it
touched.

Scan enable
-----------

Timing-driven placement had buffered scan_en into a chain of 631 buffers.
The placement stage removes them and builds the tree within each band::

  scan: scan_en tree in band side, 3 levels
  scan: scan_en tree in band 0, 2 levels
  scan: scan_en reaches 2 bands through 620 buffers, 544 of them leaves, 631 buffers of placement removed

Clock slew
----------

The first build of the tree repaired clock slew after the timing repair
of the tree stage. Its buffers put the SRAM pins 1.50 ns ahead of a
launching register, and global routing stopped at its floor::

  Error: report_timing.tcl, 66 report: setup slack -0.514 ns is below the floor of -0.400 ns
  (u_tag0_forward.take_first[1] to u_tag1.u_macro/A_DIN[27]; SRAM clock 1.156 ns, launch 2.659 ns)

The repair now runs before the SRAM tap search. In the build that
followed, three rounds took the worst estimated clock pin from 0.612 ns
(the SRAM trunk's far leaf) to below the limit, and the tap left the SRAM
clock pins 0.436 to 0.957 ns ahead of the flip-flops' mean at the slow
corner. While it ran, the placement's estimates of nets edited in the
database did not follow every edit, so the repair strung up to four
sg13g2_buf_16 on two branches of the register tree. Their clock pins
ended within the limit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - note
   * - tree
     - -0.208
     - +0.051
     - estimated
   * - global routing
     - +0.081
     - 
     - no overflow
   * - detailed routing
     - 
     - 
     - 0 violations, then 17 antenna violations repaired by the route stage

ECO
---

Sign-off extracted the routed bank, and the ECO step read it::

  eco before: setup 0.144 ns (TNS 0.000), hold 0.055 ns, slew violations 1, capacitance violations 11
  eco: 116 macro outputs buffered
  clock slew: round 1, 2 drivers over 0.195 ns, worst pin 0.251 ns (u_tag0_forward.u_first_gate.u_cell/CLK)
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.191 ns (u_tag1_forward.u_first_gate.u_cell/CLK)
  eco predicted: setup 0.139 ns (TNS 0.000), hold 0.053 ns, slew violations 0, capacitance violations 0

A sign-off run on that ECO's result passed every timing item in mode func
but missed hold in mode shift::

  fail hold/shift/fast_1p32V_m40C: -0.17278 ns (at least 0), scan_in[0] to u_response.rsp_tag[26]$_DFF_PN0_/SCD

Every repair of the flow times mode func alone. The bank's shift budget
lets a scan input arrive 0.2 ns ahead of the bank's clock, and nothing had
repaired hold against it. The ECO step now reads the shift SDC after its
func repair and repairs hold there::

  eco shift before: setup 12.651 ns (TNS 0.000), hold -0.173 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup 12.651 ns (TNS 0.000), hold 0.053 ns, slew violations 0, capacitance violations 0
  eco: 131 cells new, resized or moved, 261 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 8 net violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The bank then had 19,736 cells and 381,398 um2 (61.3% of the core less the
SRAMs), and the flow's own extraction read setup +0.457 ns (slow) and hold
+0.046 ns (fast). Its sign-off is in run signoff-06.
