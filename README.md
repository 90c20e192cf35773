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

The picture is the routed top (run top-final-04): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-10), with its
four SRAM rows, their channels and the side column that joins them.

## Release 1.0

Release 1.0 is the layout that the flow of commit a486cb1 builds from the
RTL of commit 7b64de1: rci_bank of run bank-route-10 and rci_top of run
top-final-04. No later commit changes an input of a flow stage, so `make`
rebuilds nothing on a later checkout with that build folder. Both levels
were built from a build folder that began empty, stage by stage as `make`
ran them. `signoff run --release` ends SIGNOFF PASS on both levels, rci_bank with 31
checks passed and rci_top with 32 (runs/release-1.0.rst).
The project's own checks all pass but two, which stand in signoff/pending:
budget conformance (one pin group 0.024 ns under its minimum at the fast
corner) and clock slew against the SDCs' slow-corner limit (two clock-gate
pins of the bank at 0.233 ns against 0.195 ns). The stricter antenna deck of
the sign-off notes finds two nets over the ratio of 220 that may stand, which
are not fixed.

`make handoff` hands off the GDS, LEF and Liberty (slow, typical, fast) of
both levels, their netlists, sign-off's SPEF at each corner, the SDC of each
mode, doc/budgets.rst and a manifest of SHA-256 sums, in build/handoff. LEF
and Liberty are committed in views/, and sign-off holds them equal to the
rebuilt ones. doc/handoff.rst is the integration note for the parent.

## Targets and results

Figures come from the layouts of the release (flow commit a486cb1) and the
runs named.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | signoff-07 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | signoff-07 (bench `+test=latency`) |
| bank setup, slow corner | met | +0.128 ns | signoff-06 |
| bank hold, fast corner | met | +0.051 ns | signoff-06 |
| top setup, slow corner | met | +0.323 ns | signoff-07 |
| top hold, fast corner | met | +0.035 ns | signoff-07 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.132 ns (slow func), hold +0.035 ns (fast func), TNS and THS 0 | flat-timing-03 |
| bank pin budgets, four placements | kept | every group but `req_init_heat*` at u_bank3: 0.076 ns against its 0.1 ns minimum (fast) | signoff-07, doc/budgets.rst |
| clock-pin slew at typical | at most 150 ps | bank 71.86 ps, top 82.25 ps | signoff-06, signoff-07 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | top 0.193 ns; bank 0.233 ns at 2 of 5,658 pins (clock gates) | signoff-07 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-06, signoff-07 |
| stricter antenna deck | ratio at most 220 | bank 259.3 (one net into u_tag1); top 259.3 (that bank net) and 224.0 | release-1.0 |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.226%, VSS 0.176% | signoff-07 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-06 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-07 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-07 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-07 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.3% | bank-route-10 |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,689) | signoff-07 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-07 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-07 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-07, signoff-06 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-07 |
| workload power, top with its banks | | 114.08 mW (bank alone 17.57 mW) | signoff-07, signoff-06 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.707 to 1.181 ns | signoff-07 (`make clock-report`) |
| protocol models | pass | pass (2.3 M and 22.8 M states) | `make model`, model/README.rst |

## Status

RTL freeze is declared at commit 7b64de1, the last commit that changed
rtl/. From here an RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/floorplan.rst, doc/budgets.rst), the review table
(doc/design_review.rst), the two Murphi models, the reference model and its
recorded cases, the full RTL, the top-level testbench with its mutant and
coverage bars met, the constraints for both modes, and both levels from RTL
to GDS under `make`. The flow holds clock-path slew to a limit in the SDCs,
repairs each routed level once more from sign-off's extraction in an ECO
step that routes only what it touched (its predicted slack agreed with
sign-off's within 20 ps in run eco-01), and writes timing views whose setup
and hold arcs carry the level's derates (run view-checks-01). Both levels
sign off (signoff-06, signoff-07), and flat timing passes in every
placement at both corners and modes (flat-timing-03).

Open:
- budget conformance: `req_init_heat*` reaches u_bank3 0.076 ns after the
  bank's mean clock at the fast corner, against the bank's 0.1 ns minimum.
  Flat hold passes there (+0.051 ns). Lowering the minimum, as was done for
  the other request pins, rebuilds both levels.
- clock slew at the slow corner: two clock-gate clock pins of the bank read
  0.233 ns against the SDCs' 0.195 ns. The project's check takes every pin of
  the clock network; sign-off's electrical check holds the same limit and
  passes, and at the typical corner the bank's worst clock pin is 71.86 ps.
  The ECO step's estimate of those pins was at most 0.191 ns.
- the stricter antenna deck: one net into an input pin of the bank's u_tag1
  at 259.3 on Metal3, and one net of the top at 224.0 on Metal4, over the
  220 that the sign-off notes let stand. Sign-off's antenna check and the
  kit's deck pass both. Neither is fixed.
- the banks' registers are clocked after the top's: 0.06 to 0.64 ns at the
  slow corner, the north banks the latest, so the skew across the die is
  1.262 ns (runs/signoff-07-clocks.rpt). Every path between the levels meets
  timing with it.
- IR drop is judged with ideal supplies at every pin shape of a level's top
  layer, which understates a real bump or pad feed.
- two control mutants survive the bench, because neither changes any output
  of rci_top (tb/README.rst gives the reasoning).

signoff/pending lists every open own check with its figure.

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
