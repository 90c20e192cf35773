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

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-13)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 1.140 / 0.860
     - -0.200 / -0.078 / 0.122
   * -
     - ``u_bank1``
     - 2.000 / 0.702 / 1.298
     - -0.200 / -0.016 / 0.184
   * -
     - ``u_bank2``
     - 2.000 / 1.988 / 0.012
     - -0.200 / 0.210 / 0.410
   * -
     - ``u_bank3``
     - 2.000 / 1.624 / 0.376
     - -0.200 / 0.147 / 0.347
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 2.561 / 0.939
     - -0.200 / 0.442 / 0.642
   * -
     - ``u_bank1``
     - 3.500 / 2.665 / 0.835
     - -0.200 / 0.486 / 0.686
   * -
     - ``u_bank2``
     - 3.500 / 1.815 / 1.685
     - -0.200 / 0.330 / 0.530
   * -
     - ``u_bank3``
     - 3.500 / 1.479 / 2.021
     - -0.200 / 0.271 / 0.471
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.607 / 0.393
     - 0.000 / 0.099 / 0.099
   * -
     - ``u_bank1``
     - 3.000 / 2.476 / 0.524
     - 0.000 / 0.089 / 0.089
   * -
     - ``u_bank2``
     - 3.000 / 1.647 / 1.353
     - 0.000 / -0.104 / -0.104
   * -
     - ``u_bank3``
     - 3.000 / 2.573 / 0.427
     - 0.000 / -0.017 / -0.017
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.841 / 1.159
     - 0.100 / 0.547 / 0.447
   * -
     - ``u_bank1``
     - 3.000 / 1.825 / 1.175
     - 0.100 / 0.537 / 0.437
   * -
     - ``u_bank2``
     - 3.000 / 1.892 / 1.108
     - 0.100 / 0.584 / 0.484
   * -
     - ``u_bank3``
     - 3.000 / 1.783 / 1.217
     - 0.100 / 0.512 / 0.412
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.856 / -0.256
     - 0.100 / 0.585 / 0.485
   * -
     - ``u_bank1``
     - 5.600 / 5.845 / -0.245
     - 0.100 / 0.574 / 0.474
   * -
     - ``u_bank2``
     - 5.600 / 5.986 / -0.386
     - 0.100 / 0.627 / 0.527
   * -
     - ``u_bank3``
     - 5.600 / 5.896 / -0.296
     - 0.100 / 0.592 / 0.492
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.950 / 0.050
     - 0.100 / 4.346 / 4.246
   * -
     - ``u_bank1``
     - 5.000 / 4.904 / 0.096
     - 0.100 / 4.324 / 4.224
   * -
     - ``u_bank2``
     - 5.000 / 5.267 / -0.267
     - 0.100 / 4.465 / 4.365
   * -
     - ``u_bank3``
     - 5.000 / 5.083 / -0.083
     - 0.100 / 4.357 / 4.257
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 5.036 / 0.964
     - 0.000 / 0.451 / 0.451
   * -
     - ``u_bank1``
     - 6.000 / 4.995 / 1.005
     - 0.000 / 0.420 / 0.420
   * -
     - ``u_bank2``
     - 6.000 / 4.354 / 1.646
     - 0.000 / 0.094 / 0.094
   * -
     - ``u_bank3``
     - 6.000 / 4.566 / 1.434
     - 0.000 / 0.172 / 0.172

On the current top (run signoff-13) 181 pins are over their budgets. The
hold side of ``rsp_*`` needs 0.104 ns of external hold delay at
``u_bank2`` and 0.017 ns at ``u_bank3`` against a budget of 0.000 ns, at
the fast corner in both modes. At the slow corner in mode func,
``scan_en`` arrives 0.245 to 0.386 ns after its 5.6 ns budget at every
placement, and ``scan_in*`` 0.267 ns (``u_bank2``) and 0.083 ns
(``u_bank3``) after its 5.0 ns budget. The top's own registers are now
clocked later than those of ``u_bank2`` and ``u_bank3``, which moves the
mean that these figures count from. Flat timing passes in every placement
(hold +0.045 ns), and every other group is within its budget.

The table is written by ``scripts/budget_table.py`` from the report of
``make check-budgets``. The figures of mode shift, and the full report with every group and
placement at both corners, are in runs/signoff-13-budgets.rpt.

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
