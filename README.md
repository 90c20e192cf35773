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

The picture is the routed top (run top-final-12): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-12), with its
four SRAM rows, their channels and the side column that joins them.

## Release 1.0.1: the repaired RTL

Release 1.0.1 is the layout that the flow of commit 39bbb9b builds from
the RTL of commit d102262: rci_bank of run bank-route-12 and rci_top of run
top-final-12, with views/ of commit 7fb4e4b. The RTL of d102262 takes an
AHB transfer whose address phase a shared bus completes while `rst_n` is
low, decides a write start or a host insert only once the operations in
flight that could give back its table entry or promotion credit have
answered, and ages at once when `AGE_INTERVAL` is written below the running
count (runs/top-final-08.rst). It adds no feature to release 1.0, whose
layout does not hold these repairs.

The flow differs from release 1.0 only in the top's ECO hook
(flow/rci_top/eco_global_route.tcl), which on the routed top also:
- widens the drivers of eight clock-gate enables of the response merge's
  lane 3 (runs/top-final-09.rst);
- moves the port buffer of `scan_en` beside its port, where placement had
  left it 926 um away (runs/top-final-10.rst);
- delays the clocks of the banks that the tree stage clocked before the
  top's registers, so that every bank's registers come 0.10 to 0.30 ns
  after the top registers' mean at slow: four and three `sg13g2_buf_8`
  ahead of the clock leaves of u_bank2 and u_bank3 (top-final-10);
- puts a delay buffer ahead of each promotion-entry clock gate
  (runs/top-final-12.rst);
- repairs the top's inputs with their input delays counted from the die's
  mean clock arrival, as flat timing counts them (runs/top-final-11.rst).

Both levels were built from an empty build folder on a new machine. The
bank's stages repeat exactly: its views are those of release 1.0, and its
sign-off on the repaired RTL and bench passed (run signoff-12, SIGNOFF PASS
with 30 passed). The top's final stage was rebuilt four times after its
first layout, each from the routed database of top-final-08, for a setup
miss at sign-off (top-final-08), a budget conformance miss (top-final-09,
run signoff-13) and a flat-timing miss (top-final-10, run signoff-14;
top-final-11, found before sign-off). On top-final-12 the top's sign-off
passed (run signoff-15, SIGNOFF PASS with 31 passed) and every own check
passed, through the `make signoff` recipe's status files and summary with
signoff/pending empty. No single `make signoff` ran to the end on this
layout: the bank's sign-off is that of signoff-12, and the top's ran alone
with the own checks after it. The release runs (`signoff run --release`)
are in runs/release-1.0.1.rst.

The stricter antenna deck of the sign-off notes reads no net over 220 on
either GDS: the worst is one net of the bank at 200.5, which those notes
let stand (bank-route-12, signoff-15).

`make handoff` hands off the GDS, LEF and Liberty (slow, typical, fast) of
both levels, their netlists, sign-off's SPEF at each corner, the SDC of each
mode, doc/budgets.rst and a manifest of SHA-256 sums, in build/handoff. LEF
and Liberty are committed in views/, and sign-off holds them equal to the
rebuilt ones. doc/handoff.rst is the integration note for the parent.

## Targets and results

Figures come from the layouts of release 1.0.1 (bank-route-12 and
top-final-12; flow commit 39bbb9b, views commit 7fb4e4b, RTL commit
d102262) and the runs named. signoff-12 is the bank's sign-off on them, and
signoff-15 the top's with every own check.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run (conditions in the plan, section Throughput) | at least 99.5% | 99.9% | signoff-15 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | signoff-15 (`make check-latency`) |
| bank setup, slow corner | met | +0.155 ns | signoff-12 |
| bank hold, fast corner | met | +0.059 ns | signoff-12 |
| top setup, slow corner | met | +0.161 ns | signoff-15 |
| top hold, fast corner | met | +0.045 ns | signoff-15 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.083 ns (slow func), hold +0.045 ns (fast func), TNS and THS 0 | signoff-15 (`make check-flat-timing`) |
| bank pin budgets, four placements | kept | kept; narrowest `scan_in*` at u_bank0 (0.077 ns, slow func) and `rsp_*` hold at u_bank1 (0.092 ns, fast) | signoff-15 (`make check-budgets`) |
| clock-pin slew at typical | at most 150 ps | bank 70.84 ps, top 95.81 ps | signoff-12, signoff-15 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | bank 0.187 ns (2 pins within 10%), top 0.188 ns (6 pins within 10%) | signoff-15 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-12, signoff-15 |
| stricter antenna deck | ratio at most 220 | worst 200.5, one net of the bank, in both GDS; no other net over 200 | bank-route-12, signoff-15 |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.250%, VSS 0.195% (bank 0.076% and 0.062%, top 0.174% and 0.134%) | signoff-15 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-12 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-15 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-15 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-15 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.4% | signoff-15 (`make check-floorplan-targets`) |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,692 to 2,693) | signoff-15 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-15 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-15 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-15, signoff-12 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-15 |
| workload power, top with its banks | | 115.44 mW (bank alone 17.65 mW) | signoff-15, signoff-12 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.673 to 1.136 ns, the same in each placement | signoff-15 (`make clock-report`) |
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
layouts of release 1.0.1 (signoff-12, signoff-15), every own check passes
on them, budget conformance at the bank pins and flat timing in every
placement included, and signoff/pending is empty. CI from a clean clone
with an empty HOME passed on 9e4bec5 (9 passed, 0 failed, 11 min 56 s,
beside the top's release run); the commits after it change only run
records and this README.

Open:
- the top's tree stage hangs each bank's clock where the bank's
  registers' mean meets the top registers' mean, but it found no tap late
  enough for the two south banks (u_bank2 and u_bank3 came out 0.181 and
  0.212 ns early at that stage, and 0.242 and 0.086 ns early once routed).
  The ECO hook mends that on the routed top with delay buffers that it
  counts from sign-off's extraction (top-final-10); flow/rci_top/cts.tcl is
  unchanged, since a change there rebuilds the top from its tree.
- the port buffer of `scan_en` was placed among the top's scan-enable pins
  before flow/rci_top/place.tcl moved those pins behind a buffer of their
  own at the south edge; the ECO hook moves it to its port. place.tcl
  still leaves it where placement put it, and a change there rebuilds the
  top from placement. A probe of the routed top found many input and
  output port buffers 200 to 930 um from their ports (`host_cmd_data*`,
  `ahb_hwdata*`, `host_rsp_*`, `prom_cmd_ready`); those paths meet their
  budgets (`make port-slack`), and none was moved.
- flat timing counts the top's input delays from the mean over every
  register of the die, which the banks' later clocks put 0.104 ns after
  the top registers' own mean (signoff-14). The ECO step reckons that
  difference from the banks' views and register counts, 0.087 ns, and
  repairs the inputs against it. It read the critical path 0.053 ns kinder
  than flat timing on top-final-11, of which only 0.014 ns is accounted
  for (runs/top-final-11.rst). The narrowest flat path is now +0.083 ns,
  from `prom_cmd_ready` into `u_promotion`.
- the top's own clock skew grew to 0.654 ns (latest register a promotion
  entry's at 3.511 ns, signoff-15), since the entries' clock gates now have
  a delay buffer each; sign-off's port-register skew is 0.355 ns against
  0.5 ns.
- the ECO step's estimate of a net that it reroutes comes from the global
  route. On top-final-08 it predicted a worst setup of +0.102 ns, and
  sign-off read -0.034 ns at the enable of a lane 3 response-merge clock
  gate. The top's hook widens that lane's enable drivers before the
  repair. A probe of the routed top found 95 clock-gate enables driven
  from more than 150 um away; the other 87 were not touched. The hook's
  comment on that widening says the step "predicted +0.102 ns" for that
  endpoint, which was the step's worst predicted setup, not that
  endpoint's own figure (runs/top-final-09.rst gives it right).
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
  input and 41 output buffers (bank-route-12). The repairs after global
  routing and the ECO step met timing on the result, but the corner stays
  full (80% to 109% in 40 um squares), and an input or output buffer there
  can stand far from its pin.
- the SDCs' clock-path limit of 0.195 ns at the slow corner was derived from
  the tree buffers' slow-to-typical slew ratio of 1.53. A clock net limited
  by its wire scales less. On the current layouts every clock-network pin
  is within 150 ps at typical (clock report of signoff-15). Sign-off holds
  only flip-flop and macro clock pins to 150 ps.
- the top's own input ports have no antenna cell under their pins, and its
  abstract carries no antenna values, so the parent must protect the nets
  that it drives into the top (doc/handoff.rst).
- the bench's completion case of serial equivalence accepts either order of
  the completion and the write start, and its admission-credit case sweeps
  6 to 24 cycles after the miss, centred on the issue time measured on this
  RTL; a pipeline change would need that window widened. The credit wait
  can hold a bank's insert while other banks keep claiming credits; it is
  bounded by the host traffic, not by a fixed count.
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
