# Fengcheng-RCI

Fengcheng-RCI is the read-cache index engine of a flash-cache RAID adapter
controller. It maps a 10-bit volume and a 40-bit LBA to one 1 MiB extent of an
8 GiB flash cache, tracks which 64 KiB sub-blocks of every cached extent are
valid, admits extents that miss repeatedly, and keeps the index coherent with
host writes and promotions in flight. It is built in IHP SG13G2 at 117.5 MHz
(8.51 ns) as four placements of one hardened bank partition (`rci_bank`, four
SRAMs each) around the top level (`rci_top`, two count-min SRAMs), 18 SRAMs
in all.

![rci_top routed](runs/rci_top.png)

The picture is the routed top (run top-final-01): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-05), with its
four SRAM rows, their channels and the side column that joins them.

## Targets and results

Figures come from the RTL of commit 7b64de1, the flow of commit 46c9f11 and
the runs named. Nothing is signed off. Both levels are taken through
routing and GDS by `make`, each has had a whole `signoff run`, and each
miss stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | bench `+test=workload` |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | bench `+test=latency` |
| bank setup, slow corner, routed | met | -1.610 ns (488 endpoints) | `signoff run`, bank |
| bank recovery, slow corner, routed | met | -1.037 ns (31 endpoints) | `signoff run`, bank |
| bank hold, fast corner, routed | met | met | `signoff run`, bank |
| bank DRC, LVS, antennas | clean | clean | `signoff run`, bank |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | 0.27% VDD, 0.18% VSS | `make check-ir` |
| top DRC, LVS, antennas | clean | clean; the stricter antenna deck finds none | `signoff run`, top; signoff-01 |
| bank slew and load at the SRAM pins | within Liberty | 24 pins over slew, 40 over load | `signoff run`, bank |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 59.0% | bank-route-05 |
| SRAM clock lead over the flip-flops, slow corner | about 0.8 ns | 0.85 to 0.94 ns | `make bank-sram-lead` |
| top setup, slow corner, routed | met | -0.559 ns (30 endpoints) | `signoff run`, top |
| top hold, fast corner, routed | met | -0.005 ns (1 endpoint) | `signoff run`, top |
| top clock-pin slew at typical | at most 150 ps | 247 ps at 1 of 8,510 pins | `signoff run`, top |
| flat timing, four placements, slow func setup | met | -1.734 to -1.736 ns | `make check-flat-timing` |
| flat timing, fast func hold | met | -0.045 ns at the top, +0.004 ns in the banks | `make check-flat-timing` |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains, 8 top chains of 2,689) | `make check-scan-shift` |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass, no line wider than 5 um | `make check-tm2` |
| top aspect ratio | at most 1.2 | 1.016 | `make check-floorplan-targets` |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | `make check-floorplan-targets` |
| control outputs known after reset, four-state | pass | pass | `make check-four-state` |
| bench mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | `signoff run --only mutants` |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | `signoff run --only coverage` |
| protocol models | pass | pass (2.3 M and 22.8 M states) | `make model`, model/README.rst |
| top cells, first synthesis | about 16,000 | 32,216 | top-synth-02 |

## Status

RTL freeze is declared at commit 7b64de1, the last commit that changed
rtl/. From here an RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/floorplan.rst), the review table (doc/design_review.rst), the two Murphi
models, the reference model and its recorded cases, the full RTL, the
top-level testbench with its mutant and coverage bars met, the constraints
for both modes, and both levels from RTL to GDS, with no router violation
and no antenna left. Each level's whole sign-off run passes DRC, LVS,
antennas, IR drop, gate simulation, power, the grid, the macros and every
constraint check, and the bank's also passes equivalence, crossings and its
clock tree. The top's equivalence, structure and crossings checks failed in
its whole run on configuration alone and pass in separate runs after the
fix (signoff-01). The own checks pass on the routed levels: scan shift through
every chain, TopMetal2 spacing, floorplan targets, four-state reset, static
IR drop per rail (0.27% on VDD and 0.18% on VSS, bank and top added) and
latency per bank.

Open:
- the bank's slow-corner setup and recovery misses and the slew and load
  misses at its SRAM pins, because no repair runs on the routed bank yet. A
  repair from extracted parasitics reached +0.042 ns, but the incremental
  detailed routing after it stopped on the routed wires (run bank-route-05).
  Flat timing shows the same misses in all four placements.
- the top's setup miss in the admission filter, one hold miss into a
  count-min SRAM, one clock pin over the slew limit and one net over its
  load limit (run top-final-01).
- IR drop is judged with ideal supplies at every pin shape of a level's
  top layer, which understates a real bump or pad feed.
- `make signoff` has not yet run from end to end in one go. Its parts ran
  one by one on the same databases: both levels' `signoff run --record`
  and every own check.

signoff/pending lists every open item with its figure.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, every own check on its bad input
(`make check-faults`), `signoff run` on the function checks (lock, design,
bench, coverage, mutants) of `rci_top` and the design checks of `rci_bank`,
the bank flow through placement with the floorplan check, views of the
placed bank, and `signoff run --early` on the placed bank and the
synthesized top.

The whole sign-off of both levels is:

    make signoff

It builds every stage of both levels that is out of date (a stage reruns
when the content of its inputs changes), runs `signoff run --record` on
`rci_bank` and then `rci_top`, runs the project's own checks (flat timing,
four-state simulation, scan shift, TopMetal2 spacing, clock slew, IR drop per
rail, floorplan targets and latency per bank), and prints one table. It
fails on a level that does not end SIGNOFF PASS or OPEN, or on an own check
that fails without a row in signoff/pending.

Other targets: `make bank-final`, `make top-final` and the stages before
them, `make bank-views` (LEF and one Liberty view a corner, each from an
OpenROAD session of its own), `make bank-sram-lead`, `make images`, and
`make model` (the two Murphi models, outside CI). `make help` lists them.

The project needs these tools on PATH: `signoff` (the sign-off command, which
judges every level), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with
the ihp-sg13g2 platform), Yosys, OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3, and `rumur` for `make model` (installed from Debian by the model
script). The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model, case generator, Murphi models |
| tests/ | recorded cases and deliberate bad inputs |
| constraints/ | SDC per level and mode |
| flow/ | Tcl flow library per level |
| signoff/ | sign-off configuration, locked limits, pending items |
| scripts/ | CI, `make signoff` and the project's own checks |
| doc/ | specification, floorplan note, review table |
| runs/ | run table, run records, layout pictures, and signoff.csv, which `signoff run --record` writes |
