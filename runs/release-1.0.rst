release-1.0: the release runs
=============================

Release 1.0 is the layout that the flow of commit a486cb1 builds from the
RTL of commit 7b64de1. A checkout of the flow in its own folder built both
levels with ``make bank-views`` and ``make top-final top-views`` into a build
folder that began empty. Flow changes landed while it ran, and each time
``make`` rebuilt the stages whose inputs they changed: the last commit that
changed an input of a bank stage is c6f1ca9 (the ECO step), of a top stage
a486cb1 (the top's tree stage). No later commit changes an input of a flow
stage, so on a checkout of the release commit with that build folder
``make`` rebuilds nothing.

``make signoff`` did not run as one command. Its steps ran one by one, in its
order, on those layouts: the bank's sign-off with ``--record``
(signoff-06), the headed views (``make handoff-views``), the top's sign-off
with ``--record`` (signoff-07), and the own checks by their make targets.
Then ``signoff run --release`` ran on each level, and ``make handoff``.

Wall time of each stage
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - run
   * - bank: floorplan, placement, tree
     - 11 s, 2 min 7 s, 1 min 39 s
     - bank-route-10
   * - bank: routing (global and detailed)
     - 34 min
     - bank-route-10
   * - bank: final stage, extraction and ECO step
     - 10 min 53 s
     - bank-route-10
   * - bank: views, three corners, with sign-off's extraction
     - 1 min 47 s
     - bank-route-10
   * - top: floorplan, placement, tree
     - 31 s, 5 min 52 s, 6 min 27 s
     - top-final-04
   * - top: routing
     - 45 min 57 s
     - top-final-04
   * - top: final stage, extraction and ECO step
     - 17 min 5 s
     - top-final-04
   * - top: views
     - 5 min 46 s
     - top-final-04
   * - ``signoff run`` on the bank, ``--record``
     - 16 min
     - signoff-06
   * - ``signoff run`` on the top, ``--record``
     - 44 min (DRC 2,548 s)
     - signoff-07
   * - own checks
     - flat timing 494 s, budgets 481 s, scan shift 101 s, clock slew 128 s,
       the rest 3 s or less
     - signoff-07
   * - ``signoff run --release`` on the bank
     - 12 min (its last check at 731 s)
     - release-1.0
   * - ``signoff run --release`` on the top
     - 24 min (its last check, mutants, at 1,413 s; DRC 1,089 s)
     - release-1.0
   * - ``make handoff``
     - 2 s: no stage was out of date, 23 files and the manifest, views/ unchanged
     - release-1.0
   * - stricter antenna deck, bank and top
     - 299 s and 1,094 s of KLayout
     - release-1.0

Release runs
------------

The bank's release run::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rci_bank: 31 passed; not applicable: frozen, levels, faults

The top's release run, with signoff/pending holding only the rows of the
two own checks::

  PASS  clocks       10 of 10 items passed, 622 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rci_top: 32 passed; not applicable: frozen, faults

``scripts/signoff_summary.py`` read both release runs and the own checks::

  rci_bank           SIGNOFF PASS    3 n/a, 31 pass
  rci_top            SIGNOFF PASS    2 n/a, 32 pass
  flat_timing        PASS            setup WNS +0.132 ns (slow func), TNS 0.000 ns, hold WNS +0.035 ns (fast func), THS 0.000 ns ...
  clock_slew         FAIL (pending)  in 2 of 8 sessions (rci_bank, rci_top), worst 0.233 ns at u_tag0_forward.u_read_gate.u_cell/CLK (rci_bank slow func)
  budgets            FAIL (pending)  4 pins over their budgets; largest view-flat slack difference -0.334 ns at slow shift u_bank0/req_valid ...
  make signoff: every level passed or is open, and every own check passed or is pending, logs in build/signoff/own

Four-state, scan shift, TopMetal2 spacing, IR drop, floorplan targets and
latency passed (signoff-07).

``make handoff`` on the release commit rebuilt no stage, wrote build/handoff
(23 files and MANIFEST with their SHA-256 sums) and left the committed
views/ unchanged.

Figures against the README
--------------------------

Every figure of the README's table of targets comes from signoff-06,
signoff-07, flat-timing-03, bank-route-10 or this record, on the layouts
above. The release runs compare the main figures with runs/signoff.csv,
which signoff-06 and signoff-07 wrote, and passed that check (record).

Stricter antenna deck
---------------------

``make check-antenna-strict`` ran the stricter copy of the kit's antenna
deck from the sign-off notes, which counts no diode, on both GDS files::

  antenna_strict: FAIL 1 nets over a cumulative ratio of 220 and 0 violations of other rules, worst ratio 259.3
    net of 2 gates at polygon: (402.075,356.865;...): worst cumulative ratio 259.3 (Ant.b_Metal3), over the tolerance
    net of 2 gates at polygon: (390.855,340.065;...): worst cumulative ratio 205.6 (Ant.b_Metal4), tolerated

  antenna_strict: FAIL 2 nets over a cumulative ratio of 220 and 0 violations of other rules, worst ratio 259.3
    net of 2 gates at polygon: (402.075,356.865;...): worst cumulative ratio 259.3 (Ant.b_Metal3), over the tolerance
    net of 2 gates at polygon: (1469.97,1000.69;...): worst cumulative ratio 224.0 (Ant.b_Metal4), over the tolerance

The bank's net runs into an input pin of ``u_tag1`` (the gates inside the
SRAM's layout). The top's report holds the same bank net and one net of its
own at 224.0; four more nets lie between 200 and 220, which the notes let
stand. Sign-off's antenna check and the kit's deck pass both levels. These
nets are not fixed in this release.

Not run or not met
------------------

- ``make signoff`` as one command, for the reason above.
- Budget conformance fails on ``req_init_heat*`` at ``u_bank3`` (0.024 ns
  under its minimum at the fast corner), and the clock-slew check on two
  clock-gate pins of the bank (0.233 ns against 0.195 ns at the slow
  corner). Both stand in signoff/pending.
- ``make images`` drew nothing before a fix of its loop (an empty thread
  count); runs/rci_bank.png and runs/rci_top.png were drawn from these
  layouts after it.
