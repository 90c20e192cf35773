signoff-03: the top alone after signoff-02
==========================================

``signoff run signoff/rci_top.toml -j 5 --record`` ran on the same top
(top-final-02) after the bank's run of signoff-02 had ended, with nothing
else on the machine. A first start on 8 jobs was stopped before its DRC, to
keep the decks within memory.

It ended::

  SIGNOFF FAIL rci_top (not signed off): 27 passed; failed: drc, lvs; open: levels; not applicable: frozen, rebuilt, faults, record

DRC (1,920 s) and LVS passed every item of their own and failed only on
the rows that signoff/pending held for their stops in signoff-02, which the
run read at its start and found stale; the rows were removed during the
run::

  FAIL  lvs          11 of 12 items passed, 944 s
          fail pending/*: nothing fails under the pending row rci_top:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 1920 s
          fail pending/*: nothing fails under the pending row rci_top:drc: remove the row
          note: density was not checked

Every other check passed: lock, design, size, placement, antenna, grid,
structure, crossings, equivalence, macros, parasitics, electrical, corners,
slack (setup +0.133 ns, hold +0.014 ns), routing, power, bench, coverage,
exceptions, clocks, constraints, SDC, IR drop, RTL, gate simulation and
mutants. The levels check stays open while the bank's run is OPEN. With the
rows gone, nothing of the top is open but that. ``make check-ir`` then
summed both levels' drops: VDD 0.121% + 0.145% = 0.266% and VSS 0.071% +
0.133% = 0.204%, against 3% a rail and 1.5% a level. runs/signoff.csv holds
the figures that --record wrote.
