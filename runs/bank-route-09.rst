bank-route-09: SRAM outputs buffered at half their limit, and a touch-up
========================================================================

The ECO step now buffers each macro output whose extracted load reaches
half of its limit (bank-route-08 gives the reason). The final stage ran on
8 threads::

  eco before: setup -0.072 ns (TNS -0.072), hold 0.020 ns, slew violations 0, capacitance violations 8
  eco: 117 macro outputs buffered
  eco repaired: setup 0.110 ns (TNS 0.000), hold 0.052 ns, slew violations 0, capacitance violations 0
  eco: 138 cells new, resized or moved; 317 nets unrouted by the repair, 19465 more routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The router ended clean and the first ``check_antennas`` found nothing, so
the antenna loop did not run. The bank had 19,636 cells, 374,527 um2
(60.2%); the flow's own extraction read setup +0.333 ns (slow) and hold
+0.052 ns (fast).

Sign-off's checks on their own (``signoff run --only electrical`` and
``--only slack``, each in its own output folder) then read::

  FAIL  electrical   19 of 20 items passed, 38 s
          fail pending/*: nothing fails under the pending row rci_bank:electrical: remove the row
  FAIL  slack        41 of 42 items passed, 37 s
          fail setup/func/slow_1p08V_125C: -0.074711 ns (at least 0), u_tag1_forward.read_data[7]$_DFF_PN0_/Q to u_tag1.u_macro/A_DIN[22]; 2 of 10121 endpoints miss, by 0.132 ns in all

Every SRAM output is within its load now; the largest unbuffered one reads
33.8 fF of wire (u_tag1 A_DOUT[55]). But the write path into u_tag1, which
the ECO's estimates put at +0.110 ns, lost 0.185 ns when every net was
routed again: its ``place7463`` (``sg13g2_buf_1``) now drove 96.6 fF,
0.610 ns, where the same stage before drove 70 fF.

Touch-up
--------

A new stage after the final one (``make bank-touchup``,
flow/common/touchup.tcl) reads sign-off's extraction of the level as the
ECO left it (``signoff run --only parasitics -D final=6_eco``), repairs
setup by sizing cells only and hold only where it misses, legalizes the
changed cells and routes again only the nets of cells that changed or
moved, against every other wire. On this bank, run by hand with the
extraction of the slack check above::

  touchup before: setup -0.075 ns (TNS -0.132), hold 0.051 ns, slew violations 0, capacitance violations 0
  touchup repaired: setup 0.085 ns (TNS 0.000), hold 0.051 ns, slew violations 0, capacitance violations 0
  touchup: 1 cells new or resized, 6 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The detailed router started from 1,690 violations, which fell to 0 after
10 rounds, in about six minutes. ``signoff run --only slack,electrical``
on that database::

  PASS  slack        42 of 42 items passed, 38 s
  figures: period_ns=8.51 setup_slack_ns=0.086472 hold_slack_ns=0.051861
  FAIL  electrical   19 of 20 items passed, 38 s
          fail pending/*: nothing fails under the pending row rci_bank:electrical: remove the row

The row rci_bank:electrical is removed, and the stage is part of the flow
for both levels; ``make signoff`` and the views now start from it.
