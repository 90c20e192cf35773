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

The picture is the routed top (run top-final-09): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-12), with its
four SRAM rows, their channels and the side column that joins them.

## Layout of the repaired RTL

The current layout is the one that the flow of commit 58175f5 builds from
the RTL of commit d102262: rci_bank of run bank-route-12 and rci_top of run
top-final-09. The RTL of d102262 takes an AHB transfer whose address phase
a shared bus completes while `rst_n` is low, decides a write start or a
host insert only once the operations in flight that could give back its
table entry or promotion credit have answered, and ages at once when
`AGE_INTERVAL` is written below the running count (runs/top-final-08.rst).
The flow differs from release 1.0 only in the top's ECO hook, which also
widens the drivers of eight clock-gate enables (runs/top-final-09.rst).

Both levels were built from an empty build folder on a new machine. The
bank's stages repeat exactly: its views are those of release 1.0, and its
sign-off on the repaired RTL and bench passed (run signoff-12, SIGNOFF PASS
with 30 passed). The top's first layout (top-final-08) failed sign-off on
one setup endpoint by 0.034 ns, and its final stage was rebuilt
(top-final-09). The top's sign-off then ran alone on commit cda565a, whose
views/ are those of that build (run signoff-13): SIGNOFF PASS with TOPPASS
passed. Every own check passed on these layouts except budget conformance,
which fails on 181 bank pins and has a row in signoff/pending (Status).
This layout is therefore not declared a release: release 1.0
(runs/release-1.0.rst) stays the last one, and its layout does not hold the
repaired RTL. No `signoff run --release` and no single `make signoff` ran
to the end on the current layout.

The stricter antenna deck of the sign-off notes reads no net over 220 on
either GDS: the worst is one net of the bank at 200.5, which those notes
let stand (bank-route-12, top-final-09).

`make handoff` hands off the GDS, LEF and Liberty (slow, typical, fast) of
both levels, their netlists, sign-off's SPEF at each corner, the SDC of each
mode, doc/budgets.rst and a manifest of SHA-256 sums, in build/handoff. LEF
and Liberty are committed in views/, and sign-off holds them equal to the
rebuilt ones. doc/handoff.rst is the integration note for the parent.

## Targets and results

Figures come from the current layouts (bank-route-12 and top-final-09; flow
commit 58175f5, views commit cda565a, RTL commit d102262) and the runs
named. signoff-12 is the bank's sign-off on them, and signoff-13 the top's
with every own check.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run (conditions in the plan, section Throughput) | at least 99.5% | 99.9% | signoff-13 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | signoff-13 (`make check-latency`) |
| bank setup, slow corner | met | +0.155 ns | signoff-12 |
| bank hold, fast corner | met | +0.059 ns | signoff-12 |
| top setup, slow corner | met | +0.090 ns | signoff-13 |
| top hold, fast corner | met | +0.045 ns | signoff-13 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.098 ns (slow func), hold +0.045 ns (fast func), TNS and THS 0 | signoff-13 (`make check-flat-timing`) |
| bank pin budgets, four placements | kept | **not kept**: 181 pins over, worst `rsp_*` hold at u_bank2 (0.104 ns over), `scan_en` at slow func (0.245 to 0.386 ns over), `scan_in*` of u_bank2 and u_bank3; listed in signoff/pending | signoff-13 (`make check-budgets`) |
| clock-pin slew at typical | at most 150 ps | bank 70.84 ps, top 95.81 ps | signoff-12, signoff-13 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | bank 0.187 ns (2 pins within 10%), top 0.187 ns (6 pins within 10%) | signoff-13 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-12, signoff-13 |
| stricter antenna deck | ratio at most 220 | worst 200.5, one net of the bank, in both GDS; no other net over 200 | bank-route-12, top-final-09 |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.250%, VSS 0.195% (bank 0.076% and 0.062%, top 0.174% and 0.134%) | signoff-13 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-12 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-13 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-13 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-13 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.4% | signoff-13 (`make check-floorplan-targets`) |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,692 to 2,693) | signoff-13 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-13 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-13 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-13, signoff-12 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-13 |
| workload power, top with its banks | | 115.26 mW (bank alone 17.65 mW) | signoff-13, signoff-12 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.673 to 1.136 ns, the same in each placement | signoff-13 (`make clock-report`) |
| protocol models | pass | pass (2.3 M and 22.8 M states) | `make model`, model/README.rst |

## Status

RTL freeze is declared at commit d102262, the last commit that changed
rtl/. From here an RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/floorplan.rst, doc/budgets.rst), the review table
(doc/design_review.rst), the two Murphi models, the reference model and its
recorded cases, the full RTL, the top-level testbench with its AHB fabric
model and its mutant and coverage bars met, the constraints for both modes,
and both levels from RTL to GDS under `make`. The flow holds clock-path
slew to a limit in the SDCs. Each routed level is repaired once more from
sign-off's extraction, in an ECO step that routes only what it touched.
Before any edit, that step splits the clock nets that their wire limits,
and it protects SRAM inputs whose antenna ratio, with the SRAM's own share,
passes 90% of the limit. The timing views' setup and hold arcs carry the
level's derates (run view-checks-01). Both levels end SIGNOFF PASS on the
current layouts (signoff-12, signoff-13), and every own check passes on
them but budget conformance. CI from a clean clone with an empty HOME
passed on f630a0f (9 passed, 13 min 47 s).

Open:
- budget conformance at the bank pins fails on the current top, and
  signoff/pending has its row. The top's own registers are now clocked
  later: their mean arrival at slow is 3.220 ns, against 2.978 ns (u_bank2)
  to 3.369 ns (u_bank1) for the banks, where the banks used to be 0.14 to
  0.51 ns after the top (clock report of signoff-13, die skew 0.970 ns). So
  `rsp_*` of u_bank2 and u_bank3 need 0.104 and 0.017 ns more external
  hold delay than the budget of 0.0 ns gives, and `scan_en` and two banks'
  `scan_in*` arrive 0.083 to 0.386 ns after their budgets at slow in mode
  func. Flat timing of the four placements passes (hold +0.045 ns), so the
  bank's own margins carry these paths, but the bank was signed off against
  budgets that the top no longer keeps. The `prom_*` inputs are the top's
  narrowest ports, +0.091 ns of setup with the bank's views (`make
  port-slack`).
- the ECO step's estimate of a net that it reroutes comes from the global
  route. On top-final-08 it predicted a worst setup of +0.102 ns, and
  sign-off read -0.034 ns at the enable of a lane 3 response-merge clock
  gate. The top's hook now widens that lane's enable drivers before the
  repair. A probe of the routed top found 95 clock-gate enables driven
  from more than 150 um away; the other 87 were not touched.
- the ECO step reads the shift SDC over the func one in one session, so
  the func SDC's exceptions stay in force in its view of mode shift. That
  hid a removal miss on `rst_n` in mode shift (0.200 ns at slow,
  top-final-06), which a delay cell placed by the top's own hook
  (flow/rci_top/eco_global_route.tcl) now mends. Correcting eco.tcl
  changes an input of the bank's final stage too, and rebuilds both levels.
- flow/common/repair.tcl says that the legalizer put the bank's earlier
  antenna cells 30 to 170 um from their gates. Measured on the routed
  database of bank-route-11 they stood 13.3 to 224.7 um from the nearest
  gate of their net (runs/bank-route-12.rst). The comment is wrong, and
  correcting it changes an input of the place stage.
- placing the bank's antenna cells under its input pins moves the cells
  that they cover in the full corner under the pins: a probe of that step
  on the tree's database moved 205 cells by up to 153 um, among them 47
  input and 41 output buffers (bank-route-12). The repairs after global routing and
  the ECO step met timing on the result, but the corner stays full (80% to
  109% in 40 um squares), and an input or output buffer there can stand
  far from its pin.
- the SDCs' clock-path limit of 0.195 ns at the slow corner was derived from
  the tree buffers' slow-to-typical slew ratio of 1.53. A clock net limited
  by its wire scales less. On the current layouts every clock-network pin
  is within 150 ps at typical (bank tree 0.149 ns at
  delaybuf_21_clk_split_eco11401/A, top tree 0.115 ns; flip-flop and macro
  pins 0.088 and 0.096 ns; clock report of signoff-13). Sign-off holds only
  flip-flop and macro clock pins to 150 ps.
- the top's own input ports have no antenna cell under their pins, and its
  abstract carries no antenna values, so the parent must protect the nets
  that it drives into the top (doc/handoff.rst).
- no `signoff run --release` ran on the current layouts, and no single
  `make signoff` ran to its end on them: the bank's sign-off is that of the
  `make signoff` on 4de1d9b (signoff-12), and the top's ran alone with the
  own checks after it (signoff-13).
- doc/budgets.rst holds the budget table and figures of signoff-11, the
  release 1.0 top; it was not regenerated for the current top, whose full
  budget report is runs/signoff-13-budgets.rpt.
- the bench's completion case of serial equivalence accepts either order of
  the completion and the write start, and its admission-credit case sweeps
  6 to 24 cycles after the miss, centred on the issue time measured on this
  RTL; a pipeline change would need that window widened.
- IR drop is judged with ideal supplies at every pin shape of a level's top
  layer, which understates a real bump or pad feed.
- two control mutants survive the bench, because neither changes any output
  of rci_top (tb/README.rst gives the reasoning).

signoff/pending lists budget conformance.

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
flow/common/eco.tcl places an antenna cell beside each SRAM input whose
antenna ratio, with the SRAM's own share from its LEF, passes 90% of the
limit, buffers each macro output whose extracted load reaches half of its
Liberty limit, splits each clock net that its wire limits, repairs
clock-net slew, slew, load, setup and hold in mode func on that extraction,
then hold in mode shift, and routes only the nets that it touched. The views (`make bank-views`, `make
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
