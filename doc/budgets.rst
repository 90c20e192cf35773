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
     - 3.5 / 0.1
     - 22.0 / -0.2
     - ``INIT_HEAT`` from the register slave in the south arm, across half
       the die.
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

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-07)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 0.918 / 1.082
     - -0.200 / -0.177 / 0.023
   * -
     - ``u_bank1``
     - 2.000 / 0.683 / 1.317
     - -0.200 / -0.043 / 0.157
   * -
     - ``u_bank2``
     - 2.000 / 0.807 / 1.193
     - -0.200 / 0.053 / 0.253
   * -
     - ``u_bank3``
     - 2.000 / 1.539 / 0.461
     - -0.200 / -0.057 / 0.143
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 1.574 / 1.926
     - 0.100 / 0.215 / 0.115
   * -
     - ``u_bank1``
     - 3.500 / 2.156 / 1.344
     - 0.100 / 0.335 / 0.235
   * -
     - ``u_bank2``
     - 3.500 / 1.120 / 2.380
     - 0.100 / 0.149 / 0.049
   * -
     - ``u_bank3``
     - 3.500 / 0.793 / 2.707
     - 0.100 / 0.076 / -0.024
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.825 / 0.175
     - 0.000 / 0.288 / 0.288
   * -
     - ``u_bank1``
     - 3.000 / 2.397 / 0.603
     - 0.000 / 0.207 / 0.207
   * -
     - ``u_bank2``
     - 3.000 / 2.024 / 0.976
     - 0.000 / 0.067 / 0.067
   * -
     - ``u_bank3``
     - 3.000 / 2.642 / 0.358
     - 0.000 / 0.112 / 0.112
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.655 / 1.345
     - 0.100 / 0.381 / 0.281
   * -
     - ``u_bank1``
     - 3.000 / 1.959 / 1.041
     - 0.100 / 0.496 / 0.396
   * -
     - ``u_bank2``
     - 3.000 / 1.754 / 1.246
     - 0.100 / 0.454 / 0.354
   * -
     - ``u_bank3``
     - 3.000 / 1.104 / 1.896
     - 0.100 / 0.240 / 0.140
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.128 / 0.472
     - 0.100 / 0.274 / 0.174
   * -
     - ``u_bank1``
     - 5.600 / 5.506 / 0.094
     - 0.100 / 0.410 / 0.310
   * -
     - ``u_bank2``
     - 5.600 / 5.410 / 0.190
     - 0.100 / 0.390 / 0.290
   * -
     - ``u_bank3``
     - 5.600 / 5.246 / 0.354
     - 0.100 / 0.320 / 0.220
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.342 / 0.658
     - 0.100 / 4.100 / 4.000
   * -
     - ``u_bank1``
     - 5.000 / 4.617 / 0.383
     - 0.100 / 4.203 / 4.103
   * -
     - ``u_bank2``
     - 5.000 / 4.756 / 0.244
     - 0.100 / 4.263 / 4.163
   * -
     - ``u_bank3``
     - 5.000 / 4.692 / 0.308
     - 0.100 / 4.226 / 4.126
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 5.319 / 0.681
     - 0.000 / 0.538 / 0.538
   * -
     - ``u_bank1``
     - 6.000 / 5.045 / 0.955
     - 0.000 / 0.414 / 0.414
   * -
     - ``u_bank2``
     - 6.000 / 4.403 / 1.597
     - 0.000 / 0.150 / 0.150
   * -
     - ``u_bank3``
     - 6.000 / 4.588 / 1.412
     - 0.000 / 0.191 / 0.191

One group is over its budget: ``req_init_heat*`` at ``u_bank3`` arrives
0.076 ns after the bank's mean clock at the fast corner, 0.024 ns ahead of
its 0.1 ns minimum (four of its eight pins). The flat design still meets
hold there (+0.051 ns inside the banks, fast corner, run signoff-07),
because the bank's hold repair left margin, but the budget is not kept. The
same minimum of the other request pins was lowered to -0.2 ns when the
routed top of signoff-04 was found to deliver requests 0.025 ns early; the
``INIT_HEAT`` pins, which were not over then, kept 0.1 ns. In mode shift
every group is within its budget, with margins of 4 ns and more.

The figures of mode shift, and the full report with every group and
placement at both corners, are in runs/signoff-07-budgets.rpt.

View against flat
~~~~~~~~~~~~~~~~~

The same script times the top once more with the bank's timing views, and
compares the worst slack through each pin with the flat figure. In mode
``func`` at the slow corner the views now read setup 0.03 to 0.33 ns worse
than the flat design at every group but ``scan_en``. The views time their
setup arcs at the 0.25 ns input slew that they allow, while the top delivers
0.07 to 0.14 ns at most pins, and the views carry the bank's clock from an
ideal pin. At ``scan_en`` the views read 0.109 to 0.119 ns better than flat.
That is the reference of the top's own input budget: flat, the mean clock
arrival that the top's SDC counts from is taken over every register of the
die, banks included, and with the views over the top's registers alone
(0.104 ns at the slow corner in run view-checks-01). The largest difference
is -0.334 ns at ``u_bank0/req_valid`` (the view the more pessimistic). At
the fast corner the differences stay within 0.08 ns; the largest are at
``scan_out*`` (+0.071 to +0.078 ns, the view kinder), whose flat slew at
the bank's driver is 0.12 to 0.30 ns against the view's table, and at
``scan_en`` (-0.07 ns). Run view-checks-01 gives the causes that the
bank's views had before their checks were derated.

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

.. list-table:: Worst slack of the top's port groups, mode func (``make port-slack``, run signoff-07)
   :header-rows: 1

   * - ports
     - inputs, setup, slow (ns)
     - inputs, hold, fast (ns)
     - outputs, setup, slow (ns)
     - outputs, hold, fast (ns)
   * - ``host_*``
     - +0.428
     - +0.064
     - +3.017
     - +0.289
   * - ``prom_*``
     - +0.347
     - +0.077
     - +3.402
     - +0.152
   * - ``ahb_*``
     - +0.515
     - +0.139
     - +0.594
     - +0.223
   * - ``wr_*``
     - +1.586
     - +0.059
     - +3.138
     - +0.115
   * - ``scan_*``
     - +0.403
     - +0.412
     - +0.496
     - +0.532

In mode shift every group has at least 19.3 ns of setup slack at the slow
corner, and the same hold slack as in mode ``func`` or more. Sign-off's
slack check judges these paths; the table only shows where each interface
stands.
