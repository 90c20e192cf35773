signoff-14: the top's sign-off and own checks on top-final-10
============================================================

``signoff run signoff/rci_top.toml -j 5 --record`` on a clean clone of
commit 794871c (views of top-final-10), 17:14 to 17:46 UTC (31 min 22 s),
with the bank's sign-off of signoff-12 in place. The own checks ran from
the same clone once the top's parasitics check had passed, one after the
other (``make check-NAME``), and the stricter antenna deck on the top's
GDS beside them.

Sign-off::

  PASS  slack        42 of 42 items passed, 118 s
  PASS  lvs          11 of 11 items passed, 733 s
  PASS  drc          3 of 3 items passed, 1877 s
  SIGNOFF PASS rci_top: 31 passed; not applicable: frozen, faults, record

Setup +0.091 ns (slow func), hold +0.049 ns (fast func), 115.35 mW,
46,112 cells, 930,312 um2 of cells, clock-pin slew 95.81 ps at typical.

Own checks:

- budget conformance: PASS, every bank pin within its budget in the four
  placements. Narrowest: ``scan_in*`` of u_bank0 0.078 ns (slow func),
  ``rsp_*`` setup of u_bank3 0.086 ns, ``rsp_*`` hold of u_bank1 0.092 ns
  and of u_bank2 0.094 ns (fast). The flat means of the banks' registers
  at slow were 3.375, 3.360, 3.428 and 3.447 ns.
- flat timing: FAIL in one of four corner and mode sessions::

    flat_timing: slow func all setup WNS -0.033 ns TNS -0.052 ns, hold WNS +0.121 ns THS 0.000 ns
    flat_timing: FAIL in 1 of 4 corner and mode sessions, setup WNS -0.033 ns (slow func), TNS -0.052 ns, hold WNS +0.049 ns (fast func), THS 0.000 ns, parasitics extracted, logs in build/signoff/own/flat_timing

  The three endpoints under zero are registers of ``u_promotion``
  (``g_entry[0].data[26]``, ``g_entry[2].behind[46]``,
  ``g_entry[0].data[46]``), all from the input ``prom_cmd_ready``. Flat,
  the input delay counts from the register nearest the mean over every
  register of the die, 3.324 ns at slow, where the top's sign-off counts
  from the top registers' mean, 3.220 ns. The later bank clocks of
  top-final-10 raised the die's mean by about 0.10 ns, and the ECO step
  had repaired these paths only to +0.10 ns against the top's own mean.
  Every path inside the banks passed (setup +0.155 ns).
- scan shift, four-state, TopMetal2 spacing, clock slew and floorplan
  targets: PASS. IR drop and latency, which read the finished report,
  were not run on this layout.
- stricter antenna deck on the top's GDS: one net over 200 (200.5, the
  bank's), none over 220.

The layout was not handed off: top-final-11 rebuilds the top's final stage
with the inputs repaired against the die's mean.
