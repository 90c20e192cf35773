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

RELEASE_BUDGETS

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

RELEASE_PORT_SLACK
