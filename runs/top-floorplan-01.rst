top-floorplan-01: grid check on cells that are not placed yet
=============================================================

The first floorplan of the top stopped at the grid check::

  [WARNING PSM-0039] Unconnected instance u_admission.u_cm0.u_macro_154/VDD at location (652.153um, 7.461um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The instance is a tie cell for a test pin of ``u_cm0``. The floorplan step
makes the tie cells and puts each next to its pin before the macros are
placed, when every SRAM still sits at the origin. In the top the origin lies
under ``u_bank2``, where the rows are cut, so the tie cells had no rail. In
the bank the same cells happened to land on rows.

The grid check after the power grid now checks the grid alone
(``check_power_grid -floorplanning``) while cells are unplaced, and the
placement stage runs ``global_connect`` and the full check once every cell
is legal. A copy of the bank flow with the SRAM grid taken out still stops
at the first check (gates-01).
