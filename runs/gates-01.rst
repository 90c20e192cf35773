gates-01: the flow stops on bad constraints, an illegal macro and an open supply
================================================================================

Each case below ran the bank flow in a scratch copy of the repository with
one file changed, and each stopped the stage with an error, as make then
does.

.. list-table::
   :header-rows: 1

   * - change
     - stage that stops
     - message
   * - ``req_*`` written as ``reqs_*`` in one set_input_delay
     - place, constraint check
     - ``read_sdc: 1 warnings, first: [WARNING STA-0366] port 'reqs_*' not found.``
   * - the output delays of ``rsp_*`` left out
     - place, constraint check
     - ``check_setup: 2 warnings, first: Warning: There are 75 output ports missing set_output_delay.``
   * - a main strip of 75.6 um, so that the rows do not fit
     - floorplan, macro placement
     - ``[ERROR MPL-0034] Cannot place u_bitmap.u_macro at (4.8, 839.16) (789.28, 1030.5), outside of the core (4.8, 3.78) (962.88, 994.14).``
   * - the SRAM grid left out of flow/rci_bank/pdn.tcl
     - floorplan, power grid
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``, after eight
       lines such as ``Unconnected instance u_tag1.u_macro/VDD! at location
       (397.040um, 333.858um).``

The constraint check (flow/common/check_sdc.tcl) reads each mode's SDC on
the placed database and fails on any warning while reading and on any
warning of ``check_setup``, which covers unconstrained endpoints, missing
port delays, unclocked registers and loops. With the files unchanged every
stage passes. An overlapping or flipped macro that reaches the database is
caught by the floorplan check instead (check-floorplan-01).
