signoff-05: the top alone, with its clock-slew item in signoff/pending
======================================================================

After signoff-04, signoff/pending gained the row rci_top:clocks with the
figure of that run, and ``signoff run signoff/rci_top.toml -j 5 --record``
ran again on the same top (top-final-03), on the bank's passed run of
signoff-04, from 05:27 to 06:03 with nothing else on the machine. It
ended::

  OPEN  clocks       8 of 10 items passed, 358 s
          fail slew/func/typ_1p20V_25C: 157.55 ps (at most 150), u_crossbar.g_bank[2].u_port.u_host_queue.count[2]$_DFFE_PN0P_/CLK; 1 of 8510 pins over [open: ...]
  PASS  drc          3 of 3 items passed, 2036 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN rci_top (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

Its figures equal those of signoff-04 (setup +0.220 ns, hold +0.013 ns,
910,980 um2, 112.43 mW). The summary step of ``make signoff``
(``scripts/signoff_summary.py``), run again on this run's log and report
and the own checks of signoff-04, ended::

  rci_bank           SIGNOFF PASS    6 n/a, 28 pass
  rci_top            SIGNOFF OPEN    4 n/a, 1 open, 29 pass
  flat_timing        FAIL (pending)  in 1 of 4 corner and mode sessions, setup WNS -0.086 ns (slow func), TNS -4.053 ns, hold WNS +0.039 ns (fast func)
  make signoff: every level passed or is open, and every own check passed or is pending, logs in build/signoff/own

Run first on the log of signoff-04 next to this run's report, the summary
stopped on the mismatch (``report.json says OPEN and the log says SIGNOFF
FAIL``), as it should; the log of this run was then put in its place.
