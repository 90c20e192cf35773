top-place-01: unconstrained endpoints behind tied bank outputs
==============================================================

The first placed top stopped at the flow's constraint check::

  Warning: There are 8 unconstrained endpoints.
    u_crossbar.g_bank[0].u_port.ret_fill_entry[4]$_DFF_PN0_/D
    u_crossbar.g_bank[0].u_port.ret_status[3]$_DFF_PN0_/D

The bank never answers ERROR and has only 16 table entries, so it drives
``rsp_status[3]`` and ``rsp_fill_entry[4]`` from tie cells. The bank's timing
view had no arc for those two outputs, and the return registers that take
them at the top read as unconstrained. In the flat design the tie cells make
them constant, and nothing is unconstrained.

The views now carry the value of every output that the level ties off
(``function : "0"``), found from the placed database
(flow/common/abstract.tcl). The same session gives the bank's input pins the
kit's default slew limit (2.5074 ns), which the input buffers behind them
have in the flat design. Without it a 0.9 pF net from the register slave to
``req_init_heat`` of the north banks had a slew of 3.38 ns at the bank pin.

.. list-table::
   :header-rows: 1

   * - view
     - unconstrained endpoints at the top
     - worst slew at a bank's ``req_init_heat`` pin
   * - as written by write_timing_model
     - 8
     - 3.38 ns
   * - with the tied outputs and the slew limit
     - 0
     - 1.00 ns

The signoff configuration of the top reads the same views, so its
constrained check needs them too.
