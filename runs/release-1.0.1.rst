release-1.0.1: the release runs of the repaired RTL
===================================================

Release 1.0.1 is the layout of the repaired RTL (commit d102262): rci_bank
of run bank-route-12 and rci_top of run top-final-12, built by the flow of
commit 39bbb9b, with the views of commit 7fb4e4b. It holds no feature that
release 1.0 lacks.

How it was signed off
---------------------

1. Both levels were built from an empty build folder on a new machine
   (bank-route-12 repeated byte for byte; top-final-08). The bank's
   ``make signoff`` step ended SIGNOFF PASS with 30 passed (signoff-12).
2. The top's final stage was rebuilt from the routed database of
   top-final-08 four times, for a setup miss at sign-off (top-final-09), a
   budget conformance miss (signoff-13, top-final-10), and a flat-timing
   miss (signoff-14, top-final-11, top-final-12). Each rebuild changed only
   the top's ECO hook; each run record gives the cause and the fix.
3. The views of top-final-12 were committed (7fb4e4b), and the top's
   sign-off ran alone on a clean clone of that commit: SIGNOFF PASS with 31
   passed (signoff-15). Every own check then passed through the ``make
   signoff`` recipe's status files and summary, with signoff/pending empty
   (runs/signoff-15.rst).
4. ``signoff run --release`` ran on each level on a clean clone, each with
   an output folder of its own and the build folder of signoff-15: the bank
   on 32117ea, the top on 9e4bec5. No input of a flow stage changed between
   those commits; 9e4bec5 changes only documents.
5. ``make handoff`` (23 files and the manifest; views/ unchanged), ``make
   clock-report``, ``make port-slack``, ``make images`` and the stricter
   antenna deck on the top's GDS ran on these results.

No single ``make signoff`` ran from an empty build folder to SIGNOFF PASS on
the release commit: the views must be committed after the build that
writes them, and the top's final stage was rebuilt after the first
sign-off.

Release runs
------------

The bank's release run, on 32117ea (10 min 38 s)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rci_bank: 31 passed; not applicable: frozen, levels, faults

The top's release run, on 9e4bec5 (18 min 26 s, DRC 882 s), which read
the bank's release report (/var/cache/rci_release/bank/report.json on this
machine) for the bank it holds as a black box::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  drc          3 of 3 items passed, 882 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rci_top: 32 passed; not applicable: frozen, faults

CI from a clean clone of 9e4bec5 with an empty HOME ran beside the top's
release run: 9 passed, 0 failed, 11 min 56 s.
