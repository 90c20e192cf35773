bank-route-08: SRAM outputs buffered in the ECO step at 90% of their limit
==========================================================================

Run bank-route-07 left one SRAM output over its load at sign-off,
u_tag1's A_DOUT[47] at 64.84 fF against 64 fF. Read in an OpenROAD session
with sign-off's extraction of the routed bank before the ECO step, the net
held 62.36 fF: below the limit, and above the 57.6 fF at which the ECO's
``repair_design -cap_margin 10`` should act. The resizer found 24 load
violations with that margin but judges each on its global-routing
estimate; it buffered 17 nets, not this one, and routing every net again
then added 2.5 fF.

Change (flow/common/eco.tcl): before the repair, each macro output whose
extracted load at the slow corner passes 90% of its Liberty limit gets a
``sg13g2_buf_4`` beside its pin (``insert_buffer -net``). Two first
trials stopped and were mended:

- ``insert_buffer`` stopped on a floating-point exception in the detailed
  placer (``dpl::Opendp::pointOffMacro``), called from
  ``Resizer::insertBufferPostProcess``, while no detailed placement had run
  in the session. A detailed placement with every cell locked now comes
  first and moves nothing (``total displacement 0.0 u``).
- A buffer made directly in the database instead stopped the following
  ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``.

The antenna loop now repeats while ``check_antennas`` finds a violation,
not while ``repair_antennas`` returns true, which it did with none left.

The final stage then ran (8 threads; the ECO step about 20 minutes)::

  eco before: setup -0.072 ns (TNS -0.072), hold 0.020 ns, slew violations 0, capacitance violations 8
  eco: 24 macro outputs buffered
  eco repaired: setup 0.110 ns (TNS 0.000), hold 0.052 ns, slew violations 0, capacitance violations 0
  eco: 45 cells new, resized or moved; 131 nets unrouted by the repair, 19558 more routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 21 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The routed bank had 19,542 cells, 373,171 um2 (59.9%), and the flow's own
extraction read setup +0.324 ns (slow) and hold +0.053 ns (fast).

``signoff run signoff/rci_bank.toml --only electrical`` (its own output
folder) then read a new miss::

  OPEN  electrical   15 of 19 items passed, 38 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_heat.u_macro/A_DOUT[12] 74.9 fF (at most 64)

That output had no buffer: its extracted wire grew from 48.8 to 71.3 fF
when every net was routed again. Over the 224 SRAM outputs that the two
extractions share, the largest growths were 22.5 fF (u_heat A_DOUT[12]),
16.2 fF (u_heat A_DOUT[13], 38.5 to 54.8 fF), 12.4, 11.3 and 11.0 fF.

Fix for the next run (bank-route-09): the threshold is half of the limit,
which buffers every output that a growth of 22.5 fF could take over it
(111 of the 224 outputs at that extraction). The top's SRAM outputs read at
most 30.7 fF at sign-off (signoff-03), so the top is not changed by it.
