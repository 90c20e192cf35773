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

The picture is the routed top (run top-final-02): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-07), with its
four SRAM rows, their channels and the side column that joins them.

## Targets and results

Figures come from the RTL of commit 7b64de1, the flow of commit 24802e0
and the runs named. `make signoff` ran from end to end (run signoff-02), and
nothing is signed off. The bank ends SIGNOFF OPEN on one SRAM output 0.84 fF
over its load. The top's run there ended SIGNOFF FAIL: the kernel killed four of its
DRC decks for memory (8 jobs, up to 23 GB a deck), its LVS stopped
because it read the bank's report folder while the bank's own run was
rewriting it, and its slack, clocks and electrical checks failed only on
pending rows that described the previous top. A run of the top alone on
five jobs (signoff-03) then passed every check but the levels check, which
waits on the bank, and DRC and LVS, which failed only on the rows that
described their stops in signoff-02; those rows are removed, and
`make signoff` now runs the levels one after the other on five jobs each.
Each miss stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | bench `+test=workload` |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | bench `+test=latency` |
| bank setup, slow corner, routed | met | +0.084 ns | signoff-02, bank |
| bank hold, fast corner, routed | met | +0.050 ns | signoff-02, bank |
| bank DRC, LVS, antennas | clean | clean | signoff-02, bank |
| bank slew at the SRAM pins | within Liberty | met | signoff-02, bank |
| bank load at the SRAM outputs | at most 64 fF | 64.84 fF at 1 pin (u_tag1 A_DOUT[47]) | signoff-02, bank |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.266%, VSS 0.204% | `make check-ir` after signoff-03 |
| top setup, slow corner, routed | met | +0.133 ns | signoff-02 and signoff-03, top |
| top hold, fast corner, routed | met | +0.014 ns | signoff-02 and signoff-03, top |
| top clock-pin slew at typical | at most 150 ps | met | signoff-02, top |
| top DRC, LVS, antennas | clean | clean; the stricter antenna deck finds one net at 201.7 | signoff-03 |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 59.9% | bank-route-07 |
| SRAM clock lead over the flip-flops, slow corner | about 0.8 ns | 0.935 to 1.041 ns | `make bank-sram-lead`, bank-route-07 |
| flat timing, four placements, slow func setup | met | -0.064 ns in each placement (TNS -1.064 ns) | `make check-flat-timing` |
| flat timing, fast func hold | met | +0.015 ns | `make check-flat-timing` |
| flat timing, fast shift hold and removal | met | -0.000 ns, rst_n into u_reset_sync.stages[1] | `make check-flat-timing` |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,689) | `make check-scan-shift` |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass, no line wider than 5 um | `make check-tm2` |
| top aspect ratio | at most 1.2 | 1.013 | `make check-floorplan-targets` |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | `make check-floorplan-targets` |
| control outputs known after reset, four-state | pass | pass | `make check-four-state` |
| bench mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | signoff-02, top |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-02, top |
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
for both modes, and both levels from RTL to GDS under `make`, with no router
violation and no antenna left. The flow estimates wires with RC fitted to
sign-off's extraction, and its final stage repairs each routed level once
more from sign-off's extraction (an ECO step) and routes it again. In
signoff-02 every check of the bank passes but its load at one SRAM output,
and in signoff-03 the top passes DRC, LVS, slack, clocks, electrical,
antennas, IR drop, gate simulation, equivalence, crossings, power and every
constraint check. IR drop summed over both levels is 0.266% on VDD and
0.204% on VSS. The
own checks, run by their make targets on the same results, pass: scan shift
through every chain, TopMetal2 spacing, floorplan targets, four-state reset
and latency per bank; clock slew has no limit to judge.

Open:
- one SRAM output of the bank, u_tag1's A_DOUT[47], drives 64.84 fF
  against its limit of 64 fF at the slow corner. The ECO step's repair left
  it on its global-routing estimate (run bank-route-07). The top's levels
  check stays open while the bank's run is OPEN.
- `make signoff` in its new order (the levels one after the other, five
  jobs each) has not yet run from end to end; signoff-02 and signoff-03
  together ran every check of both levels and every own check on the
  present layouts.
- flat timing of the four placements: setup -0.064 ns inside each bank
  placement on a write path into u_tag1 that the bank alone meets, where
  the flat clock tree puts that SRAM's clock pin 1.43 ns ahead of the
  launching register; -0.021 ns on scan_en into the banks' read registers
  in func; and a removal check at the top's reset synchronizer that reads
  -0.000 ns in shift at the fast corner.
- IR drop is judged with ideal supplies at every pin shape of a level's
  top layer, which understates a real bump or pad feed.
- the stricter antenna deck of the sign-off notes (a copy of the kit's
  deck that counts no diode, run by hand on the top's GDS) reports one net
  at a cumulative ratio of 201.7 against 200, at x = 1,352 um and y = 1,007 um; the
  notes let a ratio up to 220 stand. It is a probe, not a make target.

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

The final stage of each level (`make bank-final`, `make top-final`) ends in
an ECO step: `signoff run --only parasitics` extracts the routed level, and
flow/common/eco.tcl buffers each macro output whose extracted load reaches
half of its Liberty limit, repairs slew, load, setup and hold on that
extraction and routes the level again. A touch-up stage follows
(`make bank-touchup`, `make top-touchup`, flow/common/touchup.tcl): sign-off
extracts the level as the ECO left it, setup is repaired by sizing cells
and hold where it misses, and only the nets of the changed cells are routed
again. The views, the images and `make signoff` start from it.

Other targets: `make bank-touchup`, `make top-touchup` and the stages before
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
