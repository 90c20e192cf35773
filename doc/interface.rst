Fengcheng-RCI interface specification
=====================================

Fengcheng-RCI (``rci_top``) is the read-cache index engine of a flash-cache
RAID adapter controller. It maps a 10-bit volume and a 40-bit LBA to one
1 MiB extent of an 8 GiB flash cache, keeps a valid bit for each 64 KiB
sub-block of every cached extent, and admits extents that miss repeatedly.
Everything here is seen at the ports of ``rci_top`` or of the bank partition
``rci_bank`` and is the reference for verification. The bits of a field are
given as ``[high:low]`` of the port's data bus.

Clock and reset
---------------

There is one clock, ``clk``, at 117.5 MHz (8.51 ns) in the functional mode
``func``. Every port is sampled and driven on its rising edge, and the
AHB-Lite HCLK is this clock.

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer, so the engine leaves reset on the second rising edge
of ``clk`` after ``rst_n`` rises. The minimum assertion is 4 ``clk`` cycles,
which covers the synchronizer and every handshake register. After the
synchronized release each bank clears its 512 buckets and admission clears
both count-min rows, one word per cycle, which takes 512 cycles (the sweep).
``STATUS.READY`` is set on the 513th rising edge after the engine leaves
reset, and ``host_cmd_ready`` and ``wr_evt_ready`` rise on the 514th.

.. list-table:: Port behaviour around reset
   :header-rows: 1

   * - port
     - ``rst_n`` low and the two synchronizer cycles
     - during the sweep
     - after the sweep
   * - ``host_cmd_ready``, ``wr_evt_ready``
     - low
     - low
     - normal
   * - ``host_rsp_valid``, ``prom_cmd_valid``
     - low
     - low
     - normal
   * - ``prom_cpl_valid``
     - ignored
     - ignored
     - normal
   * - ``ahb_hreadyout``
     - low, so a transfer waits, and one cycle more
     - normal, every register works
     - normal
   * - ``ahb_hresp``
     - low
     - normal
     - normal

``ahb_hreadyout`` rises on the third rising edge of ``clk`` after ``rst_n``
rises, one cycle after the synchronized release. A transfer whose address
phase completes on the first rising edge after ``rst_n`` rises or later waits
and is then taken. The slave takes no transfer while ``rst_n`` is low, so a
transfer whose address phase completes then, or whose data phase is open
when ``rst_n`` is asserted, ends on the fourth rising edge after ``rst_n``
rises with OKAY and has no effect, and a read returns 0. A fabric shared with
other slaves must not address the engine while ``rst_n`` is low. A command
accepted before a reset receives no response. A completion that
is ignored is not counted or flagged. SRAM contents are not reset, and the
sweep clears them. Fills are disabled after every reset until software sets
``CTRL.FILL_EN``, because host writes and promotions that were in flight
across the reset are unknown to the cleared table. Software sets it once the
write path and the data mover are idle or have been reset with the engine,
which means that every write started before the reset has ended and every
completion of a promotion taken before the reset has been delivered on
``prom_cpl``. Generations restart at 0, so a completion from before the reset
that arrived after ``FILL_EN`` is set could match a new fill. Write ends and
completions from before the reset that arrive after the sweep are flagged as
strays (``STRAY_END``, ``STRAY_CPL``) and change nothing else.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - south
     - fabric clock, also HCLK
   * - ``rst_n``
     - 1
     - in
     - south
     - reset, active low
   * - ``host_cmd_valid``
     - 1
     - in
     - south
     - host command valid
   * - ``host_cmd_ready``
     - 1
     - out
     - south
     - host command ready
   * - ``host_cmd_data``
     - 64
     - in
     - south
     - host command
   * - ``host_rsp_valid``
     - 1
     - out
     - south
     - response valid, no ready
   * - ``host_rsp_data``
     - 32
     - out
     - south
     - response
   * - ``ahb_hsel``
     - 1
     - in
     - south
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 12
     - in
     - south
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - south
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - south
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - south
     - transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - south
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - south
     - bus ready (HREADY of the fabric)
   * - ``ahb_hrdata``
     - 32
     - out
     - south
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - south
     - slave ready
   * - ``ahb_hresp``
     - 1
     - out
     - south
     - error response
   * - ``wr_evt_valid``
     - 1
     - in
     - east
     - write event valid
   * - ``wr_evt_ready``
     - 1
     - out
     - east
     - write event ready
   * - ``wr_evt_data``
     - 64
     - in
     - east
     - write event
   * - ``prom_cmd_valid``
     - 1
     - out
     - east
     - promotion valid
   * - ``prom_cmd_ready``
     - 1
     - in
     - east
     - promotion ready
   * - ``prom_cmd_data``
     - 64
     - out
     - east
     - promotion command
   * - ``prom_cpl_valid``
     - 1
     - in
     - east
     - completion valid, no ready
   * - ``prom_cpl_data``
     - 16
     - in
     - east
     - completion
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - south
     - test mode
   * - ``scan_in``
     - 8
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - scan chain outputs

``scan_en`` and ``scan_mode`` are held low in functional operation. In the RTL
``scan_out`` is driven low and the chains are stitched in the layout.

Keys and mapping
----------------

The LBA counts 4 KiB blocks. The extent address is ``lba[39:8]`` and the
sub-block is ``lba[7:4]``. The 42-bit key ``k = {volume[9:0], extent[31:0]}``
passes through an invertible mix of four Feistel rounds on two 21-bit halves,
two rounds in each of two pipeline stages. With ``L = k[41:21]`` and
``R = k[20:0]``, round ``i`` gives ``L' = R`` and ``R' = L ^ F(i, R)``, where

``F(i, x) = rotl21((x + K[i]) mod 2^21, S[i]) ^ (x >> 3)``

.. list-table:: Mix constants
   :header-rows: 1

   * - round
     - ``K[i]``
     - ``S[i]``
   * - 0
     - 0x0B5A3C
     - 5
   * - 1
     - 0x1F2E4D
     - 9
   * - 2
     - 0x0C3B2A
     - 13
   * - 3
     - 0x13579B
     - 7

After round 3 the hash is ``h = {L, R}``. The bank is ``h[1:0]``, the bucket
``h[10:2]`` and the tag ``h[41:11]``. The inverse mix runs the rounds from 3
down to 0, each as ``R = L'`` and ``L = R' ^ F(i, L')``, and gives back the
volume and extent address of a promotion.

Host commands
-------------

A command is taken on a rising edge with ``host_cmd_valid`` and
``host_cmd_ready`` high. Every command receives exactly one response.

.. list-table:: ``host_cmd_data``
   :header-rows: 1

   * - bits
     - field
   * - [39:0]
     - LBA (4 KiB blocks)
   * - [49:40]
     - volume
   * - [57:50]
     - command tag, returned in the response
   * - [60:58]
     - opcode: 0 lookup, 1 insert, 2 invalidate, 3 to 7 reserved
   * - [63:61]
     - reserved, ignored

.. list-table:: ``host_rsp_data``
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - command tag
   * - [11:8]
     - status
   * - [13:12]
     - bank
   * - [22:14]
     - bucket
   * - [24:23]
     - way
   * - [31:25]
     - heat[7:1]

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - status
     - command
   * - 0
     - HIT
     - lookup
   * - 1
     - MISS
     - lookup
   * - 2
     - BUSY
     - lookup
   * - 3
     - PRESENT
     - insert
   * - 4
     - INSERTED
     - insert
   * - 5
     - REFUSED
     - insert
   * - 6
     - INVALIDATED
     - invalidate
   * - 7
     - ABSENT
     - invalidate
   * - 8
     - ERROR
     - reserved opcode

Bank and bucket in a response are those of the key, except in an ERROR
response. The way is the way
that holds the tag (HIT, MISS with the tag valid, BUSY with the tag valid,
PRESENT, INVALIDATED) or the victim (INSERTED), and 0 otherwise. Heat is the
way's 8-bit counter after the command, or 0 where the way field is 0 by the
rule above. An ERROR response carries the tag and zero in every other field.

Responses leave in the order in which the banks complete the commands, which
is not the order of acceptance when commands go to different banks. Commands
to one bank are answered in acceptance order. At most 32 commands are
outstanding. ``host_cmd_ready`` is low while 32 are, while a command taken
earlier waits for room in its bank's full command queue, while the write path
is stopped as described in section Write path (a command never passes a write
event taken in the same cycle or earlier), and while a reserved opcode waits
for its ERROR answer to enter the response queue. A command accepted in
cycle ``c`` is answered in cycle ``c + 9`` when nothing contends for its bank
or for a promotion credit, against the specification's limit of 10 cycles.
A reserved opcode is answered ERROR from host ingress, in cycle ``c + 2`` when
no response waits ahead of it. ERROR answers keep acceptance order among
themselves and are not ordered against bank responses.

Command outcomes
----------------

A way is valid when its tag bit ``valid`` is set. An in-flight entry covers an
extent when it is a host-write or fill entry with the extent's bucket and tag.
A cancelled fill still covers its extent until its completion returns.

.. list-table:: Lookup, in order of precedence
   :header-rows: 1

   * - condition
     - status
     - effect
   * - an in-flight entry covers the extent
     - BUSY
     - none
   * - a valid way holds the tag and the sub-block's bitmap bit is set
     - HIT
     - heat of that way increments, saturating at 255
   * - otherwise
     - MISS
     - the key is offered to admission

.. list-table:: Insert, in order of precedence
   :header-rows: 1

   * - condition
     - status
     - effect
   * - a valid way holds the tag
     - PRESENT
     - none
   * - a host write on the key is in flight
     - REFUSED
     - none
   * - ``CTRL.FILL_EN`` is 0, the bank has untracked writes, the bank's fills
       hold half of the table, the table has no free entry, or no promotion
       credit is left
     - REFUSED
     - none
   * - no way is eligible
     - REFUSED
     - none
   * - otherwise
     - INSERTED
     - see below

The victim is the lowest-numbered invalid eligible way, else the eligible way
with the lowest heat, the lower number winning a tie. A way is not eligible
while a fill entry names it (cancelled or not), and a valid way is not eligible
while a host-write entry covers its extent. On INSERTED the way gets the tag with the valid
bit, an empty bitmap and heat ``INIT_HEAT``. The previous extent of the way is
dropped. A fill entry is allocated and a promotion is issued.

Every entry has a 2-bit generation, which is 0 after reset. A fill takes the
lowest free entry and increments its generation, and the fill id carries the
new value, so the first fill of an entry after reset has generation 1. A
host write takes the lowest free entry and leaves its generation unchanged.

.. list-table:: Invalidate
   :header-rows: 1

   * - condition
     - status
     - effect
   * - a valid way holds the tag
     - INVALIDATED
     - valid bit and bitmap cleared, heat kept; a fill in flight on that way is
       marked cancelled
   * - otherwise
     - ABSENT
     - none

Write path
----------

Write events are taken with ``wr_evt_valid`` and ``wr_evt_ready`` high. The
write path never waits for table space. ``wr_evt_ready`` is low in reset,
during the sweep, and while a write event taken earlier waits for room in its
bank's full event queue.

.. list-table:: ``wr_evt_data``
   :header-rows: 1

   * - bits
     - field
   * - [39:0]
     - LBA of the first block written
   * - [49:40]
     - volume
   * - [57:50]
     - write id, unique among writes in flight
   * - [58]
     - 0 write start, 1 write end
   * - [62:59]
     - sub-block count minus 1, from ``lba[7:4]`` upward
   * - [63]
     - reserved, ignored

A write covers the sub-blocks from ``lba[7:4]`` to ``lba[7:4] + count - 1``,
clipped at 15, because a write event stays within one extent. A write end must
carry the same write id and key as its start. Its count is ignored.

Each bank's in-flight table has ``IFW_DEPTH`` entries, and ``IFW_DEPTH`` is
32, so fills hold at most 16 entries of a bank. A write start allocates a
host-write entry in its bank when one is free. It
clears the covered bits of the bitmap of a valid way that holds the tag, and
ORs them into the stale mask of every fill in flight on the extent. When the
bank's table has no free entry, the write is untracked: the bitmap and stale
masks are updated in the same way, no entry is allocated, and the write id is
recorded in that bank's untracked set. A bank with untracked writes refuses
every insert. A write start that finds the table full while an insert, a
write end or a completion of its bank is in flight waits for their outcomes
(up to 6 cycles), and the bank's completions, host commands, admission
inserts and age operations wait with it.

A write end whose id is in its bank's untracked set clears it, whatever its
key. Any other write
end frees the bank's host-write entry with the same id and key. A write end
that matches neither sets ``ERRORS.STRAY_END`` and changes nothing else.

Promotions and completions
--------------------------

Every INSERTED outcome, from a host or an admission insert, issues one
promotion on ``prom_cmd``, taken with ``prom_cmd_valid`` and
``prom_cmd_ready`` high. The promotion queue holds 8 commands, which are the
engine's promotion credits. A host insert that finds no credit is answered
REFUSED, and an admission insert waits for one, so a stalled data mover never
blocks host commands. A credit held by an insert in flight, in any bank, is
given back when that insert is not INSERTED, so a host insert that finds no
free credit while one is held that way waits for the outcomes of the credits
held at that moment (up to 7 cycles). Credits claimed later do not extend the
wait.

.. list-table:: ``prom_cmd_data``
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - extent address
   * - [41:32]
     - volume
   * - [43:42]
     - way
   * - [52:44]
     - bucket
   * - [54:53]
     - bank
   * - [56:55]
     - fill id: generation
   * - [61:57]
     - fill id: table entry
   * - [63:62]
     - reserved, 0

.. list-table:: ``prom_cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - fill id: bank
   * - [3:2]
     - fill id: generation
   * - [8:4]
     - fill id: table entry
   * - [9]
     - status: 0 OK, 1 error
   * - [15:10]
     - reserved, ignored

A completion is matched against the fill entry named by its fill id. If that
entry is a fill entry with the same generation, the entry is freed and:

- with status OK, a fill that is not cancelled and a stale mask that is not
  all ones, the way's bitmap becomes all ones less the stale mask
- otherwise (error, cancelled or all stale), the way is invalidated

The stale mask and cancelled bit are those of the entry when the completion
takes effect, so a write start taken just before the completion counts. A
completion that matches no fill entry is dropped and sets
``ERRORS.STRAY_CPL``. Completions wait in a queue of ``IFW_DEPTH`` entries for
each bank, which legal traffic cannot fill. A completion that finds its queue
full is dropped and sets ``ERRORS.CPL_OVERFLOW``. ``prom_cpl`` has no ready,
and no completion is dropped otherwise.

Admission
---------

Every MISS offers its key to the miss queue, which holds 8 keys and drops a
candidate when full (counted in ``ADMIT_DROPS``). While ``CTRL.ADMIT_EN`` is 0
misses are not offered, and keys already queued are still filtered and
admitted. Misses from one cycle enter the miss queue in bank order, and those that do
not fit are dropped. The count-min filter takes one candidate a cycle and
increments two 4-bit counters, saturating at 15. Counter ``n`` of a word is
bits ``[4n+3:4n]``. The row 0 counter is counter
``h[2:0]`` of word ``h[11:3]`` of ``u_cm0``, and the row 1 counter is counter
``x[2:0]`` of word ``x[11:3]`` of ``u_cm1``, with ``x = h[41:30] ^ h[23:12]``.
When the smaller of the two counters after the increment equals
``ADMIT_THRESH``, the key enters the admitted queue (4 keys, and one more
that waits for its bank and a promotion credit; a full queue drops it, counted in ``ADMIT_DROPS``). After every ``HALVE_INTERVAL``
candidates taken since reset or since the last pass, a halving pass halves
every counter of both rows, one word of each a cycle, and the filter takes no
candidate during those 512 cycles. Dropped candidates are not counted towards
the interval, and writing ``HALVE_INTERVAL`` does not restart the count. A
pass starts when a candidate brings the count to ``HALVE_INTERVAL`` or above. A
counter that stays saturated at 15 admits its key again on every candidate
when ``ADMIT_THRESH`` is 15.

An admitted key is inserted in its bank as a host insert would be, with the
lowest priority but one, and gives no host response. It waits for a
promotion credit. Its outcome is counted in ``ADMIT_INSERTS`` when INSERTED.

Aging
-----

While ``CTRL.AGE_EN`` is 1, every ``AGE_INTERVAL`` cycles each bank is given
one age operation (the first within ``AGE_INTERVAL`` cycles of setting
``AGE_EN``, with the phase otherwise free) for the bucket after the last one it aged (bucket 0 first
after reset, wrapping after 511). An age operation halves the four heat
counters of the bucket, invalid ways included. It has the lowest priority. An age operation that is
still waiting when the next is due stays as it is, and the bucket pointer
moves only when an age operation issues, so no bucket is skipped. Age
operations are not queued while ``AGE_EN`` is 0. Clearing ``AGE_EN`` drops an
age operation that waits, and the bucket pointer stays. When ``AGE_INTERVAL``
is written below the cycles already counted since the last age operation, the
next one is due at once.

Ordering
--------

The engine behaves as if each bank executed its operations one at a time in
some order, and every operation sees the result of every earlier one in that
order (serial equivalence). At each bank a completion goes first, then a
write event, a host command, an admission insert and an age operation. Write
events that reach one bank as fast as it executes them hold its host
commands, and the host port once that bank's command queue is full, for as
long as they arrive. Within that:

.. list-table:: Where requests meet
   :header-rows: 1

   * - requests on one key, bucket, entry or register
     - outcome
   * - two host commands to one bank
     - executed in acceptance order
   * - two write events to one bank
     - executed in acceptance order
   * - write event accepted in the same cycle as a host command, or earlier,
       on the same bucket
     - the write event takes effect first
   * - write event accepted in the same cycle as a host command, or earlier,
       on another bucket of the same bank
     - order is free, so an insert can take the last free table entry ahead
       of an older write start, which then goes untracked
   * - host command accepted before a write event
     - order is free
   * - completion and any host command or write event
     - order is free, except that a completion taking effect after a write
       start on its extent counts that write in the stale mask
   * - admission insert or age and any host command or write event
     - order is free
   * - insert of a key with a host write on it in flight
     - REFUSED
   * - two inserts into one full bucket
     - each chooses its victim from the state that the other left
   * - write start and its own write end, back to back
     - the entry is allocated and then freed, no error
   * - AHB write and AHB read of one register, back to back
     - the read returns the written value
   * - counter increment in the data phase of an AHB read of that counter
     - the read returns the value before the increment. ``HOST_CMDS`` and
       ``PROMOTIONS`` count a handshake on its own edge, so a read counts
       every handshake up to the edge that ends its address phase
   * - register write (``CTRL``, ``ADMIT_THRESH``, ``INIT_HEAT``) and a
       command
     - a command accepted after the write's data phase sees the new value,
       and one accepted before it may see either value
   * - error flag raised in the cycle of a write of 1 to its ``ERRORS`` bit
     - the flag stays set

Registers
---------

The register slave is an AHB-Lite slave on ``clk`` with 32-bit word access.
Out of reset it adds no wait state, and it answers every legal transfer with
OKAY. A transfer
to an address not listed, or with ``ahb_hsize`` other than 2 (word), gets a
two-cycle ERROR response and has no effect. ``ahb_haddr[1:0]`` must be 0 for a
word and is otherwise an error. It works from the synchronized release of
reset, during the sweep too.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] FILL_EN, [1] ADMIT_EN, [2] AGE_EN
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] READY (sweep ended), [7:4] bank ``n`` has untracked writes
   * - 0x008
     - ADMIT_THRESH
     - RW
     - 2
     - [3:0] admission threshold, 1 to 15 (0 admits nothing)
   * - 0x00C
     - HALVE_INTERVAL
     - RW
     - 0x1000
     - [15:0] candidates between halving passes (0 disables halving)
   * - 0x010
     - AGE_INTERVAL
     - RW
     - 0x0400
     - [15:0] cycles between age operations (0 disables aging)
   * - 0x014
     - INIT_HEAT
     - RW
     - 0x20
     - [7:0] heat of a newly inserted extent
   * - 0x020
     - HOST_CMDS
     - RO
     - 0
     - [31:0] host commands accepted, wrapping
   * - 0x024
     - ADMIT_DROPS
     - RO
     - 0
     - [31:0] admission candidates dropped, wrapping
   * - 0x028
     - ADMIT_INSERTS
     - RO
     - 0
     - [31:0] admission inserts with the outcome INSERTED, wrapping
   * - 0x02C
     - PROMOTIONS
     - RO
     - 0
     - [31:0] promotions taken by the data mover (``prom_cmd`` handshakes),
       wrapping
   * - 0x030
     - ERRORS
     - W1C
     - 0
     - [0] STRAY_END, [1] STRAY_CPL, [2] CPL_OVERFLOW, [3] BAD_OPCODE

Reserved bits read 0 and ignore writes. A write to a read-only register is
answered OKAY and ignored.

Bank partition ports
--------------------

``rci_bank`` has the ports below. ``req_*`` come from the crossbar output
register at the top and are registered at the bank pins (E5). ``rsp_*`` are
driven from registers at E8. The bank takes one request a cycle and has no
ready. A request's outcome is on ``rsp_*`` three edges after the request
register loads it. The bank ignores ``req_valid`` until ``rsp_ready`` rises,
512 cycles after its reset is released. A completion uses only ``req_entry``,
``req_gen`` and ``req_error`` and takes its bucket and way from the entry. A
write end ignores ``req_mask``, an age operation uses only ``req_bucket``, and
``req_refuse`` applies to inserts only. The data fields (``rsp_status``,
``rsp_id``, ``rsp_bucket``, ``rsp_way``, ``rsp_heat``, ``rsp_tag``,
``rsp_fill_entry`` and ``rsp_fill_gen``) hold their last value while
``rsp_valid`` is low, and the flags (``rsp_valid``, ``rsp_admit``,
``rsp_fill``, ``rsp_free_fill``, ``rsp_free_write``, ``rsp_stray_end`` and
``rsp_stray_cpl``) are one-cycle pulses. The crossbar's issue-slot rule and holds are required for
correctness, and the bank relies on them.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - clock
   * - ``rst_n``
     - 1
     - in
     - synchronized reset from the top, active low
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - scan chains
   * - ``req_valid``
     - 1
     - in
     - request valid
   * - ``req_op``
     - 3
     - in
     - 0 lookup, 1 insert, 2 invalidate, 3 write start, 4 untracked write
       start, 5 write end, 6 completion, 7 age
   * - ``req_admit``
     - 1
     - in
     - insert from admission, answered on ``rsp_*`` without a host response
   * - ``req_refuse``
     - 1
     - in
     - insert refused by the crossbar (fills disabled, untracked writes, no
       credit)
   * - ``req_bucket``
     - 9
     - in
     - bucket
   * - ``req_tag``
     - 31
     - in
     - tag
   * - ``req_mask``
     - 16
     - in
     - sub-block mask: one bit for a lookup, the written bits for a write
   * - ``req_id``
     - 8
     - in
     - command tag or write id
   * - ``req_entry``
     - 5
     - in
     - completion: table entry
   * - ``req_gen``
     - 2
     - in
     - completion: generation
   * - ``req_error``
     - 1
     - in
     - completion: error status
   * - ``req_init_heat``
     - 8
     - in
     - ``INIT_HEAT``, static
   * - ``rsp_valid``
     - 1
     - out
     - outcome of a lookup, insert or invalidate
   * - ``rsp_admit``
     - 1
     - out
     - the outcome is an admission insert's
   * - ``rsp_status``
     - 4
     - out
     - status code
   * - ``rsp_id``
     - 8
     - out
     - command tag
   * - ``rsp_bucket``, ``rsp_way``, ``rsp_heat``
     - 9, 2, 8
     - out
     - location and heat
   * - ``rsp_tag``
     - 31
     - out
     - the request's tag, for admission and promotion
   * - ``rsp_fill``
     - 1
     - out
     - the outcome is INSERTED and a promotion is due
   * - ``rsp_fill_entry``, ``rsp_fill_gen``
     - 5, 2
     - out
     - fill id of the promotion
   * - ``rsp_free_fill``, ``rsp_free_write``
     - 1 each
     - out
     - a fill or a host-write entry was freed (table credit)
   * - ``rsp_stray_end``, ``rsp_stray_cpl``
     - 1 each
     - out
     - error flags for ``ERRORS``
   * - ``rsp_ready``
     - 1
     - out
     - the bank's sweep has ended
