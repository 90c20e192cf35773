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

.. list-table:: Bank pin groups against their budgets, mode func (run signoff-18)
   :header-rows: 1

   * - pins
     - placement
     - slow: budget / figure / margin (ns)
     - fast: budget / figure / margin (ns)
   * - ``req_*``
     - ``u_bank0``
     - 2.000 / 0.737 / 1.263
     - -0.200 / 0.001 / 0.201
   * -
     - ``u_bank1``
     - 2.000 / 0.754 / 1.246
     - -0.200 / -0.017 / 0.183
   * -
     - ``u_bank2``
     - 2.000 / 1.457 / 0.543
     - -0.200 / -0.021 / 0.179
   * -
     - ``u_bank3``
     - 2.000 / 1.422 / 0.578
     - -0.200 / 0.038 / 0.238
   * - ``req_init_heat*``
     - ``u_bank0``
     - 3.500 / 2.029 / 1.471
     - -0.200 / 0.333 / 0.533
   * -
     - ``u_bank1``
     - 3.500 / 1.978 / 1.522
     - -0.200 / 0.313 / 0.513
   * -
     - ``u_bank2``
     - 3.500 / 1.085 / 2.415
     - -0.200 / 0.057 / 0.257
   * -
     - ``u_bank3``
     - 3.500 / 1.139 / 2.361
     - -0.200 / 0.100 / 0.300
   * - ``rsp_*``
     - ``u_bank0``
     - 3.000 / 2.617 / 0.383
     - 0.000 / 0.179 / 0.179
   * -
     - ``u_bank1``
     - 3.000 / 2.462 / 0.538
     - 0.000 / 0.138 / 0.138
   * -
     - ``u_bank2``
     - 3.000 / 2.291 / 0.709
     - 0.000 / 0.115 / 0.115
   * -
     - ``u_bank3``
     - 3.000 / 2.657 / 0.343
     - 0.000 / 0.065 / 0.065
   * - ``rst_n``
     - ``u_bank0``
     - 3.000 / 1.875 / 1.125
     - 0.100 / 0.470 / 0.370
   * -
     - ``u_bank1``
     - 3.000 / 1.832 / 1.168
     - 0.100 / 0.447 / 0.347
   * -
     - ``u_bank2``
     - 3.000 / 1.829 / 1.171
     - 0.100 / 0.427 / 0.327
   * -
     - ``u_bank3``
     - 3.000 / 1.998 / 1.002
     - 0.100 / 0.467 / 0.367
   * - ``scan_en``
     - ``u_bank0``
     - 5.600 / 5.488 / 0.112
     - 0.100 / 0.406 / 0.306
   * -
     - ``u_bank1``
     - 5.600 / 5.451 / 0.149
     - 0.100 / 0.387 / 0.287
   * -
     - ``u_bank2``
     - 5.600 / 5.169 / 0.431
     - 0.100 / 0.278 / 0.178
   * -
     - ``u_bank3``
     - 5.600 / 5.251 / 0.349
     - 0.100 / 0.307 / 0.207
   * - ``scan_in*``
     - ``u_bank0``
     - 5.000 / 4.753 / 0.247
     - 0.100 / 4.267 / 4.167
   * -
     - ``u_bank1``
     - 5.000 / 4.767 / 0.233
     - 0.100 / 4.254 / 4.154
   * -
     - ``u_bank2``
     - 5.000 / 4.670 / 0.330
     - 0.100 / 4.226 / 4.126
   * -
     - ``u_bank3``
     - 5.000 / 4.771 / 0.229
     - 0.100 / 4.271 / 4.171
   * - ``scan_out*``
     - ``u_bank0``
     - 6.000 / 4.966 / 1.034
     - 0.000 / 0.387 / 0.387
   * -
     - ``u_bank1``
     - 6.000 / 4.915 / 1.085
     - 0.000 / 0.393 / 0.393
   * -
     - ``u_bank2``
     - 6.000 / 4.646 / 1.354
     - 0.000 / 0.254 / 0.254
   * -
     - ``u_bank3``
     - 6.000 / 4.590 / 1.410
     - 0.000 / 0.239 / 0.239

On the top of release 1.0.2 (run signoff-18) every pin of every placement is within
its budget. The narrowest margins are ``scan_en`` at ``u_bank0`` and
``u_bank1`` (0.112 and 0.149 ns) at the slow corner, and ``rsp_*`` hold at
``u_bank3`` (0.065 ns) at the fast corner. Three things set them: the
top's ECO step places the banks' registers 0.10 to 0.30 ns after the top
registers' mean at slow (0.14 to 0.26 ns on this layout), since ``rsp_*``
hold and the ``scan_in*`` lockup latches need the bank no earlier than the
top's registers, and ``rsp_*`` setup and ``req_*`` hold need it no later;
the port buffer of ``scan_en`` stands beside its port as an
``sg13g2_buf_4``; and the top's own inputs are repaired against the die's
mean.

The table is written by ``scripts/budget_table.py`` from the report of
``make check-budgets``. The figures of mode shift, and the full report with
every group and placement at both corners, are in
runs/signoff-17-budgets.rpt, which signoff-18 wrote again byte for byte
from the same extraction.

View against flat
~~~~~~~~~~~~~~~~~

The same script times the top once more with the bank's timing views, and
compares the worst slack through each pin with the flat figure (run
signoff-18). In mode ``func`` at the slow corner the views read setup
worse than the flat design at every group but ``scan_en``: 0.122 to
0.311 ns at ``req_*``, 0.137 to 0.139 ns at ``scan_out*``, 0.097 to
0.099 ns at ``scan_in*``, 0.067 to 0.108 ns at ``req_init_heat*`` and
``rst_n``, and 0.029 to 0.032 ns at ``rsp_*``. The views time their setup
arcs at the 0.25 ns input slew that they allow, while the top delivers
0.07 to 0.12 ns at most of these pins, and they carry the bank's clock from
an ideal pin. The largest difference is -0.311 ns, at ``u_bank2/req_valid``,
where the view is the more pessimistic. At ``scan_en`` the views read 0.039
to 0.058 ns better than flat. At the fast corner the differences stay
within 0.052 ns: the views are 0.045 to 0.052 ns kinder at ``scan_out*``
and 0.039 to 0.049 ns harsher at ``scan_en``. Run view-checks-01 gives the
causes that the bank's views had before their checks were derated.

Flat, the top's input delays count from the register nearest the mean
over every register of the die, which the banks' later clocks put
0.127 ns after the top registers' own mean at slow (3.234 against 3.107
ns, ``make clock-report``, run signoff-18); the top's sign-off, with the
views, counts from the top registers alone. The ECO step therefore repairs
the top's inputs with each maximum input delay raised by its estimate of
that difference, 0.108 ns on top-final-14. The flat design's narrowest
setup path is +0.155 ns at slow func, inside the banks (run signoff-18).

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

.. list-table:: Worst slack of the top's port groups, mode func (``make port-slack``, run signoff-18)
   :header-rows: 1

   * - ports
     - inputs, setup, slow (ns)
     - inputs, hold, fast (ns)
     - outputs, setup, slow (ns)
     - outputs, hold, fast (ns)
   * - ``host_*``
     - +1.139
     - +0.126
     - +3.117
     - +0.200
   * - ``prom_*``
     - +0.497
     - +0.239
     - +3.460
     - +0.155
   * - ``ahb_*``
     - +0.531
     - +0.116
     - +0.334
     - +0.236
   * - ``wr_*``
     - +1.526
     - +0.056
     - +3.183
     - +0.109
   * - ``scan_*``
     - +0.422
     - +0.311
     - +0.930
     - +0.573

In mode shift every group has at least 19.7 ns of setup slack at the slow
corner, and the same hold slack as in mode ``func`` or more. Sign-off's
slack check judges these paths; the table only shows where each interface
stands.
