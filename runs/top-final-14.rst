top-final-14: the top's final stage with far clock-gate enables widened
=======================================================================

The ECO hook of commit 03447af widens the x1 driver of every clock-gate
enable more than 150 um from its gate and makes the scan_en port buffer an
``sg13g2_buf_4`` (runs/top-final-13.rst gives the cause). Only the top's
final stage and views were rebuilt (``make build/rci_top/views.done``,
23:44 to 00:11 UTC, 27 min 55 s).

The step's log::

  eco: 57 drivers of far clock-gate enables widened
  eco: port buffer input645 of scan_en at 1336.8 3.8 um, 18.2 um from its port
  eco: u_bank2 behind 3 delay buffers, now +0.181 ns at slow, +0.079 ns at fast
  eco: u_bank3 behind 1 delay buffers, now +0.123 ns at slow, +0.050 ns at fast
  eco: 8557 top and 4 x 3253 bank registers, die mean +0.108 ns from the top registers' mean at slow
  eco: 170 cells new, resized or moved, 338 nets routed again

With the enables widened, the step's setup repair found no endpoint under
its margin. Its closing estimate still read -0.741 ns at the enable of
``u_crossbar.g_bank[2].u_port.u_host_queue.g_entry[1]``, as on
top-final-13, where sign-off's extraction of the routed result had that
endpoint passing. That estimate was not traced.

.. list-table:: top-final-13 against top-final-14
   :header-rows: 1

   * - figure
     - top-final-13
     - top-final-14
   * - flow's final report, setup slow / hold fast (ns)
     - +0.267 / +0.044
     - +0.412 / +0.040
   * - flat timing, setup slow func (ns)
     - -0.240
     - +0.155
   * - scan_en at u_bank0, slow func, against 5.600 ns
     - 5.684
     - 5.488
   * - cells / cell area (um2)
     - 46,408 / 930,931
     - 46,408 / 931,096

The flat and budget figures of top-final-14 are those of sign-off's
extraction in runs signoff-16 and signoff-17.
