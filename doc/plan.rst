Fengcheng-RCI design plan
=========================

Fengcheng-RCI is the read-cache index engine of a flash-cache RAID adapter
controller. It maps a volume and LBA to one 1 MiB extent of an 8 GiB flash
cache, tracks which 64 KiB sub-blocks of each cached extent are valid, admits
extents that miss repeatedly, and keeps the index coherent with host writes
and with promotions in flight. It is built in IHP SG13G2 on one clock of
117.5 MHz (8.51 ns) as four copies of one hardened bank partition
(``rci_bank``, instances ``u_bank0`` to ``u_bank3``) around the top level
(``rci_top``), with 18 SRAMs in all. The ports, field maps, registers and
outcomes are specified in the interface specification (doc/interface.rst).
This document gives the structure, the timing and the main sizes, and the
floorplan note (doc/floorplan.rst) gives the physical detail.

Capacity
--------

Each bank holds 512 buckets of four ways, and each way is one cached extent,
so 4 banks x 512 buckets x 4 ways x 1 MiB = 8 GiB of flash is indexed. The
invertible mix of the key makes an exact 31-bit tag compare sufficient, and
the promotion unit recovers volume and extent address with the inverse mix.
The mix uses Feistel rounds of addition, rotation and XOR in place of a wide
multiplier because equivalence checking of multipliers does not scale, while
adders and XOR networks prove quickly (*Polynomial Formal Verification of
Arithmetic Circuits*, sections 3 and 4).

Units
-----

.. list-table:: Top-level units
   :header-rows: 1

   * - unit
     - function
   * - host ingress
     - skid register, opcode check, outstanding count of at most 32, mix
   * - write-path ingress
     - skid register, mix, per-bank event queues of 4
   * - completion ingress
     - per-bank completion queues of ``IFW_DEPTH`` entries
   * - crossbar
     - per-bank arbiters, issue-slot rule, same-bucket hold, table and
       promotion credits, untracked-write sets per bank
   * - response merge
     - response FIFO of 32, misses to admission
   * - admission (``u_admission``)
     - miss queue, count-min filter on ``u_cm0`` and ``u_cm1``, admitted queue
   * - promotion (``u_promotion``)
     - inverse mix, promotion queue of 8 (the promotion credits)
   * - aging
     - sweep pointer and pending age operation per bank
   * - register slave (``u_regs``)
     - AHB-Lite slave, control, counters, error flags
   * - wrappers
     - SRAMs, clock gates (``sg13g2_slgcp_1``), reset synchronizer

.. list-table:: Bank units
   :header-rows: 1

   * - unit
     - function
   * - request register
     - request registered at the pins, SRAM addresses and enables
   * - in-flight table
     - ``IFW_DEPTH`` entries, all compared every cycle
   * - SRAM rows
     - ``u_tag0``, ``u_tag1``, ``u_bitmap``, ``u_heat``, their read
       registers, local merge and forwarding history
   * - bucket update
     - tag compare, victim choice, heat update, operation decisions
   * - response and fill output
     - bank response, promotion request, table credit return

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register loaded
   * - E1
     - host ingress
     - command accepted
   * - E2, E3
     - mix
     - two mix stages of two rounds, then the bank queue write
   * - E4
     - crossbar
     - per-bank arbiter grant into the crossbar output register
   * - E5
     - bank
     - request register at the bank pins
   * - E6
     - bank
     - SRAM address latched, in-flight table compare registered
   * - E7
     - bank
     - SRAM read data registered next to each SRAM
   * - E8
     - bank
     - bucket update written to the SRAMs, bank response registered
   * - E9
     - crossbar
     - response return register
   * - E10
     - response merge
     - host response register

A command accepted in cycle ``c`` is answered in cycle ``c + 9`` when nothing
contends, which is one cycle inside the specification's limit of 10, for
every bank. The crossbar hop to each bank and back is one registered hop
each way, so the bank's placement changes no latency.

The bucket update runs in one cycle from the registered read data through tag
compare, bitmap merge, heat update, victim choice and same-bucket forwarding
to about 224 SRAM write pins. Decisions (hit way, victim way, operation
class, new tag) are made once, and each SRAM row merges its own write data
next to its own pins, so only the decisions cross between rows. Write enables
depend on the operation class alone.

Issue rules
-----------

A single-port SRAM cannot read and write in one cycle, so an operation that
can write the single-port SRAMs (insert, invalidate, write start, completion)
blocks the issue slot two cycles later at its bank for any operation that
reads them. A write end or an age operation can take that slot. Two history
registers hold the last two bucket writes of each bank, and an operation one
or two behind a write to the same bucket takes that data in place of the SRAM
read, which also covers a read of the heat SRAM in the cycle that writes the
same address.

The in-flight table is compared at E6 and written at E8, and its changes are
not forwarded. The crossbar therefore holds:

- an operation whose bucket matches a table-writing operation (insert,
  invalidate, write start, write end) issued to the same bank in the two
  previous slots
- every operation of a bank for two slots after a completion, because a
  completion carries only its fill id and the crossbar does not know its
  bucket
- a host or admission operation while an accepted write event for the same
  bank and bucket waits in write ingress or in the bank's event queue, so a
  host command cannot overtake an older write event that is itself held

The update cycle chooses free entries from the live table, and a completion
takes its stale mask and cancelled bit from the live entry, so a write start
issued one slot ahead of a completion still counts in the completion's stale
mask.

Throughput
----------

The engine sustains one host command per clock with uniformly hashed keys
while write-path events arrive every second clock. With 85% lookups, 10%
inserts and 5% invalidates, each bank sees 0.25 host commands and 0.125 write
events a cycle. Every promotion ends in a completion, and every key that the
admission filter passes becomes an admission insert, so completions and
admission inserts take slots at the rate at which promotions can be issued.
A bank's fills may hold half of its table, so at most 64 promotions are in
flight, one every 8 cycles for the whole engine at a data mover latency of
512 cycles. About 0.125 of
these operations can write the single-port SRAMs, and each blocks one later
slot for reading operations, so each bank needs about 0.55 to 0.6 issue slots
a cycle.

The workload run of the testbench measures the share of clocks that accept a
command while ``host_cmd_valid`` is held high, and the specification's limit
is 99.5%. The run uses the mix above on a working set of 1,024 random keys,
write starts and ends offered every second clock with at most 4 writes open,
a data mover that takes every promotion at once and completes it 512 cycles
later without error, and ``CTRL.FILL_EN``, ``ADMIT_EN`` and ``AGE_EN`` set
with every other register at its reset value. With admission enabled, a
data mover that completes promotions faster than that issues more
completions and admission inserts, and it is outside this figure. A stream
of inserts alone cannot be sustained, because each needs a write slot and
later a completion, which holds its bank for two slots.

Table sizing
------------

Fills may hold at most half of a bank's ``IFW_DEPTH`` entries, so host writes
always find the other half. A write start that finds no free entry is issued
as an untracked write and recorded in its bank's untracked set, and the
bank's inserts are refused until the set is empty again. The write path
therefore never waits for table space. ``IFW_DEPTH`` may be set from 8 to 32,
and it sizes the bank more than any other parameter, because every entry is
compared with every request. The first synthesis at 16 entries gave 8,410
cells a bank without ABC buffers (run bank-synth-01), well under the
estimate of 14,000. Each entry adds about 280 cells, so 32 entries, the
largest accepted depth, come nearest the estimate, and ``IFW_DEPTH`` is 32
(run bank-synth-02).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - SRAM
     - content
   * - ``u_bank*/u_tag0``, ``u_tag1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - two ways each, ``{valid, tag[30:0]}`` a way
   * - ``u_bank*/u_bitmap``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - four 16-bit sub-block bitmaps
   * - ``u_bank*/u_heat``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - four 8-bit heat counters, read on port A, written on port B
   * - ``u_admission/u_cm0``, ``u_cm1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - one count-min row each, eight 4-bit counters a word

Every SRAM sits behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied high, the
BIST pins are tied off, writes are full words, and ``scan_mode`` disables
every access.

Clocking and reset
------------------

There is one clock, ``clk``. Its root is at the hub in the centre of the die,
fed from the ``clk`` pin up the south arm. Each bank's clock pin is at its
inner corner. Inside a bank the SRAM clock pins hang on an upper level of the
tree, about 0.8 ns ahead of the flip-flop leaves at the slow corner. That
useful skew gains read margin and covers most of the SRAM hold time, and
delay cells cover the rest. Register groups with a load enable of 8 bits or
more sit behind clock gate wrappers.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer at the top, whose output resets the banks too. The minimum
assertion is 4 cycles. The SRAM clear sweep of 512 cycles follows.

Test
----

Full scan is used, with two modes: ``func`` (8.51 ns) and ``shift`` (40 ns).
``scan_mode`` holds the clock gates open, bypasses the reset synchronizer and
disables SRAM access. The top has eight chains, each a top segment followed
by one of the two chains of one bank, with a lockup latch where a chain
enters a bank. A chain leaves its bank straight for its ``scan_out`` port, and
no latch is placed there, because a latch that opens half a period late
cannot meet the port's 4.3 ns output budget. Chains are balanced within 10%.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 0.25 ns setup
uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - host input to ingress register
     - 8.51 - 3.4 - 0.25 = 4.86 ns
   * - single-port SRAM read to read register
     - 8.51 - 6.4 x 1.05 - 0.25 + 0.8 skew = about 2.3 ns
   * - two-port SRAM read to read register
     - 8.51 - 6.6 x 1.05 - 0.25 + 0.8 skew = about 2.1 ns
   * - bucket update to SRAM DIN
     - 8.51 - 0.25 - 0.8 skew + 0.68 negative setup = 8.1 ns, or about
       7.75 ns of logic before derate
   * - bucket update to SRAM WEN
     - 8.51 - 0.25 - 0.8 skew - 0.52 setup = about 6.9 ns
   * - crossbar hop, hub to bank register
     - one cycle, registered at both ends

Placed timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty, must be within 5% of the period (0.43 ns) before the flow goes
further. Long paths are fixed in the RTL. The partition port budgets are
derived in the floorplan note.

Power
-----

The static IR-drop limit of 3% per rail is shared: 1.5% inside the bank and
1.5% at the top, because the drops of the two levels add.

Verification
------------

The interface specification and the reference model (model/rci_ref.py) come
before the RTL. Two Murphi models (model/) check the message protocol of one
bank and the bank pipeline cycle by cycle. The self-checking top-level
testbench (tb/) is written from the specification, and its runs are listed
in its own notes. The review findings and the test or run that covers each
are in doc/design_review.rst.
