view-checks-01: scan_en at u_bank2, the bank's view against flat timing
======================================================================

In signoff-04 the flat design missed setup on scan_en into u_bank2, while
the top, timed with the bank's timing view, met it at the same pin::

  flat    u_bank2/u_table.gen_entry[27].u_entry.tag[3]/SCE   -0.086 ns (VIOLATED)
  top     u_bank2/scan_en (rci_bank view)                    +0.243 ns (MET)

Both paths were timed again in OpenSTA on the signoff-04 netlists with
sign-off's slow extraction: the flat design with the two SPEF files joined
(``scripts/flat_spef.py``), the top with the view of the bank, and the bank
alone with the check taken from its scan_en port with no clock uncertainty.

Diagnosis
---------

The view's setup arc on scan_en is a single value, 0.042 ns. The bank alone
gives that value only with its derates off (0.044 ns). With the SDC's 5%
derates, late on the data path and early on the capture clock, the same
check needs 0.230 ns. write_timing_model leaves the derates out of its
check arcs, and the parent does not derate a timing check, so every input
of the view read its own OCV too kindly. The 0.33 ns break down as follows.

.. list-table::
   :header-rows: 1

   * - cause
     - flat worse by (ns)
   * - derates missing from the view's setup arc (0.230 against 0.044 ns)
     - 0.186
   * - input slew at the pin, 0.199 ns from the top's sg13g2_buf_2 against
       0.035 ns from the view's driver (input buffer 0.237 against 0.164 ns)
     - 0.073
   * - the top SDC's reference register: flat, the mean of every register
       of the die (launch reference 3.037 ns); with the view, of the top's
       own registers (2.933 ns)
     - 0.104
   * - arrival at u_bank2/clk: flat, the bank's own wire from its clock pin
       to its first tree buffer is on the top's net (9.224 against 9.172 ns)
     - -0.052
   * - the bank's tree from its pin to the capturing flip-flop (2.077 ns
       flat, 2.098 ns alone) and rounding
     - -0.002

The hold arcs have the same fault, with the opposite sign: the view's hold
arc on scan_en was 1.195 ns, and 1.379 ns with the derates.

Fix
---

``flow/common/abstract.tcl`` now times every input's setup and hold check
in the session that writes the view, with the level's derates, as the
check from the pin to the worst register behind it, and writes that value
over the model's. Setup is timed at an input slew of 0.25 ns
(RCI_VIEW_INPUT_SLEW), which the view sets as the max_transition of every
input, so that the parent's slew is bounded by a limit that sign-off
checks. Hold is timed with the SDC's driver. On the bank of bank-route-09
with the flow's extraction, the trial view read:

.. list-table::
   :header-rows: 1

   * - scan_en arc
     - before (ns)
     - after (ns)
   * - setup, rise / fall
     - 0.042 / -0.043
     - 0.316 / 0.223
   * - hold, rise / fall
     - 1.195 / 1.250
     - 1.343 / 1.397

The top's scan_en reached u_bank2 1.4 ns after its port through one tree
that repair built for every scan-enable pin of the die. The top's
placement stage now gives scan_en and scan_mode a branch to each bank of
their own, a chain of kept sg13g2_buf_8 repeaters at most 400 um apart
(``flow/rci_top/place.tcl``).

The reference register is left as it is. Flat timing reads the top's SDC
over every register of the die, which is later by 0.104 ns at the slow
corner than sign-off's mean over the top's own registers, and so the flat
check stays the stricter one.
