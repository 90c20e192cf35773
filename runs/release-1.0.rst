release-1.0: the release runs
=============================

Release 1.0 is the layout that the flow of commit 00dbabe builds from the
RTL of commit 7b64de1: rci_bank of run bank-route-12 and rci_top of run
top-final-07. It replaces the layouts of bank-route-11 and top-final-05
(commit 1d826cf), whose release runs passed but whose top GDS held one net
at 369.2 on the stricter antenna deck of the sign-off notes, against the
220 that those notes let stand.

How it was built and signed off
-------------------------------

1. ``make signoff`` began at 18:21 UTC on a clean checkout of 0d1ec44 (the
   second attempt at the antenna fix, runs/bank-route-12.rst), with a
   build folder that began empty. It built the bank (bank-route-12) and
   the top (top-final-06) and ran the bank's sign-off. That failed only on
   rebuilt, because the committed views/ were still those of the earlier
   release, and the run was stopped in the top's sign-off.
2. Commit 1d320f3 adds the views of that build, as ``make handoff-views``
   had written them.
3. ``make signoff`` on a clean checkout of 1d320f3, in the same build
   folder, rebuilt no stage. rci_bank ended SIGNOFF PASS with 30 passed
   (signoff-10). The top's sign-off failed slack on removal in mode shift,
   0.200 ns at slow, from rst_n to the two stages of u_reset_sync
   (top-final-06). The ECO step had not seen it: it reads the shift SDC
   over the func one, whose false hold path from rst_n stays in force.
4. Commits 57ab6a5 to 00dbabe give the top's final stage a hook
   (flow/rci_top/eco_global_route.tcl) that puts a delay cell before the
   stages' reset pins; runs/top-final-07.rst gives the four runs that
   stopped on the way. Only the top's final stage and views were rebuilt
   (top-final-07), in a copy of the build folder, with make's stamps
   21:42:20 to 22:08:40 UTC.
5. Commit a37812e adds the top's views of that build.
6. On a clean checkout of a37812e in that build folder, ``signoff run
   signoff/rci_top.toml -j 5 --record`` ran alone (22:08:56 to 22:44:57
   UTC, 36 min 1 s) and ended SIGNOFF PASS with 31 passed (signoff-11).
   The bank's sign-off folder there is a copy of signoff-10's; the bank's
   layout and stage inputs are the same. The own checks then ran by their
   make targets, with the status files and the summary of the ``make
   signoff`` recipe. This step is therefore not one ``make signoff``
   command.
7. Commit 07be649 adds the top's figures that ``--record`` wrote to
   runs/signoff.csv (the bank's are in b78544e). ``signoff run --release``
   ran on the top on a clean checkout of 07be649 with the same build
   folder and an output folder of its own. The bank's release run had run
   on a clean checkout of b78544e, in the build folder of signoff-10.
8. ``make clock-report``, ``make port-slack``, ``make
   check-antenna-strict``, ``make handoff`` and ``make images`` ran on the
   release results.

No later commit changes an input of a flow stage. No single ``make
signoff`` ran from an empty build folder to SIGNOFF PASS on the release
commit: the views must be committed after the build that writes them, and
the top's final stage was rebuilt after the first sign-off.

Wall time of each stage
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (make's stamps)
     - run
   * - bank: synthesis, floorplan, placement, tree
     - 13 s, 14 s, 1 min 55 s, 1 min 21 s
     - bank-route-12
   * - bank: routing (global and detailed)
     - 29 min 56 s
     - bank-route-12
   * - bank: final stage, extraction and ECO step
     - 10 min 49 s
     - bank-route-12
   * - bank: views, three corners, with sign-off's extraction
     - 1 min 48 s
     - bank-route-12
   * - top: synthesis, floorplan, placement, tree
     - 24 s, 29 s, 4 min 58 s, 5 min 0 s
     - top-final-06
   * - top: routing
     - 39 min 41 s
     - top-final-06
   * - top: final stage with the reset delay cell, and views
     - 20 min 16 s and 6 min 4 s
     - top-final-07
   * - the bank's sign-off, ``--record``
     - 14 min 32 s
     - signoff-10
   * - the top's sign-off, ``--record``
     - 36 min 1 s (DRC 2,153 s)
     - signoff-11
   * - the own checks
     - 18 min 23 s, side by side with the top's release run
     - signoff-11
   * - ``signoff run --release`` on the bank
     - 12 min 25 s
     - this record
   * - ``signoff run --release`` on the top
     - 21 min 46 s
     - this record
   * - ``make clock-report`` and ``make port-slack``
     - 163 s and 1 min 41 s, side by side with the top's release run
     - signoff-11
   * - stricter antenna deck, top and bank
     - 1,033 s and 227 s of KLayout
     - this record
   * - ``make handoff`` and ``make images`` on a clean checkout of f2da5e3
     - 2 s (23 files and the manifest; views/ unchanged) and 6 s
     - this record

Release runs
------------

The bank's release run, on b78544e::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rci_bank: 31 passed; not applicable: frozen, levels, faults

The top's release run, on 07be649, ended SIGNOFF PASS with 32 passed in
21 min 46 s. Its closing lines were not copied into this record when it
was written, and its output folder is gone, so they are not quoted here.

Stricter antenna deck
---------------------

``make check-antenna-strict`` ran the stricter copy of the kit's antenna
deck from the sign-off notes, which counts no diode, on both GDS files::

  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5       (rci_bank, bank-route-12, 227 s)
  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5       (rci_top, top-final-07, 1,033 s)

The one net over 200 is the same in both: it has the bank's coordinates
(830.09, 300.68) and lies inside the bank, away from its ports, at 200.5 on
Metal3, which the sign-off notes let stand. ``req_bucket[5]`` of u_bank3
(369.2 in the earlier release) and the top's two nets at 216.9 and 206.2
are gone. runs/bank-route-12.rst gives the fix: an antenna cell under each
of the bank's input pins.

Figures against the README
--------------------------

Every figure of the README's table of targets comes from signoff-10,
signoff-11, bank-route-12 or this record, on the layouts above. The release
runs compare the main figures with runs/signoff.csv, which signoff-10 and
signoff-11 wrote, and passed that check (record).
