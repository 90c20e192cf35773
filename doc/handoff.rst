Fengcheng-RCI integration notes
===============================

``rci_top`` is the read-cache index engine as one hard block for the adapter
controller. It is built in IHP SG13G2 on one clock, ``clk``, at 8.51 ns, and
holds four placements of the hardened bank ``rci_bank`` and two count-min
SRAMs. The block is delivered as GDS (the banks' layout included), an
abstract LEF, one Liberty view a corner, the routed netlist, SPEF and an SDC
for each mode (``func`` and ``shift``), which ``make handoff`` gathers in
build/handoff with a manifest of their sizes and SHA-256 sums. Behaviour at the ports is specified in the *Fengcheng-RCI
interface specification*, and these notes cover what the parent needs to
place, connect, clock, reset, test and feed the block. Unless stated
otherwise, these notes describe release 1.0.2, built from the RTL of
commit ab5ef25: layout figures come from the routed top of run top-final-14
and sign-off figures from runs signoff-16 (the bank) and signoff-18 (the
top). A figure that names an earlier run (top-final-12, signoff-15 and
before) is of an earlier layout and was not measured again.

Both levels sign off: rci_bank and rci_top end SIGNOFF PASS with every own
check passing (runs signoff-16 and signoff-18), and again in ``signoff run
--release`` (runs/release-1.0.2.rst). Release 1.0.1 has the RTL of commit
d102262, whose register slave can act on its power-up state where
``ahb_hready`` is tied to ``ahb_hreadyout``; release 1.0.2 replaces it.
The open items are listed under `Open items and known limits`_.

Outline
-------

The die is 2,650.56 x 2,615.76 um (6,933,229 um2, aspect ratio 1.013), with
its origin at the lower-left corner. The core is inset 4.80 um at the west
and east edges and 3.78 um at the south and north edges. Positions below are
measured from the die origin.

The four banks sit in the quadrants with their pins toward the centre, and
the count-min SRAMs end the horizontal band between them. The placement of
each macro and the widths of the arms are derived in the *Fengcheng-RCI
floorplan*, section Top level.

Signal pins
-----------

The signal pins lie on the south and east edges. The 205 south pins are
centred on the south arm and alternate between Metal2 and Metal4, one
0.48 um track apart, so each layer has a free track between its pins. The
149 east pins are centred on the lower half of the band below ``u_cm1`` and
alternate between Metal3 and Metal5, 0.42 um apart. The north and west edges
carry no signal pin. A position is the centre of the pin shape along its
edge, as x for the south edge and y for the east edge. For a bus the first
layer named is that of its lowest bit, and the bits follow in order of rising
position. The tables below are generated from the routed top's database
(run top-final-03; the table was written again from top-final-05 and came out the same) by
``scripts/pin_table.py``.

.. include:: generated/rci_top_pins.rst

Each pin shape meets the die edge, so the parent connects to it by abutment
on the same layer.

Some inputs are read by no logic, and the parent may tie them to either
value: ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``, ``host_cmd_data[3:0]``,
``host_cmd_data[63:61]``, ``prom_cpl_data[15:10]``, ``wr_evt_data[3:0]`` and
``wr_evt_data[63]``. The outputs ``prom_cmd_data[63:62]`` are driven 0.

Port budgets
~~~~~~~~~~~~

The budgets are the external delays of the block's SDC, locked in its
sign-off limits. An input delay is the time that the parent may take outside
the block, and an output delay the time that the parent needs outside it.
Both count from the mean clock arrival at the registers of the block (see
`Clock`_). The inputs were timed with a ``sg13g2_buf_4`` driving each.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - mode
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - output load (fF)
   * - host (``host_*``)
     - func
     - 3.4 / 0.1
     - 3.4 / 0.0
     - 10
   * - promotion (``prom_*``)
     - func
     - 3.8 / 0.1
     - 3.8 / 0.0
     - 20
   * - AHB-Lite (``ahb_*``)
     - func
     - 4.3 / 0.1
     - 4.3 / 0.0
     - 20
   * - write path (``wr_*``)
     - func
     - 4.6 / 0.1
     - 4.6 / 0.0
     - 20
   * - scan (``scan_*``)
     - func
     - 4.3 / 0.1
     - 4.3 / 0.0
     - 20
   * - every port
     - shift
     - 16.0 / 0.1
     - 16.0 / 0.0
     - 20

``clk`` and ``rst_n`` are described in their own sections.

Supplies
--------

The supply pins are the horizontal TopMetal2 straps of the table above,
4.00 um wide, with VSS and VDD alternating 30 um apart. Each strap runs
across the whole die and ends at both the west and the east edge. Inside the
block the straps cross and join the TopMetal1 stripes of the top's grid and
the TopMetal1 supply pins of the four banks. The straps are narrower than
5 um, so the kit's spacing rule for wide TopMetal2 lines (TM2.bR) does not
arise between them. ``make check-tm2`` measured no violation in either
level's GDS (run signoff-04).

Sign-off's static IR-drop analysis holds every TopMetal2 pin shape at the
ideal supply along its whole length. The parent must feed each strap, and
must match that feed or do better, because the figures under `Power and IR
drop`_ include no drop outside the block. TopMetal2 is the kit's top metal,
so a strap fed only at its two ends carries the block's current along its
length. With the 0.0145 ohm per square of TopMetal2 in the platform's
technology LEF, one strap is 9.6 ohm from end to end (662.6 squares). The IR
analysis of the parent must then include the drop along the straps, which
adds to the figures of the block within the 3% limit of each rail.

Blockages and routing over the block
------------------------------------

Nothing may be routed over the block. It uses all six metal layers of the kit:
Metal1 rails, signal wires on Metal2 to TopMetal2 (2,160 um on TopMetal1 and
873 um on TopMetal2 in run signoff-05), Metal5 stripes over the count-min
SRAMs, TopMetal1 stripes and the TopMetal2 straps, which cover the whole
width. The top's LEF has not been written yet. ``make top-views`` writes it
with the same script (flow/common/abstract.tcl) that wrote the LEF of the
bank, which obstructs each layer that the bank uses across its outline. The
parent should check that the LEF of the top obstructs Metal1 to TopMetal2
before routing against it.

The abstract of the bank carries no antenna values. Inside the bank each
input port has an antenna cell under its pin, within 18.81 um of it
(flow/common/repair.tcl, ``place_port_antennas``), so a parent's wire into
a bank pin meets a diode at or below the pin's layer. The top also places
an antenna diode beside each bank input (flow/rci_top/global_route.tcl).
The top's own input ports have no such cell under their pins. If the top's
abstract carries no antenna values either, the parent must protect each
net that it drives into the block.

Inside the block the north arm between ``u_bank0`` and ``u_bank1`` is a
plain channel of 39.36 um with a hard placement blockage, and the side
strips of 60.48 um are open to cells. Neither concerns the parent.

Clock
-----

``clk`` enters on Metal2 at x = 1317.60 um on the south edge and climbs the
south arm to the root of the tree at the hub. It is the only clock, and it is
also HCLK of the AHB-Lite slave, so the parent's fabric on ``ahb_*`` must run
on the same clock. The block was timed with a ``sg13g2_buf_4`` driving the
pin. Sign-off checks the slew at the clock pins inside the block against
150 ps at the typical corner, and the SDCs hold every pin of the clock
network to 0.195 ns at the slow corner (150 ps times the tree buffers'
slow-to-typical ratio of 1.53, less 15%).

The port budgets count from the mean arrival of ``clk`` at the registers of
the block, not from the pin. The parent must therefore clock the ``clk`` pin
ahead of its registers on these interfaces by the insertion delay of the
block, so that both sides see the same edge. The top does the same for each
bank, whose clock branch is tapped where its arrival plus the latency of the
bank view meets the mean arrival at the top registers (flow/rci_top/cts.tcl);
the top's ECO step then delays a bank that the tree clocked before the top's
registers, so that each bank's registers come 0.14 to 0.26 ns after the top
registers' mean at slow (run signoff-18).

.. list-table:: Insertion delay, ``clk`` pin to the mean of the block's registers (``make clock-report``, run signoff-18; typical from the flow's view)
   :header-rows: 1

   * - corner
     - insertion delay (ns)
   * - slow, 1.08 V, 125 C
     - 3.107
   * - typical, 1.20 V, 25 C
     - 1.913 (rci_top_typ.latency)
   * - fast, 1.32 V, -40 C
     - 1.310

``make top-views`` writes the flow's measure of the same figure beside each
Liberty view (rci_top_slow.latency, rci_top_typ.latency,
rci_top_fast.latency). The arcs of the Liberty views already include the
clock tree of the block. Sign-off's clocks check, which holds the
registers on port paths within 0.5 ns of the mean at slow, passed with
0.419 ns (run signoff-18).

A parent tree that matches the block at one corner need not match it at
another, because the two trees can scale differently between corners. Any
difference between the two arrivals comes out of the port budgets, from
their setup side at the slow corner and from the minimum delays, which hold
must meet, at the fast corner.

Reset
-----

``rst_n`` is active low and enters on Metal4 at x = 1318.08 um beside
``clk``. In mode ``func`` it reaches only the two-stage synchronizer in the
south arm, whose output resets the rest of the top and the four banks. Assertion is asynchronous and
release is synchronized, so the parent may drive ``rst_n`` from any clock or
from none. The block bounds the path from the pin to the synchronizer at one
period and does not check hold on it.

The reset sequence and its rules are specified in the *Fengcheng-RCI
interface specification*, section Clock and reset. In outline:

1. ``rst_n`` is held low for at least 4 ``clk`` cycles.
2. After ``rst_n`` rises, the engine leaves reset on the second rising edge
   of ``clk``, and ``ahb_hreadyout`` rises on the third.
3. Each bank and the admission filter then clear their SRAMs in a sweep of
   512 cycles. The register slave works during the sweep, and
   ``host_cmd_ready`` and ``wr_evt_ready`` stay low until it ends.
4. Software polls ``STATUS.READY`` (offset 0x004, bit 0), which is set when
   the sweep has ended.
5. Software sets ``CTRL.FILL_EN`` (offset 0x000, bit 0) once the write path
   and the data mover are idle or have been reset with the engine. Until
   then inserts are refused.

A command accepted before a reset receives no response, and a transfer in
the cycle that asserts ``rst_n`` may or may not be taken. With ``scan_mode``
high the synchronizer is bypassed, and ``rst_n`` drives the register resets
directly.

Scan
----

The block has full scan in eight chains. Chain ``k`` runs from
``scan_in[k]`` through a segment of 1,068 or 1,069 top flip-flops into chain
``k % 2`` of bank ``k / 2``, and leaves that bank's chain on ``scan_out[k]``.
A lockup latch (``sg13g2_dllrq_1``, transparent while ``clk`` is low) stands
where each chain enters its bank and adds no shift cycle. No latch stands
where a chain leaves, because one would open half a period late and miss the
4.3 ns budget of ``scan_out`` in mode ``func``. The two flip-flops of the
reset synchronizer are in no chain.

.. list-table:: Scan chains (``make check-scan-shift``, run signoff-18)
   :header-rows: 1

   * - chain
     - bank and bank chain
     - flip-flops
   * - 0, 1
     - ``u_bank0`` chains 0, 1
     - 2,695 each
   * - 2, 3
     - ``u_bank1`` chains 0, 1
     - 2,695 each
   * - 4, 5
     - ``u_bank2`` chains 0, 1
     - 2,694 and 2,695
   * - 6, 7
     - ``u_bank3`` chains 0, 1
     - 2,695 each

No chain inverts its data. A load takes 2,695 shift cycles, 107.8 us at the
shift period of 40 ns.

The test controls are used as follows:

- ``scan_mode`` is high for the whole test and low in functional operation.
  It holds the clock gates open, bypasses the reset synchronizer and
  disables SRAM access.
- ``scan_en`` is high to shift and low to capture. It is low in functional
  operation.
- ``rst_n`` is held high while shifting, because ``scan_mode`` connects it to
  the register resets.
- ``clk`` runs at 40 ns (25 MHz) in mode ``shift``. Inputs and outputs then
  have the tester budgets of the port budget table, counted from the mean
  register clock arrival.

Mode ``func`` times ``scan_en``, ``scan_in`` and ``scan_out`` with the
4.3 ns budgets of the table as well. A chain leaves the block from a bank
flip-flop with no latch, and the hold budget of ``scan_out`` is 0.0 ns. A
parent that continues a chain into its flip-flops should therefore put a
lockup latch of its own after ``scan_out``.

Registers
---------

The register slave is an AHB-Lite slave on ``clk`` with word access over a
12-bit byte address, selected by ``ahb_hsel`` from the parent's decoder. Its
register map, reset values, access rules and error responses are specified
in the *Fengcheng-RCI interface specification*, section Registers. The
field maps of the ports are in its sections Host commands, Write path, and
Promotions and completions.

The slave needs no condition on ``ahb_hready`` around reset, so
``ahb_hready`` may be tied to ``ahb_hreadyout`` where the engine is the only
slave. A transfer whose address phase completes while ``rst_n`` is low is not
taken, and its data phase ends with OKAY (specification, section Clock and
reset). A fabric shared with other slaves must therefore
not address the engine while ``rst_n`` is low.

Power and IR drop
-----------------

Sign-off's power figure is taken from the testbench's workload run
(``+test=workload``) in mode ``func`` at the typical corner, on the routed
netlist with extracted parasitics, and counts each bank at the power of the
sign-off run of the bank.

The figures below are of run signoff-18 (the top) and signoff-16 (the
bank), with the summed drop from ``make check-ir``.

.. list-table:: Power and static IR drop (runs signoff-16 and signoff-18, ``make check-ir``)
   :header-rows: 1

   * - figure
     - value
     - limit
   * - workload power, block with its four banks
     - 115.05 mW (SRAMs 74.47 mW, clock network 15.23 mW, leakage 0.013 mW)
     -
   * - workload power of one bank, from its own run
     - 17.65 mW
     -
   * - static IR drop on VDD, bank 0.076% and top 0.126% summed
     - 0.201%
     - 3%, 1.5% a level
   * - static IR drop on VSS, bank 0.062% and top 0.149% summed
     - 0.211%
     - 3%, 1.5% a level

The IR-drop figures assume ideal supplies at every TopMetal2 pin shape, as
described under `Supplies`_.

Open items and known limits
---------------------------

Both levels end SIGNOFF PASS on release 1.0.2 (runs signoff-16 and
signoff-18). Every own check of the project passes, and signoff/pending is
empty. The limits that remain are these.

.. list-table::
   :header-rows: 1

   * - item
     - figure and state
     - run
   * - flat reference of the top's inputs
     - Flat timing counts the top's input delays from the mean clock
       arrival over every register of the die, which the banks' later
       registers put 0.127 ns after the top registers' own mean at slow.
       The top's inputs are repaired against an estimate of that
       difference (0.108 ns), and flat timing passes with +0.155 ns, inside
       the banks. A parent tree clocked to the top's own registers gains
       the difference back.
     - signoff-18
   * - clock-path slew at the slow corner
     - The bank's worst clock pin reads 0.187 ns against the SDCs' 0.195 ns
       (2 pins within 10% below it), the top's 0.190 ns (4 pins).
     - signoff-18
   * - the ECO step's view of mode shift
     - The ECO step reads the shift SDC over the func one, so the func
       SDC's exceptions stay in force in its view of mode shift. A delay
       cell before the reset synchronizer (flow/rci_top/eco_global_route.tcl)
       mends the one path that sign-off showed, removal on ``rst_n``.
     - top-final-07
   * - IR drop with ideal supplies
     - Every TopMetal2 pin shape is taken as an ideal supply, which
       understates a real feed (see `Supplies`_).
     - signoff-18
   * - antenna protection at the top's own input pins
     - The top's own input ports have no antenna cell under their pins, and
       its abstract carries no antenna values. The stricter antenna deck on
       the top's GDS reads no net over 200 but one of the bank's at 200.5,
       but that GDS holds none of the parent's wire into the top's pins.
     - signoff-18
   * - SDC of the hand-off
     - Both SDCs of the top source the Tcl procedures of the sign-off command
       (/opt/signoff/sdc.tcl) for the mean clock arrival that the budgets
       count from, so they read only where that command is installed.
       Elsewhere the parent must set the same delays against the block's
       insertion delay itself.
     -
   * - fast corner of the SRAMs
     - The kit ships the SRAMs' fast views at -55 C only, and these stand in
       for -40 C at the fast corner.
     -
   * - capture in test mode
     - No mode of the constraints has ``scan_mode`` high with ``scan_en``
       low, so capture cycles are timed only as mode ``func``, with
       ``scan_mode`` low.
     -
   * - test patterns and memory test
     - The project writes no test patterns. The chains are checked by a
       shift simulation alone (``make check-scan-shift``). The SRAMs' BIST
       pins are tied off inside the block, so memory test has no access from
       its ports.
     -

Rebuilding the results
----------------------

The results are rebuilt by make from a checkout, with the installed
``signoff`` command, OpenROAD and OpenROAD-flow-scripts (``$FLOW_HOME``,
/opt/orfs/flow by default, with the ihp-sg13g2 platform), Yosys, OpenSTA,
KLayout, Verilator, Icarus Verilog and Python 3 on PATH, and the PDK in
``$PDK_ROOT/ihp-sg13g2`` (``$PDK_ROOT`` is /opt/pdk by default). The stage
digests of top-final-14 record OpenROAD 26Q2 and Yosys 0.69. Results are
written under build/. A stage runs again only when the content of its inputs
changes.

The flow runs each tool of the bank on 8 threads and of the top on 6. The
times below are those of the runs named, on the machine that holds their
results, which has 15 cores and 48 GB of memory.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - recorded time
   * - ``make bank-views`` (``bank-synth`` to ``bank-views``)
     - the routed bank in build/rci_bank (6_final.odb, .gds, .v, .spef), its
       LEF, a Liberty view a corner and its mean clock arrival in
       build/rci_bank/abstract
     - synthesis 13 s, floorplan 14 s, placement 2 min, tree 1 min, routing
       30 min, final stage with the ECO step 11 min, views 2 min
       (bank-route-12)
   * - ``make top-views`` (``top-synth`` to ``top-views``)
     - the routed top in build/rci_top, on the bank's views and GDS, and
       its LEF and Liberty views
     - synthesis 1 min, floorplan under a minute, placement 8 min, tree
       7 min, routing 63 min, final stage with the ECO step and views 28 min
       (106 min in all for top-final-13; final stage of top-final-14)
   * - ``make signoff``
     - both levels rebuilt where out of date, ``signoff run --record`` on
       the bank and then the top, the project's own checks, one summary
     - with no stage out of date, sign-off took 15 minutes for the bank
       (signoff-10) and 46 for the top (signoff-18, DRC ended at 2,768 s), on 5 jobs
       each, and the own checks 16 minutes in three sequences side by side
       (signoff-18)
   * - ``make handoff``
     - GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the
       budgets and a manifest in build/handoff; LEF and Liberty in views/
     - seconds (release-1.0)
   * - ``make clock-report``, ``make port-slack``
     - runs/signoff-17-clocks.rpt (signoff-18 wrote the same report), the
       port slack table of doc/budgets.rst
     - 223 s with 4 threads, under a minute (signoff-17)
   * - ``make check-antenna-strict``
     - the stricter antenna deck on one GDS
     - bank 227 s (release-1.0), top 24 min 30 s beside the top's sign-off
       (signoff-17)
   * - ``make images``
     - runs/rci_bank.png and runs/rci_top.png
     - not recorded
   * - ``make ci``
     - the test command of continuous integration
     - about 13 minutes from a clean clone
   * - ``make model``
     - the two Murphi models, outside continuous integration
     - given per model in *Protocol models*, section Running the models

The own checks also run alone by their targets (``make check-flat-timing``,
``check-four-state``, ``check-scan-shift``, ``check-tm2``,
``check-clock-slew``, ``check-ir``, ``check-floorplan-targets``,
``check-latency``, ``check-budgets``) once both sign-off runs have written their reports, and
``make check-faults`` runs each of them on its bad input. ``make signoff``
keeps sign-off at 5 jobs because each of the top's DRC decks holds up to
23 GB, and with 8 jobs the kernel stopped four of them for memory (run
signoff-02).

The pin tables of this chapter are written again from the routed top by::

  openroad -python -exit scripts/pin_table.py build/rci_top/6_final.odb doc/generated/rci_top_pins.rst

The script stops with an error, and leaves the old tables in place, when a
signal pin has other than one shape or lies off the die edge, or when the
database has no signal or supply pins.
