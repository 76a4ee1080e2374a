Refresh scanner specification
=============================

The refresh scanner counts read disturb and tracks program age for the 16,384 multi-plane erase blocks of
32 dies on four channels, and tells the firmware which blocks to refresh first. It is one flat hardened
level, ``rds_scanner``, in ASAP7 at 900 MHz (1.111 ns) with 21 SRAMs. Read events arrive on four west
ports and are added to 16-bit saturating counts in sixteen count banks. A count that crosses one of four
programmable thresholds puts the block into a 16-bucket priority queue, which the firmware drains through
the east refresh port. A patrol sweeper scores every block from its count and its program age and queues
those above a floor. A register ring on ring_clk holds the configuration, and a bulk port reads and writes
the stores for power-loss checkpoints.

Ports, formats, registers and the outcome of colliding requests are given in the interface specification.
This document gives the structure and the rules that the RTL, the reference model and the testbench share.

Blocks, banks and memories
--------------------------

A block number is 14 bits. We interleave on the low bits so that sequential blocks spread over the banks.

.. list-table::
   :header-rows: 1

   * - field
     - bits (BANKS = 16)
     - use
   * - bank
     - block[3:0]
     - count bank and its lane
   * - slot
     - block[5:4]
     - 16-bit count within a 64-bit count word (bits 16*slot+15 to 16*slot)
   * - word
     - block[13:6]
     - SRAM address in every store
   * - epoch store
     - block[3:2]
     - epoch SRAM e holds the epochs of banks 4e to 4e+3
   * - epoch slot
     - {block[5:4], block[1:0]}
     - 8-bit epoch j within a 128-bit epoch word (bits 8*j+7 to 8*j)

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - content
   * - counts
     - fakeram_256x64
     - 16
     - four saturating 16-bit read counts a word
   * - epochs
     - fakeram_256x128
     - 4
     - sixteen 8-bit program stamps a word
   * - candidates
     - fakeram7_256x32
     - 1
     - queue entries: block (14), score (9), retry flag (1), next pointer (8)

Every SRAM is single-port with no write mask, so every update is a full-word read-modify-write. Each sits
behind a wrapper (sram_256x64, sram_256x128, sram_256x32) with separate read and write requests that are
muxed onto the one port. The SRAM contents are not cleared by any reset. After power-up the firmware
initialises the stores through the bulk port.

8-bank variant
~~~~~~~~~~~~~~

``BANKS`` is 16 or 8. With 8 banks the counts use 8 x fakeram_256x128 with eight counts a word
(bank block[2:0], slot block[5:3]), and the epochs use 8 x fakeram_256x64 with eight stamps a word (epoch
store block[2:0], epoch slot block[5:3]). The word is block[13:6] in both. The pipelines, queue and rules
below are the same. The value was set from the first synthesis, as recorded in the README.

Units and pipeline
------------------

The units, west to east, are event_intake, bank_arbiter, the count lanes, epoch_store, threshold_queue,
patrol_sweeper and dma_engine on core_clk, and ring_node with half of config_sync on ring_clk.

event_intake
~~~~~~~~~~~~

Each west port (four read-event ports and the program/erase port) has a two-entry skid buffer with a
registered ``ready``, so that a port streams one event a cycle. Entry 0 of each buffer is the port's head,
which the bank arbiter sees. The arbiter pops a head in the cycle that it grants it. ``ready`` is low while
the core is in reset and until the core has taken its first configuration transfer.

bank_arbiter
~~~~~~~~~~~~

The arbiter is the one point where every access to a count bank is ordered. Each cycle, for each bank, it
grants at most one requester, in this order:

1. a pending bulk access from the dma_engine,
2. the five port heads, round robin (a rotating pointer for each bank that moves past the head granted),
3. the patrol sweeper.

A new op may be granted to bank b at edge t only if no new op was granted to b at t-1 or t-3, and the
lane's crossing FIFO was empty in the cycle before t. A head is granted as a merge, whatever the bank's
state, when it is a read event for the same block as an open op of the bank. An op granted at g is open
for merges at g+1 and g+2 if it is a read-event op, and holds at most three events. Erases, bulk accesses
and sweeper reads are never merged, and nothing merges into them. A sweeper read is granted only in a
cycle with no bulk grant in any bank, because the two share one return bus. The bank-busy and open-op
state, the heads and the grant form a one-cycle loop that stays in the west strip, because splitting it
would change the merge order.

A program event needs no bank. It goes to the epoch store's stamp buffer when that buffer is ready. An
erase needs both a grant of its bank and a ready stamp buffer in the same cycle, and then clears the count
and writes the not-programmed stamp.

count_lane
~~~~~~~~~~

Each bank has its own read-modify-write pipeline. An op covers one block. For an op granted at edge g:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - g
     - issue register in the arbiter (west strip)
   * - g+1
     - lane op register, which drives the SRAM read request (transport across the array)
   * - g+2
     - SRAM read. A merge granted at g+1 is added to the op's sums.
   * - g+3
     - read data registered, or the result of the op two ahead (forwarding). A merge granted at g+2 is added.
   * - g+4
     - count, saturation and threshold compare registered. A crossing enters the lane's crossing FIFO.
   * - g+5
     - SRAM write of the whole word

The bank therefore takes no new op at g+1 or g+3, which gives one op every two cycles with reads on the
even and writes on the odd offsets. A read and a write never meet on one edge, and an assertion in the
SRAM wrapper checks it. An op granted at g+2 on the same word reads at g+4, before the write at g+5, so at
g+5 its data register takes the result register of the op ahead in place of the SRAM output. An op at g+4
or later reads after the write and needs no forwarding from op g.

Each op keeps two weight sums, one of plain reads and one of reads with the retry flag set, 11 bits each
(three reads of 511 make 1,533). The new count is the old count plus both sums, saturated at 0xFFFF. An
erase writes 0 to its count. A bulk write replaces the whole word. Bulk reads and sweeper reads leave the
word as it is, and the word as read (after forwarding) is returned on the shared return bus from the result
register, so the bulk port and the sweeper capture it at edge g+5.

Each lane compares against its own copy of the thresholds, registered from the configuration every cycle
that the lane is clocked, so that one register does not drive sixteen compares across the array. A new
threshold therefore applies to the ops whose compare is registered from the second cycle after the core
captures it. A crossing happens when, for some threshold k, old < T[k] <= new. The op reports one crossing, for the
highest such k, with the OR of its events' retry flags. A threshold of 0 is never crossed. The crossing
score is 384 + 32k + new[15:11], so crossings always fall in buckets 12 to 15.

Crossing FIFO
~~~~~~~~~~~~~

A lane must never lose a crossing while the queue has room. The crossing of op g is registered at g+4.
The arbiter sees the FIFO as non-empty from g+4 and grants no new op from g+5. Ops granted at g+2 and g+4
are already in flight and may each cross, at g+6 and g+8. The FIFO therefore holds three crossings, which
is exactly the worst case, and the bank takes no new op until the FIFO is empty. Merges are still
granted, since they add no crossing.

threshold_queue
~~~~~~~~~~~~~~~

The queue keeps up to 240 entries in 16 priority buckets. Each bucket is a singly linked list in the
candidate store, with head and tail pointers in flops. Every bucket owns one sentinel entry at its tail, so
the store's 256 entries give 240 for data. Free entries are kept as a 256-bit map in flops.

- Insert into bucket b costs one store write: the entry is written into the sentinel at tail[b] with its
  next pointer set to a free entry, which becomes the new sentinel.
- A pop costs one store read at head[b], whose next pointer becomes the new head. The freed entry returns
  to the map. A bucket is empty when its head equals its tail. Pops from one bucket come at most every
  second cycle, because the next pointer arrives with the read data.
- The highest non-empty bucket is popped into the refresh output register. Within a bucket the order is
  first in, first out.
- When the queue is empty and the refresh output register was empty in the cycle before, a crossing is
  loaded straight into it. A pop starts only while the output register is empty, and takes the store ahead
  of a waiting insert, so with ``refresh_ready`` held high the queue drains one request every three cycles.

The queue takes at most one entry a cycle, from the lanes' FIFO heads round robin, and otherwise from the
sweeper. Sweeper candidates are taken only while at least 32 entries are free, so only crossings fill the
queue. When the queue is full, a crossing evicts the oldest entry (the head) of the lowest non-empty bucket
below its own, which costs a store read and then the insert's write. If no such bucket exists the crossing
is dropped. Both events are counted in saturating status counters. The entry count is unchanged by an
eviction. The sweeper's room signal counts the entry waiting in the input register too.

Scoring and buckets
~~~~~~~~~~~~~~~~~~~

The bucket of an entry is score[8:5].

.. list-table::
   :header-rows: 1

   * - source
     - score
     - buckets
   * - threshold crossing k
     - 384 + 32k + new_count[15:11]
     - 12 + k
   * - patrol sweeper
     - min(383, count[15:7] + 2 * age)
     - 0 to 11

epoch_store
~~~~~~~~~~~

Epochs count from 0 to 253 and then wrap to 0. Two stamp values are reserved:

.. list-table::
   :header-rows: 1

   * - stamp
     - meaning
     - age
   * - 0 to 253
     - programmed at that epoch
     - (current - stamp) mod 254
   * - 254
     - expired: programmed 253 or more epochs ago
     - 254
   * - 255
     - not programmed (erased)
     - not scored

A program event writes the current epoch into its block's stamp, and an erase writes 255. Each epoch SRAM
has its own ordering point, pipeline, schedule and forwarding exactly as a count lane, and grants in the
order bulk access, expiry pass, stamp, sweeper read. Stamps wait in a two-entry buffer with a registered
``ready``.

An epoch advance is never a plain increment. When the configured epoch differs from the current epoch,
the store first runs an expiry pass over all its words, which rewrites every stamp equal to the next epoch
as 254. Those are the stamps at the maximum age of 253, which would otherwise read as new after the
advance. Program stamps written during the pass carry the current epoch and are left alone. When the last
write of the pass is done, the current epoch steps by one and the sweeper is started. The store steps one
epoch at a time until it reaches the configured value. A pass takes 512 cycles with no other traffic. The
first transfer after a core reset, and every transfer marked initial, loads the current epoch directly with
no pass. A load in the middle of a pass cancels the pass: ops already granted finish, and there is no step
and no sweep start.

A stamp takes the epoch that is current when its result is registered (grant + 4). Because the pass
outranks stamps, each store holds off its stamps for the pass's 512 cycles, so the stamp buffer fills and
``pe_event_ready`` drops for that time.

patrol_sweeper
~~~~~~~~~~~~~~

A pass is started by a sweep command from the ring or by an epoch step. A start during a pass is kept, and
starts exactly one more pass when the current one ends. A pass walks word 0 to 255 and, within each word,
bank 0 to BANKS-1. For each count word it issues a read token to the arbiter at the lowest priority and a
read of the matching epoch word to the epoch store, then scores the word's blocks with the current epoch.
Blocks with stamp 255 are skipped, and each other block whose score is at least the floor is offered to the
queue, one a cycle, in slot order 0 to SLOTS-1 within the word. Under a pattern that keeps a bank
saturated the pass waits, because events keep their rate of one per two cycles. When the pass ends the sweeper parks with its clock gated and counts the pass.

dma_engine
~~~~~~~~~~

The bulk port reads and writes the count and epoch stores for power-loss checkpoints. Each request is
decoded and issued in order, one a cycle, as a token to the arbiter (counts) or to the epoch store
(epochs), with its write data parked in a broadcast register that the lane or store captures with the
token. Every bulk access is an op of its bank or store, never merged. A bulk write to an epoch word is a
read-modify-write of the addressed half. Bulk accesses take priority over events, so a bulk op waits at most
one cycle for its bank, plus the time to drain a lane's crossing FIFO. Only reads return a response, in
request order, through an eight-entry response FIFO. A read is issued only while the FIFO has room for it.
The queue is not checkpointed. After a restore the firmware starts a sweep, which fills it again.

ring_node and config_sync
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node forwards ring bytes with one cycle of delay, decodes the packets addressed to it, and holds
the configuration registers in the ring domain. config_sync moves the configuration into core_clk as one
held word under a toggle handshake, and the status back to the ring as a held snapshot under a second
handshake. Both are qualified crossings: the held word is loaded only while the handshake is idle and is
stable for at least two core_clk cycles before the core captures it.

- The ring sends a transfer when the handshake is idle (the synchronised acknowledge equals its request)
  and a register has changed, after its own reset (marked initial), or while the core's ``configured`` flag,
  synchronised into the ring, is low.
- The ring's request resets to 0. The core's acknowledge has no reset and follows the synchronised request
  every cycle, so a change seen while either domain is in reset is acknowledged and dropped.
- The core also takes the ring's synchronised reset through its own sync_2ff and drops transfers while it
  is low. The request passes one stage more than that reset, so a transfer sent at the edge where the ring
  reset asserts is always dropped. Without this, clearing the request at a ring reset would look like a
  transfer of the old held word.
- After its own reset the core drops transfers for 31 core_clk cycles. With both resets at their minimum
  length the core's reset can end before the ring's takes effect, and a transfer sent by the ring in that
  window is not yet the defaults. The core is therefore configured 31 cycles plus up to three ring_clk
  cycles after its reset ends.
- The held configuration word and the status snapshot have no reset. The core loads the defaults at its
  reset.
- Thresholds, floor and epoch take effect at the capture edge. ``cfg_epoch_load`` and the sweep start pulse
  one cycle later, and neither pulses for the first or an initial transfer. Each CONTROL write toggles the
  sweep bit once. At the functional clocks a handshake takes three ring_clk cycles, as long as a packet, so
  every write gets its own transfer.
- The ring asks for each status snapshot under the second handshake and drops the first answer after its
  reset, so a snapshot is at most about six ring_clk cycles old.

These rules assume that core_clk runs at least three times faster than ring_clk, which holds in the
functional mode. In shift mode the configuration crossing is not used.

After a reset of either domain, the core therefore holds exactly the ring's registers. A ring reset alone
returns the ring registers, and through the initial transfer the core configuration, to their defaults.

Model checking
~~~~~~~~~~~~~~

The ordering rules of the count lane are model-checked in Murphi (``make model``, outside CI) at the
smallest size at which requests collide: one bank, one word of two slots, two ports with
an erase on one of them, a bulk write and the three-entry crossing FIFO, cycle by cycle with the arbiter's
busy, merge and forwarding rules. Counts saturate at 3 and weights are 1 or 2. The model checks every
write-back against the serial result, that each merge reaches its own op, that no read and write share an
edge, that the FIFO never overflows, and that the bank always drains. It finds no error (8.2 million
states). Seven broken variants each give a counterexample: no forwarding, no t-3 rule, a merge at g+3, a late
merge dropped, a merge into the other slot, a FIFO of two entries, and no round robin. Each of these cases
is a case of the bench: the spacings 0 to 6 on one block and on one word (``test=spacing``), the ops at g,
g+2 and g+4 that all cross (``test=queue``), and the round-robin check (``test=spacing``). Two waits follow from
the inputs and are expected: an erase waits while the stamp buffer is full at every free bank cycle, and
read events wait while a bulk stream keeps the bank. The model leaves out sweeper and bulk reads, the retry
sum, several words or banks, the skid buffers, the epoch store and the queue.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - core_clk
     - 1.111 ns (900 MHz)
     - everything but the ring node
   * - ring_clk
     - 10 ns (100 MHz), asynchronous to core_clk
     - ring node and its half of config_sync

The modes are ``func`` and ``shift``. In shift both clocks run at 10 ns and ``scan_en`` is 1. There is no
capture mode in sign-off.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a two-flop
reset_sync (assertion and release both synchronous), and every other flop of the domain resets
synchronously, because ASAP7's scan flops have no asynchronous reset. The synchronised reset asserts at the
second rising edge after the pin falls and releases at the second rising edge after it rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - core_rst_n
     - 8 core_clk cycles, with core_clk running
     - every core flop: ops in flight, skid buffers, the queue lists, counters, sweeper and expiry state,
       the bulk port, and the core half of both handshakes. The SRAMs keep their contents.
   * - ring_rst_n
     - 4 ring_clk cycles, with ring_clk running
     - ring registers (to their defaults), the ring status copy and the ring half of both handshakes
       (the held configuration word keeps its value until the next transfer)

Two synchronised stages and one cycle in reset need three cycles. The core length of eight cycles also
lets the request synchroniser of config_sync settle inside the reset, and the ring length of four lets its
acknowledge synchroniser do the same, so both handshakes start from a known state. No port shows ``ready``
or ``valid`` while the logic behind it is in reset.

Clock gating
~~~~~~~~~~~~

Gating is explicit. A clock_gate (ICGx1_ASAP7_75t_R) sits at the root of each unit's subtree (west strip,
queue, sweeper, epoch store, bulk port) and of each lane. Its enable is the unit's own activity, computed
from its state and inputs, and it is open while its domain's reset is asserted, so that the synchronous
reset reaches every flop. Synthesis adds finer gates on register enables below them. ``scan_en`` drives the
test enable of every gate. With the ports quiet and the sweeper parked only the trunk to the gates,
config_sync's synchronisers, the ring node and leakage are running. The SRAM clock pins hang on their lane's
gated branch.

No input port reaches a unit gate's enable. A gate near the root of the tree is clocked some 300 ps ahead
of its flops at SS, which leaves a port's budget no time to cross the gate's setup. The two units that take
requests from ports therefore keep their first stage on the free core_clk: the skid buffers of event_intake
(the west gate opens when a head entry is filled) and the request skid buffer of dma_engine (the bulk gate
opens when the request head is filled). Their data registers load only on a taken request, so synthesis
gates them finely, and the cycle behaviour is that of a gated first stage.

Scan
~~~~

Scan is full. Synthesis maps flops to plain DFFs, and a flow script swaps them to SDFH scan flops after the
floorplan. Chains are stitched by location after global placement: 16 on core_clk (scan_in[15:0],
scan_out[15:0]) and one on ring_clk (index 16). ASAP7's scan flop has only an inverted output, so chains
invert. No chain ends on a synchroniser's first stage.

Latency
-------

A read event that crosses a threshold with no contention, counted from the edge that accepts it on its
port to the first cycle that ``refresh_valid`` is high:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - port skid register
   * - 1
     - grant, issue register
   * - 2
     - lane op register
   * - 3
     - SRAM read
   * - 4
     - read data registered
   * - 5
     - count and threshold compare registered, crossing FIFO
   * - 6
     - crossing taken by the queue
   * - 7
     - refresh output register (empty-queue bypass)

That is 7 cycles against the limit of 8.

Floorplan
---------

The outline is a 3:2 rectangle, tall, with its long edges west and east. The core follows from 53%
utilisation of the synthesised cells and the macros, which take 17,205 um2 (16 x 702, 4 x 1,404 and 351).

- West strip, about 18 um: skid buffers and the bank arbiter, with the five west ports grouped by port in the
  middle of the west edge.
- Count array: four columns of four count SRAMs, column c holding banks 4c to 4c+3. Columns face each other
  in pairs across a lane channel of 18 to 20 um (C0 and C2 mirrored with pins east, C1 and C3 with pins
  west), so that each lane sits beside its SRAM's pins.
- East strip, about 50 um: epoch SRAM pairs in the north-east and south-east corners facing a 16 um channel
  that holds the epoch pipelines, with the queue, candidate store, sweeper, bulk port and refresh output
  between the pairs, next to their east pins.
- Ring node and clock entry at the north edge, centre, so the trunk runs down between the two column pairs.
- Signals route on M1 to M7. Power uses M1 and M2 rails, M5 straps over the SRAMs' M4 supply pins, and an M8
  and M9 mesh whose M9 straps are the block's supply pins.

The first floorplan trial confirms each channel from global-route overflow and the pin-access map, as the
run records give.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fb1bc69, the RTL of run route-b16-1. Its synthesis at BANKS = 16 gives the
outline below. A later RTL change needs a reason from a report, a review or a failing test, and is listed
in the run records.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 54,701 (11,115 flops, 243 clock gates), 7,495.5 um2
   * - SRAMs
     - 21, 17,204.9 um2
   * - core at 53% utilisation, 3:2
     - 176.04 x 266.22 um (46,865 um2, 52.7%)
   * - die, with a 2.16 um margin for the pins
     - 180.36 x 270.54 um

Timing budgets
--------------

- Setup at SS, 0.63 V, 100 C: 1,111 ps less 35 ps uncertainty, about 60 ps clock to output and 30 ps setup
  with the scan mux, and 5% OCV leave about 930 ps of logic and wire. The SRAMs have a typical view only and
  take a 10% derate (218 ps read becomes 240 ps).
- Hold at SS and FF with 8 ps uncertainty. The SRAMs need 50 ps of hold at every corner.
- Every port registers on the boundary. A west input has 666 ps to its skid register, and the refresh output
  has 501 ps from its register.
- Registers on port paths are held within 55 ps (5% of the period) of their mean clock arrival, so the west
  and east boundary registers are balanced as one group. The skew of core_clk is at most 80 ps.
