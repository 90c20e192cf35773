release-1.0.2: the release runs of the second RTL repair
=========================================================

Release 1.0.2 is the layout of the RTL of commit ab5ef25: rci_bank of run
bank-route-12 (its inputs did not change from release 1.0.1) and rci_top
of run top-final-14, built by the flow of commit 03447af, with the views of
commit b7081a4. It holds no feature that release 1.0.1 lacks. It repairs
the register slave's power-up state and the renewed credit wait of a host
insert (README, section Release 1.0.2).

How it was signed off
---------------------

1. The top was rebuilt from synthesis on the repaired RTL (top-final-13).
   Flat timing and budget conformance, run on the views' extraction before
   any sign-off, missed; a change to the top's ECO hook rebuilt only the
   top's final stage (top-final-14), and both then passed.
2. The bank's sign-off on the new RTL and bench: SIGNOFF PASS with 30
   passed (signoff-16, on b7081a4).
3. The top's sign-off: signoff-17 was stopped by the end of a session
   before its DRC and LVS ended. signoff-18 ran it again alone on a clean
   clone of da92e0e (flow and views of b7081a4): SIGNOFF PASS with 31
   passed. Every own check then passed through the ``make signoff``
   recipe's status files and summary, with signoff/pending empty.
4. The figures of signoff-18 went into runs/signoff.csv (6032460).
   ``signoff run --release`` then ran on each level on a clean clone of
   6032460, with the build folder of signoff-16 and signoff-18 and an
   output folder of its own: the bank first, then the top, which read the
   bank's release report for the bank that it holds as a black box.
5. ``make handoff`` then wrote 23 files and the manifest, with views/
   unchanged.

No single ``make signoff`` ran from an empty build folder to SIGNOFF PASS on
the release commit: the views must be committed after the build that
writes them, and the top's final stage was rebuilt after the first checks.

Release runs
------------

The bank's release run, on 6032460 (18 min 46 s, beside the own checks of
signoff-18)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  drc          3 of 3 items passed, 931 s
  PASS  lvs          11 of 11 items passed, 963 s
  PASS  mutants      2 of 2 items passed, 1124 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rci_bank: 31 passed; not applicable: frozen, levels, faults

The top's release run, on 6032460 (29 min 32 s, alone on the machine),
which read the bank's release report (/var/cache/rci_release/bank/report.json
on this machine)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 1340 s
  PASS  mutants      2 of 2 items passed, 1766 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rci_top: 32 passed; not applicable: frozen, faults

Both runs repeated the figures of their sign-offs: the bank setup
+0.155 ns and hold +0.059 ns, 17.65 mW; the top setup +0.293 ns and hold
+0.041 ns, 115.05 mW, IR drop 0.149%, lines and branches covered 100% and
99.7%, mutants caught 100% and 90%.
