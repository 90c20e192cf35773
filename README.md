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

The picture is the routed top (run top-final-05): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-11), with its
four SRAM rows, their channels and the side column that joins them.

## Release 1.0

Release 1.0 is the layout that the flow of commit 2d2ce09 builds from the
RTL of commit 7b64de1: rci_bank of run bank-route-11 and rci_top of run
top-final-05. Both levels were built by `make signoff` from a build folder
that began empty. Three changes to the ECO step while it ran rebuilt the
bank from its final stage and the top from its floorplan
(runs/release-1.0.rst). The committed views/ of that build are commit
6e18e01.
`make signoff` then ran as one command on a checkout of 6e18e01 in that
build folder. It rebuilt no stage, and it ended with rci_bank and rci_top
SIGNOFF PASS, every own check PASS and signoff/pending empty (runs
signoff-08, signoff-09). `signoff run --release` ends SIGNOFF PASS on both
levels: rci_bank with 31 checks passed and rci_top with 32. No later
commit changes an input of a flow stage (runs/release-1.0.rst).

The stricter antenna deck of the sign-off notes finds one net above the
ratio of 220 that those notes let stand: 369.2 on `req_bucket[5]` at
u_bank3. It is not fixed (see Open).

`make handoff` hands off the GDS, LEF and Liberty (slow, typical, fast) of
both levels, their netlists, sign-off's SPEF at each corner, the SDC of each
mode, doc/budgets.rst and a manifest of SHA-256 sums, in build/handoff. LEF
and Liberty are committed in views/, and sign-off holds them equal to the
rebuilt ones. doc/handoff.rst is the integration note for the parent.

## Targets and results

Figures come from the layouts of the release (flow commit 2d2ce09, views
commit 6e18e01) and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run | at least 99.5% | 99.9% | signoff-09 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 | signoff-09 (bench `+test=latency`) |
| bank setup, slow corner | met | +0.130 ns | signoff-08 |
| bank hold, fast corner | met | +0.055 ns | signoff-08 |
| top setup, slow corner | met | +0.233 ns | signoff-09 |
| top hold, fast corner | met | +0.050 ns | signoff-09 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.005 ns (slow func, top input `prom_cmd_ready` to a clock gate), hold +0.050 ns (fast func), TNS and THS 0 | signoff-09 (`make check-flat-timing`) |
| bank pin budgets, four placements | kept | every group of every placement; narrowest: `req_*` hold at u_bank1, 0.054 ns inside | signoff-09 (`make check-budgets`), doc/budgets.rst |
| clock-pin slew at typical | at most 150 ps | bank 70.83 ps, top 104.17 ps | signoff-08, signoff-09 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | bank 0.194 ns (3 pins within 10%), top 0.191 ns (6 pins within 10%) | signoff-09 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-08, signoff-09 |
| stricter antenna deck | ratio at most 220 | bank: none over 200; top: 369.2 (`req_bucket[5]` into u_bank3), two more at 216.9 and 206.2 | release-1.0 |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.239%, VSS 0.205% | signoff-09 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-08 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-09 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-09 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-09 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.4% | signoff-09 (`make check-floorplan-targets`) |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,689) | signoff-09 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-09 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-09 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-09, signoff-08 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% | signoff-09 |
| workload power, top with its banks | | 114.45 mW (bank alone 17.64 mW) | signoff-09, signoff-08 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.669 to 1.126 ns, the same in each placement | signoff-09 (`make clock-report`) |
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
view-checks-01). `make signoff` from an empty build folder ends with both
levels SIGNOFF PASS and every own check PASS, and signoff/pending is empty
(signoff-08, signoff-09).

Open:
- the stricter antenna deck: `req_bucket[5]` of u_bank3 reads 369.2 on
  Metal4 in the top's GDS, against the 220 that the sign-off notes let
  stand. Sign-off's antenna check and the kit's deck pass it, and so does
  the bank's own GDS (no net over 200). The bank puts an antenna cell
  beside the gate behind each input port. For this pin the legalizer
  placed that cell 75 um from its gate, and the router joined it through
  Metal5. Its detour wire then adds Metal3 and Metal4 to the gate's side,
  on top of the top's wire. Placing the cell at its gate needs a rebuild
  of both levels.
- the banks' registers are clocked after the top's: their mean arrivals at
  the slow corner are 0.15 to 0.49 ns after the mean of the top's own
  registers, the north banks the latest, and the skew across the die is
  1.131 ns (runs/signoff-09-clocks.rpt). Every path
  between the levels meets timing with it. Flat, it leaves the top's input
  paths the narrowest: +0.005 ns on `prom_cmd_ready`, whose budget counts
  from a mean arrival that the banks raise (doc/budgets.rst).
- flow/common/repair.tcl says that its 42% ratio margin keeps nets within
  116 by OpenROAD's count. On the routed database repair_antennas with that
  margin placed no cell (run bank-route-11). The comment is wrong, and
  correcting it changes an input of the place stage.
- the ECO step's estimate of a net that it reroutes comes from the global
  route. The bank's worst clock pin ends 1 ps within the limit (0.194 ns).
- the SDCs' clock-path limit of 0.195 ns at the slow corner was derived from
  the tree buffers' slow-to-typical slew ratio of 1.53. A clock net limited
  by its wire scales less: the bank's clock-gate pin
  u_tag1_forward.u_first_gate.u_cell/CLK reads 0.194 ns at slow and 0.156 ns
  at typical, above the 150 ps that sign-off holds flip-flop and macro clock
  pins to. Sign-off does not judge a gate's pin, and every flip-flop and
  macro clock pin is within 150 ps (bank 94 ps, top 104 ps; clock report of
  signoff-09).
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
