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

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-09)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 0.994 / 1.006
     - -0.200 / -0.092 / 0.108
   * -
     - ``u_bank1``
     - 2.000 / 0.412 / 1.588
     - -0.200 / -0.146 / 0.054
   * -
     - ``u_bank2``
     - 2.000 / 0.859 / 1.141
     - -0.200 / 0.047 / 0.247
   * -
     - ``u_bank3``
     - 2.000 / 1.069 / 0.931
     - -0.200 / -0.069 / 0.131
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 2.013 / 1.487
     - -0.200 / 0.276 / 0.476
   * -
     - ``u_bank1``
     - 3.500 / 2.095 / 1.405
     - -0.200 / 0.270 / 0.470
   * -
     - ``u_bank2``
     - 3.500 / 1.054 / 2.446
     - -0.200 / 0.135 / 0.335
   * -
     - ``u_bank3``
     - 3.500 / 0.995 / 2.505
     - -0.200 / 0.058 / 0.258
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.331 / 0.669
     - 0.000 / 0.242 / 0.242
   * -
     - ``u_bank1``
     - 3.000 / 2.218 / 0.782
     - 0.000 / 0.271 / 0.271
   * -
     - ``u_bank2``
     - 3.000 / 1.592 / 1.408
     - 0.000 / 0.083 / 0.083
   * -
     - ``u_bank3``
     - 3.000 / 2.429 / 0.571
     - 0.000 / 0.130 / 0.130
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.518 / 1.482
     - 0.100 / 0.396 / 0.296
   * -
     - ``u_bank1``
     - 3.000 / 1.874 / 1.126
     - 0.100 / 0.532 / 0.432
   * -
     - ``u_bank2``
     - 3.000 / 2.063 / 0.937
     - 0.100 / 0.579 / 0.479
   * -
     - ``u_bank3``
     - 3.000 / 1.514 / 1.486
     - 0.100 / 0.409 / 0.309
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.321 / 0.279
     - 0.100 / 0.350 / 0.250
   * -
     - ``u_bank1``
     - 5.600 / 5.379 / 0.221
     - 0.100 / 0.367 / 0.267
   * -
     - ``u_bank2``
     - 5.600 / 5.403 / 0.197
     - 0.100 / 0.385 / 0.285
   * -
     - ``u_bank3``
     - 5.600 / 5.223 / 0.377
     - 0.100 / 0.316 / 0.216
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.484 / 0.516
     - 0.100 / 4.178 / 4.078
   * -
     - ``u_bank1``
     - 5.000 / 4.476 / 0.524
     - 0.100 / 4.175 / 4.075
   * -
     - ``u_bank2``
     - 5.000 / 4.775 / 0.225
     - 0.100 / 4.262 / 4.162
   * -
     - ``u_bank3``
     - 5.000 / 4.629 / 0.371
     - 0.100 / 4.239 / 4.139
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 5.088 / 0.912
     - 0.000 / 0.416 / 0.416
   * -
     - ``u_bank1``
     - 6.000 / 5.047 / 0.953
     - 0.000 / 0.417 / 0.417
   * -
     - ``u_bank2``
     - 6.000 / 4.444 / 1.556
     - 0.000 / 0.158 / 0.158
   * -
     - ``u_bank3``
     - 6.000 / 4.636 / 1.364
     - 0.000 / 0.231 / 0.231

Every group of every placement is within its budget at both corners, in
mode func and in mode shift (run signoff-09). The narrowest margin is the
hold side of ``req_*`` at ``u_bank1``: the top's earliest request arrives
0.146 ns before the bank's mean clock, 0.054 ns inside the -0.2 ns
minimum. ``req_init_heat*`` at ``u_bank3``, which in run signoff-07 arrived
0.076 ns after the bank's mean clock against the 0.1 ns minimum of that
release, now arrives 0.058 ns after it against the requests' minimum of
-0.2 ns. In mode shift the margins are 4 ns and more.

The table is written by ``scripts/budget_table.py`` from the report of
``make check-budgets``. The figures of mode shift, and the full report with every group and
placement at both corners, are in runs/signoff-09-budgets.rpt.

View against flat
~~~~~~~~~~~~~~~~~

The same script times the top once more with the bank's timing views, and
compares the worst slack through each pin with the flat figure (run
signoff-09). In mode ``func`` at the slow corner the views read setup 0.03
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

The same reference explains the flat design's narrowest setup path, +0.005
ns at the slow corner (run signoff-09, ``make check-flat-timing``). It runs
from the top's input ``prom_cmd_ready`` to a clock gate of ``u_promotion``,
and the top's own sign-off reads +0.233 ns on its worst path. Flat, the
input's external delay counts from the mean arrival over every register of
the die. The banks' registers are clocked later than the top's, so they
raise that mean (reasoned from the clock figures of runs/signoff-09-clocks.rpt,
not timed apart).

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

.. list-table:: Worst slack of the top's port groups, mode func (``make port-slack``, run signoff-09)
   :header-rows: 1

   * - ports
     - inputs, setup, slow (ns)
     - inputs, hold, fast (ns)
     - outputs, setup, slow (ns)
     - outputs, hold, fast (ns)
   * - ``host_*``
     - +0.795
     - +0.205
     - +3.204
     - +0.262
   * - ``prom_*``
     - +0.235
     - +0.053
     - +3.471
     - +0.193
   * - ``ahb_*``
     - +0.512
     - +0.101
     - +0.934
     - +0.205
   * - ``wr_*``
     - +1.742
     - +0.052
     - +2.991
     - +0.179
   * - ``scan_*``
     - +0.323
     - +0.362
     - +0.782
     - +0.532

In mode shift every group has at least 19.5 ns of setup slack at the slow
corner, and the same hold slack as in mode ``func`` or more. Sign-off's
slack check judges these paths; the table only shows where each interface
stands.
