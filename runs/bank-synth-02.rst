bank-synth-02: rci_bank with 32 table entries
=============================================

Commit 7b64de1 set ``IFW_DEPTH`` to 32. The bank's synthesis digest changed
with it, so the next make reran the bank from synthesis, and the placement
of the new netlist in the old outline stopped in detailed placement::

  [INFO DPL-0035]  u_request.e6_error$_DFF_PN0_
  [ERROR DPL-0036] Detailed placement failed.

Synthesis now gives 14,619 cells, of which 4 are SRAMs and 1,170 are ABC
buffers, so 13,445 standard cells and 251,480 um2 without those buffers, and
3,253 flip-flops. The in-flight table alone is 184,700 um2, three quarters of
the bank's logic. With scan, tie cells and 15% for tree and repair the
projection is 349,900 um2, which would fill the old outline's 347,888 um2
beside the SRAMs completely.

The stack of SRAMs and channels keeps the height, and the side column takes
the table:

.. list-table::
   :header-rows: 1

   * - ``IFW_DEPTH``
     - standard cells
     - projected (um2)
     - die (um)
     - side column (um)
     - projected utilization
   * - 16 (bank-synth-01)
     - 8,410
     - 223,100
     - 967.68 x 997.92
     - 173.60
     - 64.1%
   * - 32
     - 13,445
     - 349,900
     - 1,168.32 x 997.92
     - 374.24
     - 64.0%

In the new outline the bank places at -0.012 ns (bank-place-04), with 17,526
cells at 60.8%. The worst path is the one of bank-place-01, from the
forwarding select through the tag compare and the hit way to
``u_response.rsp_heat[1]``::

  Startpoint: u_tag1_forward.take_first[1]$_DFF_PN0_
  Endpoint: u_response.rsp_heat[1]$_DFF_PN0_
     1.092    7.417 v _17491_/Y (sg13g2_nand3_1)
                       -0.012   slack (VIOLATED)

The placed runs before this one (bank-place-01 and -02, top-place-01 to -03)
are of the 16-entry bank.
