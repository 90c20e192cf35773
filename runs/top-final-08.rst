top-final-08: both levels rebuilt from an empty build folder on the repaired RTL
=================================================================================

The RTL of commit d102262 changes three modules of the top and none of the
bank: the register slave keeps an address phase in registers without reset
(``rci_regs.v``), the crossbar's write starts and host inserts wait for the
outcome of operations in flight before they are decided on a full table or
an empty credit pool (``rci_crossbar_bank.v``, ``rci_crossbar.v``), and the
ageing timer is due once its count reaches the interval or passes it
(``rci_aging.v``). The flow is that of release 1.0.

``make bank-views`` and then ``make top-views`` ran on a clean checkout in a
build folder that began empty, on a new machine, with the bench being edited
beside them (it is no input of a stage). The bank ran from 10:43 to
12:11 UTC and the top from 11:58 (synthesis) to 14:00 UTC (floorplan 12:12,
placement 12:22, tree 12:31, routing 13:30, final stage 13:54, views 14:00).

The bank's stages repeat at their pinned thread count: its LEF and its three
Liberty views are byte for byte those of bank-route-12 in views/, and its
sign-off figures are those of signoff-10 (setup +0.155 ns, hold +0.059 ns).
The bank of this build is therefore the layout of bank-route-12.

The top, stage by stage, from the reports of the flow (slow corner for
setup, ns)::

  3_place.rpt   cells 40990  setup -0.354 (TNS -187.729)   scan_en to u_completion_ingress, ideal clock
  4_cts.rpt     cells 45115  setup -0.188 (TNS -58.643)    hold +0.146 slow, +0.046 fast
  5_1_grt.rpt   cells 45992  setup -0.037 (TNS -0.068)     hold +0.185 slow, +0.050 fast
  6_final.rpt   cells 46105  setup +0.288 (TNS 0.000)      hold +0.147 slow, +0.043 fast

The worst path after the tree runs from ``u_admission.u_row0.forward_last``
to the clock gate of the admitted queue, through a hold buffer that the tree
stage put on a shared segment; it is not in the crossbar that changed. The
ECO step on sign-off's extraction::

  eco before: setup 0.008 ns (TNS 0.000), hold 0.025 ns, slew violations 1, capacitance violations 0
  eco: 1 macro outputs buffered
  eco: eco_rst_delay25838 (sg13g2_dlygate4sd3_1) before the reset pins of u_reset_sync
  clock slew: round 1, 1 drivers over 0.195 ns, worst pin 0.211 ns (clkbuf_0_u_completion_ingress.g_queue\[0\].u_queue.g_entry\[4\].entry_clk/A)
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.189 ns (clkbuf_0_u_write_ingress.g_queue\[1\].u_queue.head_clk/A)
  eco predicted: setup 0.102 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 72 cells new, resized or moved, 148 nets routed again

.. list-table::
   :header-rows: 1

   * - figure (final report of the flow)
     - top-final-07 (release 1.0)
     - top-final-08
   * - setup WNS, slow (ns)
     - +0.498
     - +0.288
   * - hold WNS, fast (ns)
     - +0.033
     - +0.043
   * - standard cells, fill excluded
     - 45,320
     - 46,105
   * - cell area (um2)
     - 916,631
     - 930,121

The top grows by 785 cells (1.7%). The RTL adds 12 history bits to each
crossbar port and two flags to the register slave. The rest of the growth is
logic and the buffers of the repairs, which this record does not break down.
The die, the pins and the LEF are unchanged.

``make signoff`` then ran on a clean checkout of 4de1d9b, which holds the
views of this build (run signoff-12). The bank passed. The top's run was
stopped after its slack check failed one item of 42::

  FAIL  slack        41 of 42 items passed, 552 s
        fail setup/func/slow_1p08V_125C: -0.033635 ns (at least 0), u_crossbar.g_bank[1].u_port.ret_admit$_DFF_PN0_/Q to u_response_merge.g_lane[3].g_row[2].u_gate.u_cell/GATE; 1 of 26307 endpoints miss, by 0.03363 ns in all

The last stage of that path is ``_54928_`` (sg13g2_nor3_1), which drives the
clock gate's enable over 89 fF, about 340 um away, at 1.76 ns slew and
1.43 ns delay. The ECO step had read this endpoint at +0.01 ns and predicted
a worst setup of +0.102 ns after its repair, which resized and moved the
driver of row 6 of the same lane (``_54931_``, to sg13g2_nor3_2) and left
``_54928_`` as it was. The top's final stage is rebuilt with a hook that widens the lane's x1
enable drivers first (top-final-09).
