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

The picture is the routed top (run top-final-03): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-09), with its
four SRAM rows, their channels and the side column that joins them.

## Targets and results

Figures come from the RTL of commit 7b64de1, the flow of commit cdcd65f
and the runs named. `make signoff` ran from end to end in its present order
(run signoff-04): the bank ends SIGNOFF PASS, and the top
ended SIGNOFF FAIL on one clock pin whose slew at the typical corner is
157.55 ps against 150 ps, with every other check passed, DRC, LVS and the
levels check among them. That item now stands in signoff/pending, and a
run of the top alone on the same layout with that row (signoff-05) ends
SIGNOFF OPEN with 29 checks passed; `make signoff`'s summary then reads
every level passed or open. Flat timing misses by 0.086 ns in one
placement, on scan_en in func. Each miss stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | bench `+test=workload` |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | bench `+test=latency` |
| bank setup, slow corner, routed | met | +0.086 ns | signoff-04, bank |
| bank hold, fast corner, routed | met | +0.052 ns | signoff-04, bank |
| bank DRC, LVS, antennas | clean | clean | signoff-04, bank |
| bank slew and load at the SRAM pins | within Liberty | met | signoff-04, bank |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.254%, VSS 0.198% | `make check-ir` in signoff-04 |
| top setup, slow corner, routed | met | +0.220 ns | signoff-04, top |
| top hold, fast corner, routed | met | +0.013 ns | signoff-04, top |
| top clock-pin slew at typical | at most 150 ps | 157.55 ps at 1 of 8,510 pins (u_crossbar.g_bank[2].u_port.u_host_queue.count[2]) | signoff-04, top |
| top DRC, LVS, antennas | clean | clean (run on the top of top-final-03); the stricter antenna deck was last run on the top of top-final-02 (one net at 201.7) | signoff-04, top |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 60.2% | bank-route-09 |
| SRAM clock lead over the flip-flops, slow corner | about 0.8 ns | 0.941 to 1.043 ns | `make bank-sram-lead`, bank-route-09 |
| flat timing, four placements, slow func setup | met | -0.086 ns in u_bank2 (scan_en into the bank, TNS -4.053 ns); +0.072, +0.049, +0.054 ns in u_bank0, 1 and 3 | `make check-flat-timing` in signoff-04 |
| flat timing, fast hold, func and shift | met | +0.039 ns (fast func) | `make check-flat-timing` in signoff-04 |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,689) | `make check-scan-shift` in signoff-04 |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass, no line wider than 5 um | `make check-tm2` in signoff-04 |
| top aspect ratio | at most 1.2 | 1.013 | `make check-floorplan-targets` in signoff-04 |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | `make check-floorplan-targets` in signoff-04 |
| control outputs known after reset, four-state | pass | pass | `make check-four-state` in signoff-04 |
| bench mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | signoff-05, top |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-05, top |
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
sign-off's extraction. Its final stage repairs each routed level once more
from sign-off's extraction (an ECO step, which first buffers each SRAM
output at half of its load limit) and routes it again, and a touch-up stage
then repairs from a second extraction by sizing and routes only the changed
nets. `make signoff` ran from end to end (signoff-04): the bank signs off
(SIGNOFF PASS), and the top (SIGNOFF OPEN in signoff-05) passes DRC, LVS, slack, electrical, antennas,
IR drop, gate simulation, equivalence, crossings, power, levels, mutants,
coverage and every constraint check. IR drop summed over both levels is
0.254% on VDD and 0.198% on VSS. The own checks, run by their make targets
in signoff-04, pass: scan shift through every chain, TopMetal2 spacing,
floorplan targets, four-state reset and latency per bank; clock slew has no
limit to judge.

Open:
- one clock pin of the top, u_crossbar.g_bank[2].u_port.u_host_queue.count[2],
  reads 157.55 ps of slew at the typical corner against 150 ps. It hangs on
  an inner net of the tree (clknet_6_10_0_clk_regs: one sg13g2_buf_8, 253 fF).
  No stage of the flow holds clock-path slew to 150 ps: the SDCs set no
  clock-path limit, so the own clock-slew check has nothing to judge either.
- flat timing of the four placements: -0.086 ns (TNS -4.053 ns) in u_bank2
  on scan_en from the top's port into the bank's scan-enable pins in func.
  The top alone reads +0.243 ns at that pin with the bank's timing view,
  0.33 ns better than the flat design; the cause is not found.
- IR drop is judged with ideal supplies at every pin shape of a level's
  top layer, which understates a real bump or pad feed.
- the stricter antenna deck of the sign-off notes (a copy of the kit's
  deck that counts no diode, run by hand) last ran on the top of
  top-final-02 and reported one net at a cumulative ratio of 201.7 against
  200; the notes let a ratio up to 220 stand. It is a probe, not a make
  target, and has not run on the present top.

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
when the content of its inputs changes), writes the headed LEF and Liberty
that the committed views/ are held to, runs `signoff run --record` on
`rci_bank` and then `rci_top`, runs the project's own checks (flat timing,
budget conformance, four-state simulation, scan shift, TopMetal2 spacing,
clock slew, IR drop per rail, floorplan targets and latency per bank), and
prints one table. It fails on a level that does not end SIGNOFF PASS or
OPEN, or on an own check that fails without a row in signoff/pending.

The final stage of each level (`make bank-final`, `make top-final`) ends in
an ECO step: `signoff run --only parasitics` extracts the routed level, and
flow/common/eco.tcl buffers each macro output whose extracted load reaches
half of its Liberty limit, repairs clock-net slew, slew, load, setup and
hold in mode func on that extraction, then hold in mode shift, and routes
only the nets that it touched. The views (`make bank-views`, `make
top-views`: LEF and one Liberty view a corner, each from an OpenROAD session
of its own and timed with sign-off's extraction at that corner), the images
and `make signoff` start from it.

The hand-off is:

    make handoff

which writes build/handoff: the GDS, LEF, Liberty at slow, typical and
fast, netlist and sign-off's SPEF at each corner of both levels, the SDC of
each mode, doc/budgets.rst and a manifest with each file's size and SHA-256.
It copies LEF and Liberty into views/, which are committed. It needs a
finished `make signoff`, whose extraction it hands off.

Reports that are not checks: `make clock-report` (insertion delay, skew,
SRAM clock lead, clock-pin slew and tree cells of both levels and the flat
design), `make port-slack` (the top's port groups) and `make
check-antenna-strict` (the stricter antenna deck of the sign-off notes, on
one GDS). Other targets: the stages of each level (`make help`), `make
bank-sram-lead`, `make images`, and `make model` (the two Murphi models,
outside CI).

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
| views/ | LEF and Liberty of both levels, written by `make handoff` |
| flow/ | Tcl flow library per level |
| signoff/ | sign-off configuration, locked limits, pending items |
| scripts/ | CI, `make signoff` and the project's own checks |
| doc/ | specification, plan, floorplan note, partition budgets, integration notes, review table |
| runs/ | run table, run records, layout pictures, and signoff.csv, which `signoff run --record` writes |
