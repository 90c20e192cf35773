signoff-03: the top alone after signoff-02
==========================================

``signoff run signoff/rci_top.toml -j 5 --record`` ran on the same top
(top-final-02) after the bank's run of signoff-02 had ended, with nothing
else on the machine. A first start on 8 jobs was stopped before its DRC, to
keep the decks within memory.

Every check that ended before these notes were written passed: lock,
design, size, placement, antenna, grid, structure, crossings, equivalence,
macros, parasitics, electrical, corners, slack, routing, power, bench,
coverage, exceptions, clocks, constraints, SDC, IR drop, RTL and gate
simulation. LVS compared every net and device and failed only on the row
that signoff/pending held for the LVS stop of signoff-02, which the run
found stale; the row is removed::

  FAIL  lvs          11 of 12 items passed, 944 s
          fail pending/*: nothing fails under the pending row rci_top:lvs: remove the row
          note: black boxes, not checked inside: rci_bank (passed in /var/cache/rci_build/signoff/rci_bank/report.json)

DRC was still running (three decks at 1.5 to 2.5 GB each) when these
notes were written, so the run's verdict is not recorded here, and the row
that signoff/pending held for the DRC of signoff-02 is removed with it
unjudged.
