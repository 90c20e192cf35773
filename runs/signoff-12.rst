signoff-12: make signoff on the layouts of the repaired RTL, the top stopped on one setup miss
===============================================================================================

``make signoff`` ran on a clean checkout of 4de1d9b (the views of
top-final-08) with the build folder of that run, so no stage was rebuilt.
It began at 14:01 UTC.

The bank passed in 23 min, on the layout of bank-route-12 and the RTL and
bench of the repair::

  PASS  slack        42 of 42 items passed, 226 s
  PASS  lvs          11 of 11 items passed, 995 s
  PASS  coverage     3 of 3 items passed, 1016 s
  PASS  bench        12 of 12 items passed, 1016 s
  PASS  gatesim      18 of 18 items passed, 1227 s
  PASS  drc          3 of 3 items passed, 1242 s
  PASS  mutants      2 of 2 items passed, 1348 s
  SIGNOFF PASS rci_bank: 30 passed; not applicable: frozen, levels, faults, record

Its figures are those of signoff-10: setup +0.155 ns, hold +0.059 ns,
17.65 mW, clock-pin slew 70.84 ps at typical, IR drop 0.076% (VDD) and
0.062% (VSS), mutants 86.7% of all and 95% of control, lines and branches
100%.

The top's run failed its slack check at 552 s, on one endpoint of 26,307
(runs/top-final-08.rst gives the path)::

  FAIL  slack        41 of 42 items passed, 552 s
        fail setup/func/slow_1p08V_125C: -0.033635 ns (at least 0), u_crossbar.g_bank[1].u_port.ret_admit$_DFF_PN0_/Q to u_response_merge.g_lane[3].g_row[2].u_gate.u_cell/GATE; 1 of 26307 endpoints miss, by 0.03363 ns in all

The run was stopped there, with the checks that had passed by then (lock,
rebuilt, design, size, antenna, structure, grid, placement, equiv,
parasitics, electrical, corners), and the top's final stage was rebuilt
(top-final-09). The own checks did not run on this layout.
