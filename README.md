# Fengcheng-RCI

Fengcheng-RCI is the read-cache index engine of a flash-cache RAID adapter
controller. It maps a 10-bit volume and a 40-bit LBA to one 1 MiB extent of an
8 GiB flash cache, tracks which 64 KiB sub-blocks of every cached extent are
valid, admits extents that miss repeatedly, and keeps the index coherent with
host writes and promotions in flight. It is built in IHP SG13G2 at 117.5 MHz
(8.51 ns) as four placements of one hardened bank partition (`rci_bank`, four
SRAMs each) around the top level (`rci_top`, two count-min SRAMs), 18 SRAMs
in all.

![rci_top placed](runs/rci_top.placed.png)

The picture is the placed top (run top-place-04), with the banks as views of
the placed bank.

## Targets and results

Figures come from the RTL of commit 7b64de1 and the runs named; the bench
figures from `signoff run --only design,bench,coverage,mutants` on the
testbench of this commit's tree. Nothing is signed off: the design has been
placed at both levels, and the bank's clock tree and routing
(run bank-route-01 overflowed at global routing), the top's clock tree and routing, GDS, the hand-off views and the
whole sign-off run are still open. signoff/pending lists each open item.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.94% | bench `+test=workload` |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | bench `+test=latency` |
| placed setup WNS, slow corner, bank | within 5% of 8.51 ns (-0.43 ns) | -0.012 ns | bank-place-04 |
| placed setup WNS, slow corner, top | within 5% of 8.51 ns (-0.43 ns) | +0.011 ns | top-place-04 |
| bank utilization (cells over core less SRAMs) | at least 56% | 60.8% placed | bank-place-04 |
| top aspect ratio | at most 1.2 | 1.041 | top-place-04 |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | top-place-04 |
| bank cells, first synthesis (`IFW_DEPTH` 32) | about 14,000 | 13,445 | bank-synth-02 |
| bench mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | `signoff run --only mutants` |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | `signoff run --only coverage` |
| protocol models | pass | pass (2.3 M and 22.8 M states) | `make model`, model/README.rst |
| top cells, first synthesis | about 16,000 | 32,216 | top-synth-02 |
| routed timing, both corners, flat | closed | not run yet | |
| static IR drop per rail | within 3% (1.5% a level) | not run yet | |
| DRC and LVS | clean | not run yet | |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst),
the review table (doc/design_review.rst), the two Murphi models, the
reference model and its recorded cases, the full RTL at `IFW_DEPTH` 32, the
top-level testbench with its mutant and coverage bars met, the constraints
for both modes, and the flow through placement at both levels with placed
timing within 5% of the period.

Open: the bank's clock tree and global routing, which overflowed in its
first attempts (run bank-route-01, made with flow scripts not yet committed),
the top's clock tree and routing, GDS and hand-off views, flat
timing with extracted parasitics, and `make signoff`. The project's own
sign-off scripts exist (scripts/) and have run on the placed databases
only. The flow leaves `scan_mode` unbuffered at both levels, which the flat
timing estimate shows as a slow-corner miss. The top is about twice the cell estimate of the
requirements (doc/floorplan.rst gives the breakdown). Items that fail are
listed in signoff/pending with their figures.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, `signoff run` on the function
checks (lock, design, bench, mutants) of `rci_top` and the design check of
`rci_bank`, the bank flow through global placement with the floorplan check,
and `signoff run --early` on the placed bank and the synthesized top.

Other targets: `make bank-place`, `make top-place` and the stages before
them, `make bank-abstract`, `make model` (the two Murphi models, outside CI).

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
| scripts/ | CI and the project's own checks |
| doc/ | specification, floorplan note, review table |
| runs/ | run table, run records and layout pictures |
