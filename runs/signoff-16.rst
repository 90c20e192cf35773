signoff-16: the bank's sign-off on the repaired RTL and bench
============================================================

``signoff run signoff/rci_bank.toml -j 5 --record`` on a clean clone of
commit b7081a4, 00:13 to 00:36 UTC (23 min 12 s). The bank's layout is
that of bank-route-12: its RTL did not change, and its stages were not out
of date. The run exercises the new bench, since the bank's function checks
run the top-level testbench with the bank's netlists in place.

An earlier run of the same kind on commit 1d234d0 (22:12 to 22:33 UTC),
before the bench followed the new reset text, passed every layout and
timing check but failed bench, coverage, mutants and gatesim on the SR-4
cases of the reset run::

  FAIL  gatesim      16 of 18 items passed, 1110 s
          fail synth/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL SR-4 shared bus, CTRL write with its address phase at 3 edges before R1

signoff-16::

  PASS  slack        42 of 42 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 881 s
  PASS  gatesim      18 of 18 items passed, 1258 s
  PASS  mutants      2 of 2 items passed, 1389 s
  PASS  drc          3 of 3 items passed, 1325 s
  SIGNOFF PASS rci_bank: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.155 ns, hold +0.059 ns, 17.65 mW, as in signoff-12. The gate-level
runs include the two power-up runs, from the check's three random starts
and from all ones, on the synthesized and the final netlist. Four of the 30
mutants drawn over all modules and one of the 20 in control logic survive
(86.7% and 95% caught, against bars of 85% and 70%), the same figures as
signoff-12.
