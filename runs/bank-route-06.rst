bank-route-06 and bank-route-07: wire RC fitted to sign-off's extraction
=======================================================================

The routed bank of bank-route-05 read -0.915 ns of setup in the flow's
own extraction and -1.610 ns at sign-off, against -0.139 ns at global
routing. The worst path ran from ``u_request.e7_tag[0]`` into
``u_bitmap.u_macro/A_DIN[8]``, and its drivers were sized for much less
wire than they drove::

  at global routing   e7_tag[0]   141.6 fF     place9356   157 fF
  at sign-off         e7_tag[0]   306.4 fF     place9356   257 fF

Diagnosis
---------

The routed length of ``e7_tag[0]`` was what global routing had planned
(1,389 um, 1,182 um of it on Metal5). The platform's wire RC
(``setRC.tcl``) gives Metal5 0.086 fF/um. A least-squares fit of sign-off's
typical-corner extraction of every routed signal net longer than 20 um
against its length on each layer and its via count (7,204 nets of the
bank, 14,187 of the top) gives:

.. list-table:: Wire RC, platform against the fit to sign-off's extraction
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - fitted C, bank / top (fF/um)
     - platform R (ohm/um)
     - fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.175 / 0.166
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.194 / 0.185
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.188 / 0.174
     - 0.63
     - 0.43
   * - Metal5
     - 0.086
     - 0.196 / 0.156
     - 0.68
     - 0.44
   * - via (ohm a cut)
     - 2
     - 20.1 / 20.1
     -
     -

Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
the fast corner (the C_UNIT of its SPEF files), and so gets about twice
the platform's load on a long Metal5 net at the slow corner. The median
net's capacitance is fitted within 8.5% (bank) and 9.2% (top).

Fix
---

``scripts/fit_layer_rc.py`` writes the fit to ``flow/common/layer_rc.tcl``,
and ``flow/common/parasitics.tcl`` applies it per level and per corner in
place of the platform's file (``LAYER_PARASITICS_FILE``), in every stage
and in the project's own timing scripts. Estimated at global routing with
the fitted RC, the bank of bank-route-05 reads -2.004 ns, now more
pessimistic than sign-off's -1.610 ns rather than 1.5 ns optimistic.

bank-route-06: overflow after repair
------------------------------------

The bank rebuilt with the fitted RC met setup after global routing
(-1.639 ns before repair, +0.103 ns after) but stopped in the incremental
routing that follows the repair::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A full global routing of the failed database left nine overflowing edges,
each of capacity 0 or 1, all at the pin edge of ``u_tag1`` (tiles from
y = 309.6 um) and in the top row of tiles over ``u_tag0`` (from
y = 259.2 um)::

  violation type: Vertical congestion
    srcs: net:net7116   comment: capacity:0 usage:1 overflow:1
    bbox = (568.8000, 259.2000) - (576.0000, 266.4000)

The global router's tiles are 7.2 um high from the die's origin. The pin
edge of ``u_tag1`` stood 0.36 um above a tile boundary, so the tile that
holds its pins lay 6.84 um inside the SRAM, where Metal2 and Metal4 are
blocked, and the tile row under ``u_tag1``'s channel was cut by ``u_tag0``
in the same way. The pin edges of the four SRAMs stood 0.18, 0.36, 0.54 and
2.16 um above tile boundaries. The incremental router's own cell moves then
carried 455 tie cells up to 897 um from their SRAM pins, into the side
column, before it gave up; the tie cells were within 50 um of their pins
after the clock tree.

bank-route-07: main strip one row taller
----------------------------------------

The main strip is now 11 rows (41.58 um), which lifts every SRAM by one
row: their pin edges stand 3.96, 4.14, 4.32 and 5.94 um above tile
boundaries, and the channels' tile rows are cut less. The bank's die grows
to 1,240.32 x 1,001.70 um and the top's to 2,650.56 x 2,615.76 um.

.. list-table:: Bank with the fitted RC (slow corner setup, fast corner hold)
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement, estimated
     - 18,016
     - -1.141 / -36.586
     - -0.152 (before the tree)
   * - clock tree, estimated
     - 19,210
     - -0.246 / -1.512
     - +0.051
   * - global route, after repair
     - 19,450
     - +0.030 / 0
     - +0.052
   * - routed, flow's extraction
     - 19,480
     - +0.350 / 0
     - +0.016
   * - routed, sign-off's extraction
     - 19,480
     - -0.072 / -0.072
     - +0.020

Global routing ended without overflow, and detailed routing clean after
its rounds and two rounds of antenna repair (26 nets, then 1)::

  Total           694193        228920           32.98%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 12674.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

ECO
---

The final stage now has sign-off extract the routed bank (``signoff run
--only parasitics``) and repairs it from that extraction
(``flow/common/eco.tcl``). Nets that the repair changes are estimated from
the incremental global routes with the fitted RC::

  eco before: setup -0.072 ns (TNS -0.072), hold 0.020 ns, slew violations 0, capacitance violations 8
  [INFO RSZ-0036] Found 24 capacitance violations.
  [INFO RSZ-0038] Inserted 17 buffers in 27 nets.
  [INFO RSZ-0032] Inserted 15 hold buffers.
  eco repaired: setup 0.110 ns (TNS 0.000), hold 0.052 ns, slew violations 0, capacitance violations 1

A trial on the routed bank of bank-route-05 routed only the changed nets
against the kept wires, and detailed routing stalled at 83 violations for
four rounds, shorts of changed nets that dropped from Metal5 through
Metal4 beside an SRAM's supply pins at its pin edge::

  srcs: net:VSS net:net10210
  bbox = (687.7400, 801.3600) - (687.9400, 811.9600) on Layer Metal4

The step therefore routes every signal net again along the kept global
routes. Here the router started at 12,806 violations and ended clean after
13 rounds; antenna repair then added 15 diodes and the router ended clean
again::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 15 diodes.
  [INFO ANT-0002] Found 0 net violations.

The step's antenna loop runs while ``repair_antennas`` returns true, which
it still did with no violation left, so it ran the router twice more to no
effect (about six minutes). The step took 20 minutes on 8 threads.

.. list-table:: Routed bank after the ECO step
   :header-rows: 1

   * - figure
     - value
   * - cells, cell area, utilization
     - 19,527, 373,008 um2, 59.9% of the core less the SRAMs
   * - flow's extraction, setup slow / hold fast
     - +0.304 ns / +0.051 ns
   * - sign-off, setup slow / hold fast (``signoff run``, not recorded)
     - +0.084 ns / +0.050 ns; slack passes
   * - sign-off, electrical
     - one SRAM output over its load: ``u_tag1.u_macro/A_DOUT[47]``
       64.84 fF against 64 fF at the slow corner
   * - SRAM clock lead, slow corner (``make bank-sram-lead``)
     - 0.935 to 1.041 ns

The remaining load is the wire from ``A_DOUT[47]`` at x = 598.7 um to its
read register, which placement put in the side column at x = 823.6 um. The
repair's global-routing estimate left it just over the limit, and it stands
in signoff/pending. The SRAM clock lead is 0.1 to 0.2 ns more than planned;
the write paths into the SRAMs meet setup with it.
