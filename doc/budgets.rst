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
       each view.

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

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-11)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 0.983 / 1.017
     - -0.200 / -0.093 / 0.107
   * -
     - ``u_bank1``
     - 2.000 / 0.562 / 1.438
     - -0.200 / -0.080 / 0.120
   * -
     - ``u_bank2``
     - 2.000 / 0.860 / 1.140
     - -0.200 / 0.041 / 0.241
   * -
     - ``u_bank3``
     - 2.000 / 1.196 / 0.804
     - -0.200 / -0.007 / 0.193
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 2.418 / 1.082
     - -0.200 / 0.233 / 0.433
   * -
     - ``u_bank1``
     - 3.500 / 2.425 / 1.075
     - -0.200 / 0.264 / 0.464
   * -
     - ``u_bank2``
     - 3.500 / 1.476 / 2.024
     - -0.200 / 0.119 / 0.319
   * -
     - ``u_bank3``
     - 3.500 / 1.610 / 1.890
     - -0.200 / 0.067 / 0.267
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.540 / 0.460
     - 0.000 / 0.201 / 0.201
   * -
     - ``u_bank1``
     - 3.000 / 2.391 / 0.609
     - 0.000 / 0.249 / 0.249
   * -
     - ``u_bank2``
     - 3.000 / 1.553 / 1.447
     - 0.000 / 0.100 / 0.100
   * -
     - ``u_bank3``
     - 3.000 / 2.561 / 0.439
     - 0.000 / 0.112 / 0.112
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.975 / 1.025
     - 0.100 / 0.535 / 0.435
   * -
     - ``u_bank1``
     - 3.000 / 2.184 / 0.816
     - 0.100 / 0.596 / 0.496
   * -
     - ``u_bank2``
     - 3.000 / 2.314 / 0.686
     - 0.100 / 0.637 / 0.537
   * -
     - ``u_bank3``
     - 3.000 / 1.909 / 1.091
     - 0.100 / 0.544 / 0.444
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.328 / 0.272
     - 0.100 / 0.350 / 0.250
   * -
     - ``u_bank1``
     - 5.600 / 5.348 / 0.252
     - 0.100 / 0.355 / 0.255
   * -
     - ``u_bank2``
     - 5.600 / 5.348 / 0.252
     - 0.100 / 0.365 / 0.265
   * -
     - ``u_bank3``
     - 5.600 / 5.207 / 0.393
     - 0.100 / 0.312 / 0.212
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.497 / 0.503
     - 0.100 / 4.180 / 4.080
   * -
     - ``u_bank1``
     - 5.000 / 4.455 / 0.545
     - 0.100 / 4.163 / 4.063
   * -
     - ``u_bank2``
     - 5.000 / 4.808 / 0.192
     - 0.100 / 4.255 / 4.155
   * -
     - ``u_bank3``
     - 5.000 / 4.636 / 0.364
     - 0.100 / 4.195 / 4.095
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 5.127 / 0.873
     - 0.000 / 0.402 / 0.402
   * -
     - ``u_bank1``
     - 6.000 / 5.194 / 0.806
     - 0.000 / 0.490 / 0.490
   * -
     - ``u_bank2``
     - 6.000 / 4.476 / 1.524
     - 0.000 / 0.178 / 0.178
   * -
     - ``u_bank3``
     - 6.000 / 4.648 / 1.352
     - 0.000 / 0.231 / 0.231

Every group of every placement is within its budget at both corners, in
mode func and in mode shift (run signoff-11). The narrowest margin is the
hold side of ``rsp_*`` at ``u_bank2``: the top needs 0.100 ns of external
hold delay there against a budget of 0.000 ns, a margin of 0.100 ns. The
next is the hold side of ``req_*`` at ``u_bank0``, whose earliest request
arrives 0.093 ns before the bank's mean clock, 0.107 ns inside the -0.2 ns
minimum. In mode shift the hold side has the same budgets and margins as
in mode func, and the setup side has 1.106 ns and more.

The table is written by ``scripts/budget_table.py`` from the report of
``make check-budgets``. The figures of mode shift, and the full report with every group and
placement at both corners, are in runs/signoff-11-budgets.rpt.

View against flat
~~~~~~~~~~~~~~~~~

The same script times the top once more with the bank's timing views, and
compares the worst slack through each pin with the flat figure. The figures
of this section are of run signoff-09, on the layouts before release 1.0's,
and were not read again for signoff-11 but for the largest difference:
-0.338 ns at ``u_bank0/req_valid`` in signoff-11
(runs/signoff-11-budgets.rpt). In mode ``func`` at the slow corner the views read setup 0.03
to 0.33 ns worse than the flat design at every group but ``scan_en``. The
views time their setup arcs at the 0.25 ns input slew that they allow,
while the top delivers 0.07 to 0.16 ns at most pins. They also carry the
bank's clock from an ideal pin. At ``scan_en`` the views read 0.150 to
0.162 ns better than flat. That comes from the reference of the top's own
input budget. In the flat design, the mean clock arrival that the top's SDC
counts from is taken over every register of the die, banks included. With
the views it is taken over the top's registers alone (0.104 ns at the slow
corner in run view-checks-01). The largest difference is -0.332 ns at
``u_bank0/req_valid``, where the view is the more pessimistic. At the fast
corner the differences stay within 0.09 ns. The largest are at
``scan_out*``, +0.078 to +0.082 ns with the view kinder: its flat slew at
the bank's driver is 0.10 to 0.24 ns against the view's table. At
``scan_en`` the difference is -0.061 to -0.067 ns. Run view-checks-01 gives
the causes that the bank's views had before their checks were derated.

The same reference explains the flat design's narrowest setup path, +0.119
ns at the slow corner (run signoff-11, ``make check-flat-timing``). It runs
from the top's input ``prom_cmd_ready`` to a register of ``u_promotion``,
and the top's own sign-off reads +0.283 ns on its worst path. Flat, the
input's external delay counts from the mean arrival over every register of
the die. The banks' registers are clocked later than the top's, so they
raise that mean (reasoned from the clock figures of
runs/signoff-11-clocks.rpt, not timed apart).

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

.. list-table:: Worst slack of the top's port groups, mode func (``make port-slack``, run signoff-11)
   :header-rows: 1

   * - ports
     - inputs, setup, slow (ns)
     - inputs, hold, fast (ns)
     - outputs, setup, slow (ns)
     - outputs, hold, fast (ns)
   * - ``host_*``
     - +0.659
     - +0.191
     - +3.272
     - +0.205
   * - ``prom_*``
     - +0.349
     - +0.061
     - +3.552
     - +0.162
   * - ``ahb_*``
     - +0.486
     - +0.079
     - +0.534
     - +0.196
   * - ``wr_*``
     - +1.769
     - +0.080
     - +3.045
     - +0.157
   * - ``scan_*``
     - +0.420
     - +0.309
     - +0.512
     - +0.557

In mode shift every group has at least 19.5 ns of setup slack at the slow
corner, and the same hold slack as in mode ``func`` or more. Sign-off's
slack check judges these paths; the table only shows where each interface
stands.
