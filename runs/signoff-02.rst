signoff-02: make signoff on the bank of bank-route-07 and the top of top-final-02
=================================================================================

``make signoff`` started at 22:03: it found every stage of both levels up
to date and ran ``signoff run --record`` on both levels side by side (the
bank on 6 jobs, the top on 8). The top's run took 2 hours 10 minutes, most
of it DRC, while a CI run from a clean clone, the stricter antenna deck and
flat timing shared the machine. Its own-check phase was stopped before its
end, because a second run of the top had to empty the top's report folder;
the own checks had run by their make targets on the same results before.

The bank's run took 17 minutes and ended::

  SIGNOFF OPEN rci_bank (not signed off): 27 passed; open: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Its one open item is the load of ``u_tag1.u_macro/A_DOUT[47]``, 64.84 fF
against 64 fF at the slow corner, in both modes. Slack passes at every
corner and mode: setup +0.084 ns at the slow corner, hold +0.050 ns at the
fast corner. Line and branch coverage of the bank's bench are 100%.

The top's run ended::

  SIGNOFF FAIL rci_top (not signed off): 24 passed; failed: drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, rebuilt, faults, record

- slack, clocks and electrical failed only on the rows of signoff/pending
  that described top-final-01 (``nothing fails under the pending row``).
  Setup is +0.133 ns and hold +0.014 ns, and the clock-pin slew and the
  loads are within their limits. The rows are removed.
- DRC did not run to its end: the kernel killed four of its klayout decks
  for memory, holding 12.6, 12.7, 22.7 and 14.2 GB, and the run reported
  ``klayout exited with -9: no output``. The top ran on 8 jobs beside the
  bank's run and other jobs; ``make signoff`` now gives each run 5 jobs.
- LVS stopped on ``inside/rci_bank: nothing shows that this macro is clean``
  and the levels check on ``no run of its own has judged this GDS``: the
  bank's run, side by side, empties build/signoff/rci_bank when it starts,
  so the top read no bank report. ``make signoff`` runs the levels one after
  the other again.

Antennas, IR drop, gate simulation, equivalence, crossings, structure,
power, coverage (100% of lines, 99.7% of branches) and mutants (30 of 30,
control 18 of 20, the two survivors of run signoff-01 again) passed.

The own checks, run by their make targets on the results of this run:

.. list-table:: Own checks on bank-route-07 and top-final-02
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - flat timing
     - FAIL (pending)
     - slow func setup -0.064 ns in each placement (TNS -1.064 ns), worst
       ``u_bankN/u_tag0_forward.take_first[1]`` to ``u_bankN/u_tag1.u_macro/A_DIN[24]``;
       scan_en into the banks -0.021 ns; fast func hold +0.015 ns; slow
       shift passes; fast shift -0.000 ns on the removal check of
       ``u_reset_sync.stages[1]``
   * - four-state
     - PASS
     - 7 control outputs known over 704 cycles
   * - scan shift
     - PASS
     - bank 2 chains of 1,626 to 1,627, top 8 chains of 2,689
   * - TopMetal2 spacing
     - PASS
     - no line wider than 5 um, in 2 layouts
   * - clock slew
     - N/A
     - no SDC sets a clock-path transition limit
   * - IR drop per rail
     - not run
     - needs the top's finished report
   * - floorplan targets
     - PASS
     - bank 59.9%, top aspect 1.013, north channel 39.36 um
   * - latency
     - PASS
     - 9 cycles in each bank

In the flat run the SRAM clock pin of ``u_tag1`` runs 1.43 ns ahead of the
launching register ``take_first[1]``, against the bank's measured lead of
0.94 to 1.04 ns over its flip-flops' mean; the bank alone meets the path.

The stricter antenna deck of the sign-off notes (the kit's deck with diodes
not counted, by ``klayout -b -r``, 14 minutes) on build/rci_top/6_final.gds
reports one net at a cumulative ratio of 201.7 against 200, on two gates at
x = 1,352 um, y = 1,007 um; the notes let a ratio up to 220 stand.
