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

The picture is the routed top (run top-final-07): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-12), with its
four SRAM rows, their channels and the side column that joins them.

## Release 1.0

Release 1.0 is the layout that the flow of commit 00dbabe builds from the
RTL of commit 7b64de1: rci_bank of run bank-route-12 and rci_top of run
top-final-07. Both levels were built by `make signoff` from a build folder
that began empty, on a clean checkout of 0d1ec44, which puts an antenna
cell under each of the bank's input pins. Sign-off of that build passed
the bank (run signoff-10, SIGNOFF PASS with 30 passed) and failed the top
on one item, removal in mode shift on `rst_n`. The top's final stage was
then rebuilt with a delay cell before its reset synchronizer (top-final-07,
commit 00dbabe), and the top's sign-off ran alone on it (run signoff-11):
SIGNOFF PASS with 31 checks passed, and every own check passed on
the release layouts. The committed views/ are those of that build (commits 1d320f3
and a37812e). `signoff run --release` ends SIGNOFF PASS on both
levels: rci_bank with 31 checks passed (on b78544e, whose bank is the
release's) and rci_top with 32 (on 07be649). No single `make
signoff` ran on the release commit: runs/release-1.0.rst gives each step.

The stricter antenna deck of the sign-off notes reads no net over 220 on
either GDS: the worst is one net of the bank at 200.5, which those notes
let stand. The top's net at 369.2 of the earlier layout is gone.

`make handoff` hands off the GDS, LEF and Liberty (slow, typical, fast) of
both levels, their netlists, sign-off's SPEF at each corner, the SDC of each
mode, doc/budgets.rst and a manifest of SHA-256 sums, in build/handoff. LEF
and Liberty are committed in views/, and sign-off holds them equal to the
rebuilt ones. doc/handoff.rst is the integration note for the parent.

## Targets and results

Figures come from the layouts of the release (bank-route-12 and
top-final-07; flow commit 00dbabe, views commits 1d320f3 and a37812e) and
the runs named.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | signoff-11 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | signoff-11 (`make check-latency`) |
| bank setup, slow corner | met | +0.155 ns | signoff-10 |
| bank hold, fast corner | met | +0.059 ns | signoff-10 |
| top setup, slow corner | met | +0.283 ns | signoff-11 |
| top hold, fast corner | met | +0.032 ns | signoff-11 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.119 ns (slow func, top input `prom_cmd_ready` to a `u_promotion` register), hold +0.032 ns (fast func), TNS and THS 0 | signoff-11 (`make check-flat-timing`) |
| bank pin budgets, four placements | kept | every group of every placement; narrowest: `rsp_*` hold at u_bank2, 0.100 ns inside | signoff-11 (`make check-budgets`), doc/budgets.rst |
| clock-pin slew at typical | at most 150 ps | bank 70.84 ps, top 96.16 ps | signoff-10, signoff-11 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | bank 0.187 ns (2 pins within 10%), top 0.194 ns (6 pins within 10%) | signoff-11 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-10, signoff-11 |
| stricter antenna deck | ratio at most 220 | worst 200.5, one net of the bank, in both GDS; no other net over 200 | bank-route-12, release-1.0 |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.210%, VSS 0.190% (bank 0.076% and 0.062%, top 0.134% and 0.128%) | signoff-11 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-10 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-11 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-11 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-11 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.4% | signoff-11 (`make check-floorplan-targets`) |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,689) | signoff-11 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-11 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-11 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-11, signoff-10 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-11 |
| workload power, top with its banks | | 114.76 mW (bank alone 17.65 mW) | signoff-11, signoff-10 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.673 to 1.136 ns, the same in each placement | signoff-11 (`make clock-report`) |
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
to GDS under `make`. The flow holds clock-path slew to a limit in the SDCs.
Each routed level is repaired once more from sign-off's extraction, in an
ECO step that routes only what it touched (its predicted slack agreed with
sign-off's within 20 ps in run eco-01). Before any edit, that step splits
the clock nets that their wire limits, and it protects SRAM inputs whose
antenna ratio, with the SRAM's own share, passes 90% of the limit. The
timing views' setup and hold arcs carry the level's derates (run
view-checks-01). Both levels end SIGNOFF PASS on the release layouts
(signoff-10, signoff-11), every own check passes on them, and
signoff/pending is empty. `make signoff` built both levels from an empty
build folder on a clean checkout of 0d1ec44; the top's final stage was
rebuilt after that (runs/release-1.0.rst).

Open:
- the banks' registers are clocked after the top's: their mean arrivals at
  the slow corner are 0.14 to 0.51 ns after the mean of the top's own
  registers, the north banks the latest, and the skew across the die is
  1.089 ns (runs/signoff-11-clocks.rpt). Every path between the levels
  meets timing with it. Flat, it leaves the top's input paths the
  narrowest: +0.119 ns from `prom_cmd_ready`, against +0.349 ns for the
  `prom_*` inputs with the bank's views (`make port-slack`), because the
  budget counts from a mean arrival that the banks raise (doc/budgets.rst).
- the ECO step reads the shift SDC over the func one in one session, so
  the func SDC's exceptions stay in force in its view of mode shift. That
  hid a removal miss on `rst_n` in mode shift (0.200 ns at slow,
  top-final-06), which a delay cell placed by the top's own hook
  (flow/rci_top/eco_global_route.tcl) now mends. Correcting eco.tcl
  changes an input of the bank's final stage too, and rebuilds both levels.
- the count-min SRAM u_cm0's A_CLK is clocked 0.053 ns after the mean
  arrival at the top's own flip-flops at the slow corner (0.106 ns ahead in
  the earlier layout). The specification sets a lead for the bank's SRAMs
  only, and sign-off's timing passes.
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
- the ECO step's estimate of a net that it reroutes comes from the global
  route. The top's worst clock pin ends 1 ps within the
  limit (0.194 ns at slow).
- the SDCs' clock-path limit of 0.195 ns at the slow corner was derived from
  the tree buffers' slow-to-typical slew ratio of 1.53. A clock net limited
  by its wire scales less. In the release, every clock-network pin is within
  150 ps at typical (bank tree 0.149 ns at delaybuf_21_clk_split_eco11401/A,
  top tree 0.119 ns; flip-flop and macro pins 0.088 and 0.096 ns; clock
  report of signoff-11). Sign-off holds only flip-flop and macro clock pins
  to 150 ps.
- the top's own input ports have no antenna cell under their pins, and its
  abstract carries no antenna values, so the parent must protect the nets
  that it drives into the top (doc/handoff.rst).
- the bank's release run ran on commit b78544e, before the top's final
  stage was rebuilt; no input of the bank changed after it.
- IR drop is judged with ideal supplies at every pin shape of a level's top
  layer, which understates a real bump or pad feed.
- two control mutants survive the bench, because neither changes any output
  of rci_top (tb/README.rst gives the reasoning).

signoff/pending is empty.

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
