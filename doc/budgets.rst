Fengcheng-RCI partition budgets
===============================

The bank partition ``rci_bank`` is hardened once and placed four times in
``rci_top``: ``u_bank0`` in R0 (north-west), ``u_bank1`` in MY (north-east),
``u_bank2`` in MX (south-west) and ``u_bank3`` in R180 (south-east). Each
placement has its pins toward the hub at the centre of the die. The bank is
signed off alone against the port budgets below, and the top is held to the
same budgets in each placement by ``make check-budgets``.

Every budget counts from the mean clock arrival at the bank's own registers
(``at_mean_arrival clk``). An input delay is the time that the top may take
from that reference to the bank pin, and an output delay the time that the
top needs after the pin. Budgets are at the slow corner (1.08 V, 125 C) for
the maximum and at the fast corner (1.32 V, -40 C) for the minimum, with 5%
OCV on cells and wires.

Bank pin budgets
----------------

Every input is timed in the bank with a ``sg13g2_buf_4`` driving it, and
every output with a 10 fF load in mode ``func`` and 20 fF in mode ``shift``.
The bank's timing views limit every input to a 0.25 ns transition, which the
top must meet at each pin, and time their setup arcs at that slew.

.. list-table:: Bank port budgets
   :header-rows: 1
   :widths: 16 8 14 14 48

   * - pins
     - direction
     - func, max / min (ns)
     - shift, max / min (ns)
     - derivation
   * - ``req_*`` but ``req_init_heat``
     - input
     - 2.0 / -0.2
     - 22.0 / -0.2
     - The crossbar hop: the crossbar output register at the hub, then the
       wire to the bank's pins. The bank's registers are clocked after the
       hub's, so a request can arrive before the bank's mean clock.
   * - ``req_init_heat*``
     - input
     - 3.5 / -0.2
     - 22.0 / -0.2
     - ``INIT_HEAT`` from the register slave in the south arm, across half
       the die. The slave's registers are clocked before the bank's, so at
       the fast corner the value can reach the bank near the bank's mean
       clock (0.076 ns after it at ``u_bank3`` in run signoff-07, against
       the 0.1 ns minimum of that release); the minimum is now that of the
       requests.
   * - ``rsp_*``
     - output
     - 3.0 / 0.0
     - 18.0 / 0.0
     - The wire from the bank's pins to the crossbar's return register at
       the hub, and its setup.
   * - ``rst_n``
     - input
     - 3.0 / 0.1
     - 22.0 / -0.2
     - The reset synchronizer in the south arm, then the reset net to the
       bank.
   * - ``scan_en``, ``scan_mode``
     - input
     - 5.6 / 0.1
     - constant
     - The top's own 4.3 ns outside the die, then a branch of kept
       ``sg13g2_buf_8`` repeaters from the south edge to the bank. Both are
       constant in mode ``shift``, and ``scan_mode`` in mode ``func`` as well.
   * - ``scan_in*``
     - input
     - 5.0 / 0.1
     - 22.0 / -0.2
     - The lockup latch beside the bank's pins, which opens half a period
       after the clock edge (4.255 ns in ``func``, 20 ns in ``shift``).
   * - ``scan_out*``
     - output
     - 6.0 / 0.0
     - 18.0 / 0.0
     - The wire to the top's south edge, where the top's own 4.3 ns
       (``func``) or 16 ns (``shift``) outside the die follow.
   * - ``clk``
     - input
     - none
     - none
     - The top's tree clocks each bank ahead of its own registers by the
       bank's mean insertion delay, which the view session writes beside
       each view. The top's ECO step then delays the clock of a bank
       whose registers' mean comes less than 0.10 ns after the top
       registers' mean at slow, so that each bank lies 0.10 to 0.30 ns
       after it.

In mode ``shift`` the top's ports have the tester's 16 ns, and the top's
wiring to a bank comes on top of that, hence 22 ns in and 18 ns out. The
entries for ``signoff/rci_bank.toml`` (``[[timing.port]]``) repeat these
figures, and ``constraints/rci_bank.func.sdc`` and
``constraints/rci_bank.shift.sdc`` set them.

Measured at the top
-------------------

``make check-budgets`` times the routed top and the routed bank flat, with
sign-off's extraction, and reads at each bank pin of each placement the
top's latest arrival at the slow corner and earliest at the fast corner,
counted from the mean clock arrival at that placement's registers. For an
output it reads the external delay that the top needs, from the required
time at the pin. The table gives the worst pin of each group (inputs: the
arrival against the input budget; outputs: the needed delay against the
output budget). A negative margin is an overrun.

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-15)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 1.108 / 0.892
     - -0.200 / -0.094 / 0.106
   * -
     - ``u_bank1``
     - 2.000 / 0.696 / 1.304
     - -0.200 / -0.018 / 0.182
   * -
     - ``u_bank2``
     - 2.000 / 1.524 / 0.476
     - -0.200 / 0.015 / 0.215
   * -
     - ``u_bank3``
     - 2.000 / 1.299 / 0.701
     - -0.200 / 0.004 / 0.204
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 2.528 / 0.972
     - -0.200 / 0.426 / 0.626
   * -
     - ``u_bank1``
     - 3.500 / 2.660 / 0.840
     - -0.200 / 0.483 / 0.683
   * -
     - ``u_bank2``
     - 3.500 / 1.349 / 2.151
     - -0.200 / 0.133 / 0.333
   * -
     - ``u_bank3``
     - 3.500 / 1.149 / 2.351
     - -0.200 / 0.126 / 0.326
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.636 / 0.364
     - 0.000 / 0.113 / 0.113
   * -
     - ``u_bank1``
     - 3.000 / 2.479 / 0.521
     - 0.000 / 0.092 / 0.092
   * -
     - ``u_bank2``
     - 3.000 / 2.108 / 0.892
     - 0.000 / 0.094 / 0.094
   * -
     - ``u_bank3``
     - 3.000 / 2.913 / 0.087
     - 0.000 / 0.128 / 0.128
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.812 / 1.188
     - 0.100 / 0.533 / 0.433
   * -
     - ``u_bank1``
     - 3.000 / 1.823 / 1.177
     - 0.100 / 0.537 / 0.437
   * -
     - ``u_bank2``
     - 3.000 / 1.430 / 1.570
     - 0.100 / 0.389 / 0.289
   * -
     - ``u_bank3``
     - 3.000 / 1.458 / 1.542
     - 0.100 / 0.370 / 0.270
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.380 / 0.220
     - 0.100 / 0.390 / 0.290
   * -
     - ``u_bank1``
     - 5.600 / 5.401 / 0.199
     - 0.100 / 0.396 / 0.296
   * -
     - ``u_bank2``
     - 5.600 / 5.073 / 0.527
     - 0.100 / 0.259 / 0.159
   * -
     - ``u_bank3``
     - 5.600 / 5.132 / 0.468
     - 0.100 / 0.276 / 0.176
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.923 / 0.077
     - 0.100 / 4.332 / 4.232
   * -
     - ``u_bank1``
     - 5.000 / 4.903 / 0.097
     - 0.100 / 4.323 / 4.223
   * -
     - ``u_bank2``
     - 5.000 / 4.808 / 0.192
     - 0.100 / 4.270 / 4.170
   * -
     - ``u_bank3``
     - 5.000 / 4.765 / 0.235
     - 0.100 / 4.216 / 4.116
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 4.934 / 1.066
     - 0.000 / 0.413 / 0.413
   * -
     - ``u_bank1``
     - 6.000 / 4.867 / 1.133
     - 0.000 / 0.369 / 0.369
   * -
     - ``u_bank2``
     - 6.000 / 4.684 / 1.316
     - 0.000 / 0.238 / 0.238
   * -
     - ``u_bank3``
     - 6.000 / 4.761 / 1.239
     - 0.000 / 0.264 / 0.264

On the current top (run signoff-15) every pin of every placement is within
its budget. The narrowest margins are ``scan_in*`` at ``u_bank0``
(0.077 ns) and ``rsp_*`` at ``u_bank3`` (0.087 ns) at the slow corner, and
``rsp_*`` hold at ``u_bank1`` and ``u_bank2`` (0.092 and 0.094 ns) at the
fast corner. Three things set them (runs/top-final-10.rst): the top's ECO
step places the banks' registers 0.15 to 0.24 ns after the top registers'
mean at slow, since ``rsp_*`` hold and the ``scan_in*`` lockup latches
need the bank no earlier than the top's registers, and ``rsp_*`` setup and
``req_*`` hold need it no later than about 0.35 ns after them; the port
buffer of ``scan_en`` stands beside its port; and the top's own inputs are
repaired against the die's mean.

The table is written by ``scripts/budget_table.py`` from the report of
``make check-budgets``. The figures of mode shift, and the full report with every group and
placement at both corners, are in runs/signoff-15-budgets.rpt.

View against flat
~~~~~~~~~~~~~~~~~

The same script times the top once more with the bank's timing views, and
compares the worst slack through each pin with the flat figure (run
signoff-15). In mode ``func`` at the slow corner the views read setup
0.015 to 0.128 ns worse than the flat design at every group but
``scan_en``: 0.123 to 0.128 ns at ``req_*``, 0.123 to 0.126 ns at
``scan_out*``, 0.098 to 0.103 ns at ``scan_in*``, 0.073 to 0.092 ns at
``req_init_heat*`` and ``rst_n``, and 0.029 to 0.032 ns at ``rsp_*``. The
views time their setup arcs at the 0.25 ns input slew that they allow,
while the top delivers 0.07 to 0.16 ns at most of these pins, and they
carry the bank's clock from an ideal pin. At ``scan_en`` the views read
0.015 to 0.057 ns better than flat. The largest difference is -0.128 ns,
at ``u_bank2/req_tag[30]`` in mode shift, where the view is the more
pessimistic. At the fast corner the differences stay within 0.05 ns: the
views are 0.035 to 0.045 ns kinder at ``scan_out*`` and 0.032 to
0.047 ns harsher at ``scan_en``. Run view-checks-01 gives the causes that
the bank's views had before their checks were derated.

Flat, the top's input delays count from the register nearest the mean
over every register of the die, which the banks' later clocks put
0.104 ns after the top registers' own mean at slow (3.324 against 3.220
ns, run signoff-14); the top's sign-off, with the views, counts from the
top registers alone. The ECO step therefore repairs the top's inputs with
each maximum input delay raised by that difference (runs/top-final-11.rst).
The flat design's narrowest setup path is +0.083 ns at slow func, from
``prom_cmd_ready`` into ``u_promotion`` (run signoff-15).

Top port budgets
----------------

The top's port budgets are the specification's and stand in its locked
limits. Each counts from the mean clock arrival at the top's registers.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - func, input max / min (ns)
     - func, output max / min (ns)
     - shift, max (ns)
   * - ``host_*``
     - 3.4 / 0.1
     - 3.4 / 0.0
     - 16.0
   * - ``prom_*``
     - 3.8 / 0.1
     - 3.8 / 0.0
     - 16.0
   * - ``ahb_*``
     - 4.3 / 0.1
     - 4.3 / 0.0
     - 16.0
   * - ``wr_*``
     - 4.6 / 0.1
     - 4.6 / 0.0
     - 16.0
   * - ``scan_*``
     - 4.3 / 0.1
     - 4.3 / 0.0
     - 16.0

.. list-table:: Worst slack of the top's port groups, mode func (``make port-slack``, run signoff-15)
   :header-rows: 1

   * - ports
     - inputs, setup, slow (ns)
     - inputs, hold, fast (ns)
     - outputs, setup, slow (ns)
     - outputs, hold, fast (ns)
   * - ``host_*``
     - +0.588
     - +0.190
     - +3.013
     - +0.281
   * - ``prom_*``
     - +0.203
     - +0.254
     - +3.570
     - +0.160
   * - ``ahb_*``
     - +0.769
     - +0.102
     - +0.160
     - +0.233
   * - ``wr_*``
     - +1.268
     - +0.282
     - +2.830
     - +0.205
   * - ``scan_*``
     - +0.753
     - +0.319
     - +0.845
     - +0.611

In mode shift every group has at least 19.4 ns of setup slack at the slow
corner, and the same hold slack as in mode ``func`` or more. Sign-off's
slack check judges these paths; the table only shows where each interface
stands.
