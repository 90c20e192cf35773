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

The picture is the routed top (run top-final-14): the four bank placements,
the count-min SRAMs in the west and east arms, the hub band and the south
arm. runs/rci_bank.png shows the routed bank (run bank-route-12), with its
four SRAM rows, their channels and the side column that joins them.

## Release 1.0.2: the second RTL repair

Release 1.0.2 is the layout that the flow of commit 03447af builds from
the RTL of commit ab5ef25: rci_bank of run bank-route-12, whose inputs did
not change, and rci_top of run top-final-14, with views/ of commit
b7081a4. It adds no feature to release 1.0.1. Both levels end SIGNOFF PASS
in `signoff run --release` (runs/release-1.0.2.rst).

The RTL of ab5ef25 repairs two faults of release 1.0.1:
- The register slave held the address phase in registers without reset,
  which load only at an edge with `ahb_hready` high. With `ahb_hready` tied
  to `ahb_hreadyout` (the engine alone on its bus) no such edge comes
  before R3, so their power-up state gave an ERROR response or a register
  write with no transfer. They now clear while the engine is in reset, at
  every edge with `ahb_hready` low that does not follow a load. A transfer
  whose address phase completes on the first edge after `rst_n` rises or
  later still waits and is taken, but one completed while `rst_n` is low is
  no longer taken: it ends at R4 with OKAY and no effect. No slave can do
  both, because after such an address phase the engine's own
  `ahb_hreadyout` holds `ahb_hready` low through reset exactly as at
  power-up, so the two cases present the same inputs and, from a random
  start, the same state. The specification (section Clock and reset) and
  doc/handoff.rst state the new rule, and no condition on `ahb_hready`
  remains.
- A host insert without a free credit waited while any credit was held
  by an insert in flight, so inserts of other banks claiming each returned
  credit renewed its wait for as long as they came. It now waits only for
  the outcomes of the credits held when it first found none (at most 7
  cycles). A write start that waits on a full table now holds its bank's
  completions too, so no later grant extends that wait (at most 6 cycles).

The flow differs from release 1.0.1 only in the top's ECO hook
(flow/rci_top/eco_global_route.tcl): it widens the x1 driver of every
clock-gate enable more than 150 um from its gate (57 on this layout; the
release 1.0.1 hook widened lane 3's eight only), makes the port buffer of
`scan_en` an `sg13g2_buf_4`, and reports a bank clocked more than 0.30 ns
after the top registers' mean instead of stopping. Every step of the hook
acted on this layout (runs/top-final-14.rst), so no ECO script was taken out
of the build.

The top was rebuilt from synthesis (top-final-13) and its final stage once
more with the hook above (top-final-14); the run records give the reasons.
The bank signs off in signoff-16 (SIGNOFF PASS, 30 passed) and the top in
signoff-18 (SIGNOFF PASS, 31 passed), where every own check passed through
the recipe's status files and summary. No single `make signoff` ran to the
end on this layout: the two sign-offs and the own checks ran by their own
commands, in the order that the recipe uses.

The stricter antenna deck of the sign-off notes reads no net over 220 on
the top's GDS: the worst is one net of the bank at 200.5, which those notes
let stand (signoff-17, on the GDS that signoff-18 signed off).

## Targets and results

Figures come from release 1.0.2 (bank-route-12 and top-final-14; flow
commit 03447af, views commit b7081a4, RTL commit ab5ef25) and the runs
named. signoff-16 is the bank's sign-off on it, and signoff-18 the top's
with every own check. The top's release run (runs/release-1.0.2.rst)
repeated signoff-18's figures.

| target | specification | measured | run |
|---|---|---|---|
| host command rate, workload run (conditions in the plan, section Throughput) | at least 99.5% | 99.9% | signoff-18 (bench `+test=workload`) |
| command to response, bank 0 to 3 | at most 10 cycles | 9, 9, 9, 9 (bench figures) | signoff-18 (bench `+test=latency`, `make check-latency`) |
| bank setup, slow corner | met | +0.155 ns | signoff-16 |
| bank hold, fast corner | met | +0.059 ns | signoff-16 |
| top setup, slow corner | met | +0.293 ns | signoff-18 |
| top hold, fast corner | met | +0.041 ns | signoff-18 |
| flat timing, four placements, slow and fast, func and shift | met | setup +0.155 ns (slow func), hold +0.041 ns (fast func), TNS and THS 0 | signoff-18 (`make check-flat-timing`) |
| bank pin budgets, four placements | kept | kept; narrowest `scan_en` at u_bank0 (0.112 ns, slow func) and `rsp_*` hold at u_bank3 (0.065 ns, fast) | signoff-18 (`make check-budgets`) |
| clock-pin slew at typical | at most 150 ps | bank 70.84 ps, top 98.86 ps | signoff-16, signoff-18 |
| clock-path slew at slow, the SDCs' limit | at most 0.195 ns | bank 0.187 ns (2 pins within 10%), top 0.190 ns (4 pins within 10%) | signoff-18 (`make check-clock-slew`) |
| DRC, LVS, antennas (sign-off) | clean | clean at both levels | signoff-16, signoff-18 |
| stricter antenna deck | ratio at most 220 | worst 200.5, one net of the bank, in both GDS; no other net over 200 | bank-route-12, signoff-17 (same GDS as signoff-18) |
| static IR drop per rail, bank plus top | within 3% (1.5% a level) | VDD 0.076% + 0.126% = 0.201%, VSS 0.062% + 0.149% = 0.211% | signoff-16, signoff-18 (`make check-ir`) |
| die area, bank | at most 1,288,600 um2 | 1,242,429 um2 (1,240.32 x 1,001.70 um) | signoff-16 |
| die area, top | at most 7,174,300 um2 | 6,933,229 um2 (2,650.56 x 2,615.76 um) | signoff-18 |
| top aspect ratio | at most 1.2 | 1.013 | signoff-18 (`make check-floorplan-targets`) |
| plain channel between partitions (north arm) | at most 40 um | 39.36 um | signoff-18 (`make check-floorplan-targets`) |
| bank utilization (cells over core less SRAMs, routed) | at least 56% | 61.4% | signoff-18 (`make check-floorplan-targets`) |
| scan shift through every chain, routed netlists | pass | pass (2 bank chains of 1,626 to 1,627, 8 top chains of 2,694 to 2,695) | signoff-18 (`make check-scan-shift`) |
| TopMetal2 spacing (TM2.bR), both GDS | pass | pass | signoff-18 (`make check-tm2`) |
| control outputs known after reset, four-state | pass | pass | signoff-18 (`make check-four-state`) |
| bench mutants caught, all / control | 85% / 70% | top 100% / 90%, bank 86.7% / 95% | signoff-18, signoff-16 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.7% (top bench) | signoff-18 |
| workload power, top with its banks | | 115.05 mW (SRAMs 74.47 mW, clock 15.23 mW); bank alone 17.65 mW | signoff-18, signoff-16 |
| SRAM clock lead over the bank's flip-flops, slow corner | about 0.8 ns | 0.673 to 1.136 ns, the same in each placement | signoff-18 (`make clock-report`) |
| protocol models | pass | pass (2.3 M and 22.8 M states) | `make model`, model/README.rst |

## Status

RTL freeze is declared at commit ab5ef25, the last commit that changed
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
level's derates (run view-checks-01). Both levels end SIGNOFF PASS on
release 1.0.2: the bank in signoff-16 (30 passed) and the top in
signoff-18 (31 passed), and each again in `signoff run --release`
(runs/release-1.0.2.rst). Every own check passes through the `make signoff`
recipe's status files and summary (signoff-18), and signoff/pending is
empty. CI from a clean clone with an empty HOME passed on ae9ce93 (9
passed, 0 failed, 13 min 0 s); the commits after it change only the
README.

Open:
- the top's tree stage hangs each bank's clock where the bank's
  registers' mean meets the top registers' mean, but it finds no tap late
  enough for the two south banks (on the routed top-final-14, u_bank2 came
  out 0.089 ns before the top registers' mean and u_bank3 0.033 ns after
  it, against a lower bound of 0.10 ns). The ECO hook mends that with delay
  buffers that it counts from sign-off's extraction (three and one);
  flow/rci_top/cts.tcl is unchanged, since a change there rebuilds the top
  from its tree.
- the port buffer of `scan_en` was placed among the top's scan-enable pins
  before flow/rci_top/place.tcl moved those pins behind a buffer of their
  own at the south edge; the ECO hook moves it to its port and widens it.
  place.tcl still leaves it where placement put it, and a change there
  rebuilds the top from placement. A probe of the release 1.0.1 top found
  many input and output port buffers 200 to 930 um from their ports
  (`host_cmd_data*`, `ahb_hwdata*`, `host_rsp_*`, `prom_cmd_ready`); that
  probe was not repeated on the current top, whose port paths meet their
  budgets (`make port-slack`).
- flat timing counts the top's input delays from the mean over every
  register of the die, which the banks' later clocks put 0.127 ns after
  the top registers' own mean (3.234 against 3.107 ns at slow,
  signoff-18). The ECO step reckons that difference from the banks' views
  and register counts, 0.108 ns, and repairs the inputs against it. The
  narrowest flat path is +0.155 ns, inside the banks.
- the top's own clock skew is 0.775 ns at slow (clock report of
  signoff-18), with the promotion entries' clock gates behind a delay
  buffer each.
- the ECO step's estimate of a net that it reroutes comes from the global
  route. On top-final-13 it ended its repair of a far clock-gate enable at
  +0.115 ns, where sign-off's extraction of the result read -0.240 ns. The
  hook now widens the x1 driver of every enable more than 150 um from its
  gate. Its closing estimate on top-final-13 and top-final-14 read
  -0.741 ns at the enable of `u_crossbar.g_bank[2].u_port.u_host_queue.g_entry[1]`,
  which sign-off's extraction passes; that estimate was not traced.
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
  is within 150 ps at typical (clock report of signoff-18). Sign-off holds
  only flip-flop and macro clock pins to 150 ps.
- the top's own input ports have no antenna cell under their pins, and its
  abstract carries no antenna values, so the parent must protect the nets
  that it drives into the top (doc/handoff.rst).
- the bench's completion case of serial equivalence accepts either order of
  the completion and the write start, and its admission-credit case sweeps
  6 to 24 cycles after the miss, centred on the issue time measured on this
  RTL; a pipeline change would need that window widened.
- an AHB transfer whose address phase completes while `rst_n` is low is
  not taken and ends with OKAY (specification, section Clock and reset), so
  a fabric shared with other slaves must not address the engine in reset.
  The slave cannot both take such a transfer and drop its power-up state
  where `ahb_hready` is tied to `ahb_hreadyout`; the second was chosen.
- IR drop is judged with ideal supplies at every pin shape of a level's top
  layer, which understates a real bump or pad feed.
- two control mutants of the top's draw survive (signoff-18): the heat read
  enable stuck at 1 (93) and a lost reset of `u_admission.halving` (97),
  drawn anew after the RTL changes. Neither changes any output of rci_top,
  by the reasoning in tb/README.rst, which sign-off's proof did not settle
  in its time, so no test can catch them. The bank's draw leaves four of 30
  and one of 20 (signoff-16), as on signoff-12.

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
