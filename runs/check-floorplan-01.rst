check-floorplan-01: the floorplan check on a flipped SRAM
=========================================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed bank in
which ``u_heat`` was turned to MX in place, with its pin edge to the north.
The check must fail there, and on the placed bank itself it must pass::

  FAIL  orientation      u_heat MX in the northwest, planned R0
  pass  keep-out         0 cells within 3.84 um (x) and 3.78 um (y) of a macro
  Error: check_floorplan.tcl, 311 check_floorplan: 1 items fail on flipped.odb

.. list-table::
   :header-rows: 1

   * - database
     - items
     - result
   * - placed bank
     - 17 pass
     - exit 0
   * - copy with ``u_heat`` in MX
     - 16 pass, orientation fails
     - exit 2

The copy was made in a scratch folder and is not kept. The other items were
not given a bad input of their own.
