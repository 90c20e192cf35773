bank-place-01: placed timing of rci_bank before and after setup repair
======================================================================

The first placement of the bank ran the stock placement stage: global
placement, buffering of ports and long nets, and detailed placement. Its
setup slack at the slow corner was 0.66 ns short of the period::

  setup_wns_ns -0.659
  setup_tns_ns -104.725
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_table.gen_entry[2].u_entry.tag[11]$_DFF_PN0_
     8    0.152    0.959    0.748    7.233 ^ fanout6442/X (sg13g2_buf_1)
                                    -0.659   slack (VIOLATED)

The worst paths were the scan enable tree, built of sg13g2_buf_1 by the
fanout repair, and the bucket update into ``u_response.rsp_heat`` (-0.606 ns),
through chains of the same small buffers. Neither was a logic depth problem:
the stock stage repairs slew, capacitance and fanout but not setup, and
leaves that to the clock tree stage.

The placement stage now repairs setup once the cells are legal
(flow/common/detail_place.tcl), with hold left for the tree. Eight cells were
sized up and two buffers added:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - cells
     - utilization
   * - stock placement
     - -0.659
     - -104.7
     - 11,316
     - 60.4%
   * - with setup repair
     - +0.023
     - 0.0
     - 11,318
     - 60.4%
   * - with setup repair and the final port budgets (bank-place-02)
     - +0.105
     - 0.0
     - 11,215
     - 60.1%

Clocks are ideal, so the SRAMs' planned 0.8 ns of early clock is not in
these figures. Hold at the fast corner reads -0.32 ns on the SRAM data
inputs, which the tree and the delay cells are to cover.
