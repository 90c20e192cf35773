release-1.0: the release runs
=============================

Release 1.0 is the layout that the flow of commit 2d2ce09 builds from the
RTL of commit 7b64de1: rci_bank of run bank-route-11 and rci_top of run
top-final-05. It replaces the layouts of bank-route-10 and top-final-04,
whose release runs passed but whose own checks missed on budget
conformance and clock slew (runs signoff-06 and signoff-07).

How it was built and signed off
-------------------------------

1. ``make signoff`` began at 13:22 UTC on a checkout of 07e958d, with a
   build folder that began empty. It built the bank and stopped in the
   top's placement, when the bank's own checks showed a clock-gate pin at
   0.197 ns and one antenna net at 222.6 (bank-route-11). Three commits
   changed only the ECO step (fb68cbb, 5525366, 2d2ce09). ``make
   signoff`` on 2d2ce09 then rebuilt the bank from its final stage and the
   top from its floorplan in the same build folder. The run was stopped as
   it began the bank's sign-off, because the committed views/ were still
   those of the earlier layouts, and sign-off's rebuilt check holds them
   equal to the rebuilt ones.
2. Commit 6e18e01 adds those views, as ``make handoff-views`` had written
   them.
3. ``make signoff`` ran as one command on a checkout of 6e18e01 in that
   build folder (15:57 to 17:08 UTC, 70 min 44 s). It rebuilt no stage, and
   its log holds no "inputs changed". rci_bank and rci_top ended SIGNOFF
   PASS, every own check passed, and signoff/pending was empty (signoff-08,
   signoff-09).
4. Commits 59d0c2c and 505bcab add the figures that ``--record`` wrote to
   runs/signoff.csv. ``signoff run --release`` ran on each level, on a
   checkout of those commits with the same build folder and an output
   folder of its own.
5. ``make handoff``, ``make images``, ``make port-slack``, ``make
   clock-report`` and ``make check-antenna-strict`` ran on the same
   results.

No later commit changes an input of a flow stage, so on a checkout of the
release commit with that build folder ``make`` rebuilds nothing.

Wall time of each stage
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (make's stamps)
     - run
   * - bank: synthesis, floorplan, placement, tree
     - 11 s, 12 s, 2 min 16 s, 1 min 30 s
     - bank-route-11
   * - bank: routing (global and detailed)
     - 31 min 27 s
     - bank-route-11
   * - bank: final stage, extraction and ECO step (2d2ce09)
     - 12 min 8 s
     - bank-route-11
   * - bank: views, three corners, with sign-off's extraction
     - 1 min 46 s
     - bank-route-11
   * - top: floorplan, placement, tree
     - 37 s, 6 min 38 s, 6 min 22 s
     - top-final-05
   * - top: routing
     - 47 min 10 s
     - top-final-05
   * - top: final stage, extraction and ECO step
     - 13 min 3 s
     - top-final-05
   * - top: views
     - 5 min 28 s
     - top-final-05
   * - ``make signoff`` on 6e18e01, no stage out of date
     - 70 min 44 s: the bank's sign-off 15 min, the top's 36 min (DRC
       2,133 s), the own checks 20 min
     - signoff-08, signoff-09
   * - ``signoff run --release`` on the bank
     - 11 min 53 s
     - this record
   * - ``signoff run --release`` on the top
     - 21 min 54 s
     - this record
   * - ``make handoff``
     - seconds: 23 files and the manifest, views/ unchanged
     - this record
   * - ``make clock-report``
     - 155 s
     - signoff-09
   * - stricter antenna deck, top and bank
     - 994 s and 266 s of KLayout
     - this record

Release runs
------------

The bank's release run::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  drc          3 of 3 items passed, 653 s
  PASS  mutants      2 of 2 items passed, 711 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rci_bank: 31 passed; not applicable: frozen, levels, faults

The top's release run::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  drc          3 of 3 items passed, 937 s
  PASS  clocks       10 of 10 items passed, 992 s
  PASS  mutants      2 of 2 items passed, 1307 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rci_top: 32 passed; not applicable: frozen, faults

``make handoff`` rebuilt no stage. It wrote build/handoff, 23 files and a
MANIFEST with their SHA-256 sums, and left the committed views/ unchanged.

Stricter antenna deck
---------------------

``make check-antenna-strict`` ran the stricter copy of the kit's antenna
deck from the sign-off notes, which counts no diode, on both GDS files::

  antenna_strict: PASS 0 nets over 200, none over 220, worst ratio none        (rci_bank)

  antenna_strict: FAIL 1 nets over a cumulative ratio of 220 and 0 violations of other rules, worst ratio 369.2
    net of 2 gates at polygon: (1414.29,968.485;...): worst cumulative ratio 369.2 (Ant.b_Metal4), over the tolerance
    net of 2 gates at polygon: (1287.98,1679.125;...): worst cumulative ratio 216.9 (Ant.b_Metal4), tolerated
    net of 2 gates at polygon: (1271.18,1618.645;...): worst cumulative ratio 206.2 (Ant.b_Metal4), tolerated

The bank's two nets of the earlier release (259.3 into ``u_tag1``, 205.6)
are gone. The top's net over 220 lies in ``u_bank3`` (R180). Its gate, at
bank coordinates (1231.4, 36.8), is the input of hold10993, the delay cell
behind the bank input ``req_bucket[5]``, which enters on Metal2. The
bank's antenna cell for that input, port_antenna_7, was legalized at
(1222.6, 109.6), 75 um from the gate. The router joined it through Metal3,
Metal4 and Metal5 (read from the bank's routed wire). So the cell does not
protect the gate below Metal5, and its own wire adds Metal3 and Metal4 to
the gate's side, on top of the top's wire to the pin. The earlier release
read 224.0 on ``req_tag[3]`` of the same bank. A fix places the cell at its
gate before the other cells are legalized, and rebuilds both levels. It is
not fixed in this release.

Figures against the README
--------------------------

Every figure of the README's table of targets comes from signoff-08,
signoff-09 or this record, on the layouts above. The release runs compare
the main figures with runs/signoff.csv, which signoff-08 and signoff-09
wrote, and passed that check (record).
