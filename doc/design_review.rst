Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan afterwards. Each row gives
the failing case, its severity, the fix now in the specification and the
test or run that covers it. Testbench runs are named by their ``+test``
argument, as the testbench notes list them, and the two Murphi models run
under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The table is compared at E6 and written at E8. An insert of K and a
       write start on K one slot apart leave the stale mask empty, two
       inserts into one full bucket one slot apart take the same way, and a
       write start with its own write end one slot apart leaks the entry.
     - The crossbar holds an operation whose bucket matches a table-writing
       operation of the two previous slots, and holds the bank for two slots
       after a completion. Free entries come from the live table.
     - pipeline model; ``review`` (three sequences back to back)
   * - DR-2
     - serious
     - A write on an uncached K, then an admitted insert of K, starts a fill
       with an empty stale mask and gives a stale HIT after completion.
     - An insert of a key with a host write in flight is REFUSED.
     - message model; ``review``
   * - DR-3
     - serious
     - A lookup accepted after a write start and write end on K is granted
       first and answers HIT on data from before the write.
     - Write events and completions go first at every bank, and both ingress
       paths are equally deep.
     - message model; ``review`` (event queue preloaded)
   * - DR-4
     - serious
     - With a full table a write start cancelled every fill, a bank with
       more writes than entries never filled, and a stray write end cleared
       the untracked count of a real untracked write.
     - Fills hold at most half the table. Untracked writes are recorded by
       write id with a count, they only refuse inserts, and a stray end is
       flagged.
     - message model; ``review`` (``IFW_DEPTH`` entries with twice as many
       writes in flight); ``cases`` (table_full)
   * - DR-5
     - serious
     - A completion matched by entry alone completes a reused entry, frees a
       host write's entry, or overflows the completion queue.
     - The fill id carries a 2-bit generation and must match a fill entry.
       Unmatched or overflowing completions are dropped and flagged.
     - message model; ``review``; ``cases`` (completions)
   * - DR-6
     - serious
     - A host write in flight across an engine reset is unknown to the
       cleared table, and a fill started after the sweep gives a stale HIT.
     - Fills are disabled after reset until software sets ``FILL_EN``.
     - message model; ``review``; ``reset``; ``cases`` (reset_mid_traffic)
   * - DR-7
     - serious
     - An AHB write during the clear sweep was answered OKAY and dropped, and
       the end of the sweep was not visible.
     - The register slave works from the synchronized release of reset, and
       ``STATUS.READY`` shows the end of the sweep.
     - ``review``; ``ordering``
   * - DR-8
     - serious
     - The east arm could not hold both count-min SRAMs and the hub could not
       hold its registers.
     - One count-min SRAM in each horizontal arm, and every arm sized from
       its contents.
     - floorplan note; placed top; ``make check-floorplan-targets`` on the
       routed top
   * - DR-9
     - serious
     - North and west arms without logic were wider than the 40 um limit
       for plain channels.
     - The west arm holds ``u_cm0`` and the admission filter, and the north
       arm is a plain channel of at most 40 um.
     - floorplan check on the placed top; ``make check-floorplan-targets``
       on the routed top
   * - DR-10
     - minor
     - A cancelled fill left a valid tag with an empty bitmap, so the extent
       could not be admitted again.
     - A cancelled or all-stale fill invalidates the way.
     - ``review``; ``cases`` (completions)
   * - DR-11
     - minor
     - Holding a host insert without a promotion credit blocks every bank's
       host queue while ``prom_cmd_ready`` is low.
     - The credit is reserved at issue, and a host insert without one is
       REFUSED once the outcomes of the credits held when it found none are
       known. Admission inserts wait.
     - ``review`` (``prom_cmd_ready`` low for 1,000 cycles); ``ordering``
       (an insert to a fourth bank while three banks take every returned
       credit)
   * - DR-12
     - minor
     - The budgets used zero-slew SRAM setup and no derate.
     - Budgets restated per SRAM type with derate (doc/plan.rst).
     - placed timing at the slow corner; sign-off timing of the routed bank
       (the SRAM write paths miss, listed in signoff/pending)
   * - DR-13
     - minor
     - A stream of inserts alone needs about 1.2 issue slots a cycle.
     - The workload mix and data mover latency behind the 99.5% figure are
       stated, and write ends and age operations may use a blocked slot.
     - ``workload``; ``review``
   * - DR-14
     - minor
     - Command tag, status, location and 8-bit heat need 33 bits.
     - The response carries ``heat[7:1]``.
     - ``functional``; ``cases``
   * - SR-1
     - serious
     - A completion one slot behind a write start on its extent captured
       the entry at E6 and wrote an all-ones bitmap over the written
       sub-block.
     - The completion takes its stale mask and cancelled bit from the live
       entry in the update cycle. Completions carry no bucket at the
       crossbar.
     - pipeline model; ``ordering``
   * - SR-2
     - serious
     - A lookup overtook an older write event that was queued behind a held
       write event, and answered HIT.
     - A host or admission operation is held while an accepted write event
       for its bank and bucket is still waiting.
     - pipeline model; ``ordering``
   * - SR-3
     - serious
     - A write id reused across banks corrupted one shared untracked set,
       leaked an entry and refused a bank's inserts until reset.
     - Each bank has its own untracked set, and a write end looks only in
       its own bank's set.
     - message model; ``ordering``; ``cases`` (table_full)
   * - SR-4
     - serious
     - An AHB write just after reset, or in the first cycle after release,
       was answered and lost.
     - The slave serves during the sweep, and ``ahb_hreadyout`` is low until
       one cycle after the synchronized release, so the first transfer
       waits. An address phase that the bus completes on the first edge
       after ``rst_n`` rises is kept until the engine leaves reset and is
       taken. One completed while ``rst_n`` is low is not taken and ends
       with OKAY, since a slave that kept it would also keep its power-up
       state where ``ahb_hready`` is tied to ``ahb_hreadyout``.
     - ``ordering``; ``reset`` (SR-4 shared bus cases, address phase from
       5 edges before R1 to R4); ``powerup`` (random start, engine alone on
       its bus)
