signoff-01: first whole sign-off runs of both levels
====================================================

``signoff run --record`` ran on the routed bank (bank-route-05) and then on
the routed top (top-final-01), the same steps that ``make signoff`` takes.
The bank ran in 17 minutes on four jobs and the top in 31 on six, most of
it the top's DRC (1,880 s). The first bank run also failed on the rows of
signoff/pending that described the unrouted state, and on the bank's
constant ``rsp_status[3]``, which is now allowed with its reason. The
second ended::

  SIGNOFF OPEN rci_bank (not signed off): 26 passed; open: slack, electrical

The top's run failed only on stale rows and on three items of
configuration. The report named 35 unread inputs and two constant outputs,
all reserved or unused bits that are now listed under ``[[allow]]``. The
banks' tied ``rsp_status[3]`` showed as four unlisted crossings and is now
a static crossing. Equivalence failed on the banks' scan inputs, which the
lockup latches drive::

  fail macros: 8 of 1000 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...

The ``[[inserted]]`` entry cannot name a macro pin under ``ports``
(``matches no port of the final netlist``), so the eight pins are held at
0 with ``scan_en``, and ``--only equiv,rtl`` then passed. A run with
``--only design,structure,crossings`` passed the other two.

.. list-table:: Whole runs
   :header-rows: 1

   * - level
     - passed
     - open, in signoff/pending
     - worst figure
   * - ``rci_bank``
     - 26 checks, DRC and LVS clean
     - slack, electrical
     - setup -1.610 ns slow (488 endpoints), recovery -1.037 ns
   * - ``rci_top``
     - DRC, LVS, antenna, IR, gate simulation and constraints
     - slack, clocks, electrical, levels
     - setup -0.559 ns slow (30 endpoints), hold -0.005 ns fast

The own checks then ran one by one on the same results. Flat timing of the
four placements read slow func setup -1.736 to -1.734 ns, from the bank's
own misses, and fast func hold -0.045 ns at the top's registers with
+0.004 ns in every bank; shift passed at both corners. Scan shift passed on
both routed netlists, TopMetal2 spacing on both GDS files, the floorplan
targets (bank 59.0%, top aspect 1.016, north channel 39.36 um), four-state
reset, IR drop per rail (0.268% on VDD and 0.178% on VSS for bank and top
together) and latency (9 cycles in each bank).

The kit's antenna deck passes a gate that only a higher metal joins to a
diode, and sign-off's own antenna check has no gate areas for the bank's
inputs. A copy of the deck that counts no diode (the sed edit of
``antenna.drc`` given in the sign-off notes, run by ``klayout -b -r`` on
build/rci_top/6_final.gds with the top cell rci_top) took 14 minutes on
the top's GDS, banks included, and reported no item in any category.

Not run: the top's whole run after the configuration changes (only the
checks named above), and ``make signoff`` from end to end in one go. The
IR figures come from supplies taken as ideal at every pin shape on the
level's top layer.
