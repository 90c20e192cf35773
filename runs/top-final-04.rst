top-final-04: the top on the bank of bank-route-10
==================================================

The top was built from synthesis to views on the bank of bank-route-10, with
6 threads, on the flow that adds the clock-path limit, the scan branches to
the banks and the incremental ECO step. Four tries stopped or were stopped
before the one that finished, each at its cause.

.. list-table::
   :header-rows: 1

   * - try
     - where it stopped
     - cause
     - fix (commit)
   * - 1
     - placement: ``[ERROR RSZ-3006] Failed to insert buffer before loads
       for net net23057``
     - the scan branches' repeaters were kept from repair, so
       repair_design could not buffer the port's net ahead of them
     - repeaters left to repair (c6f1ca9)
   * - 2
     - tree stage, setup -0.900 ns at ``u_bank0/scan_en``
     - repair had put the branch roots five buffers deep in the tree of
       the top's own 8,500 scan-enable pins
     - those pins moved behind a buffer of their own (f6003b9)
   * - 3
     - tree stage, setup -0.806 ns at ``u_bank0/scan_en``
     - timing-driven placement had buffered scan_en already, and each branch
       started where the bank pin hung, at the end of that tree: 0.889 ns of
       wire back to the south edge
     - branches start at the port buffer; unloaded buffers removed (3414965)
   * - 4
     - tree stage, setup -0.246 ns into ``u_admission.u_row0.read_q[25]``
     - the clock slew repair ran before the macro branches as well, and the
       branch search found no tap for u_cm0's A port nearer than 0.65 ns:
       its clock pin arrived 1.30 ns after the reading register's
     - repair after the branches only (a486cb1)

The fifth try ran through::

  macro clock: u_admission.u_cm0.u_macro/A_ADDR[0] on delaynet_64_clk with 0 repeaters, -0.012 ns from the registers' mean
  macro clock: u_bank0/req_valid on clk with 2 repeaters, 0.422 ns from the registers' mean
  macro clock: u_bank1/req_valid on clk with 2 repeaters, 0.516 ns from the registers' mean
  macro clock: u_bank2/req_valid on clk with 1 repeaters, 0.270 ns from the registers' mean
  macro clock: u_bank3/req_valid on clk with 1 repeaters, 0.282 ns from the registers' mean
  clock slew: round 3, 1 drivers over 0.195 ns, worst pin 0.286 ns (clkbuf_0_clk/A)
  eco before: setup 0.066 ns (TNS 0.000), hold 0.024 ns, slew violations 3, capacitance violations 0
  eco: 4 macro outputs buffered
  eco predicted: setup 0.314 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 37 cells new, resized or moved, 76 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - tree
     - +0.008
     - +0.046
   * - global routing
     - -0.029
     - +0.051
   * - final, the flow's extraction
     - +0.474
     - +0.034

The top then had 45,628 cells and 920,060 um2 of its own. Every bank's
registers are clocked after the top's: the bank branches tap the root, and
the rebuilt bank's own tree is 0.31 ns longer at the slow corner than the
bank of signoff-04 (2.385 against 2.073 ns from its pin to its registers'
mean), mostly from the buffer that the clock slew repair put at the bank's
clock pin. The tree stage's second clock slew repair stopped after three
rounds with one pin at 0.286 ns, and the ECO step repaired it.

The ECO step's hold repair in mode shift read setup -17.578 ns (TNS
-129115 ns) in that mode before and after it. That figure is the session's
own after reading the shift SDC over the func SDC on a top with bank
views; sign-off times mode shift in a session of its own and is the
figure of record (signoff-07). The hold repair changed nothing there,
because shift hold was +0.050 ns already.
