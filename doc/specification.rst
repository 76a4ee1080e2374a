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
the core is in reset and until the core is configured (ring_node and config_sync).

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
erase writes 0 to its count. A bulk write replaces the whole addressed word, or half word with BANKS = 8.
Bulk reads and sweeper reads leave the word as it is, and the word as read (after forwarding) is returned on
the shared return bus from the result register, so the bulk port and the sweeper capture it at edge g+5.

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
epoch at a time until it reaches the configured value. A pass takes 512 cycles with no other traffic.

The current epoch has no reset, so every stamp keeps its age across a core reset. Only a transfer marked
initial, the first after a ring reset, loads it directly with no pass, and at power-up this load gives it
its first value. No pass starts before the core is configured. A core reset in the middle of a pass ends it
without a step, and the pass of the same step runs again once the core is configured. A load in the middle
of a pass cancels the pass: ops already granted finish, and there is no step and no sweep start.

A stamp takes the epoch that is current when its result is registered (grant + 4). Because the pass
outranks stamps, each store holds off its stamps while its pass runs, so the stamp buffer fills and
``pe_event_ready`` drops for up to the time that the interface specification gives (Colliding requests).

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
  and a register has changed or a CONTROL start is waiting, after its own reset (marked initial), or while
  the core's ``configured`` flag, synchronised into the ring, is low.
- The ring's request resets to 0. The core's acknowledge has no reset and answers a transfer one cycle
  after the capture, where the core acts on it. A transfer that reaches the core in its reset or settling
  time waits unanswered and is taken afterwards, and a core reset at the capture edge or the edge after it
  leaves the transfer to be taken again. While the ring is in reset the acknowledge follows the
  synchronised request every cycle, so a change seen then is acknowledged and dropped.
- The core also takes the ring's synchronised reset through its own sync_2ff and drops transfers while it
  is low. The request passes one stage more than that reset, so a transfer sent at the edge where the ring
  reset asserts is always dropped. Without this, clearing the request at a ring reset would look like a
  transfer of the old held word.
- After its own reset the core takes no transfer for 31 core_clk cycles. With both resets at their minimum
  length the core's reset can end before the ring's takes effect, and a transfer from before the ring's
  reset must not reach the core. A transfer that waited through the core's reset may be older than the
  ring's registers, so the core takes it but is configured only by the next one, which the ring sends
  because it sees ``configured`` low. The core is therefore configured 31 cycles plus up to four ring_clk
  cycles after its reset ends.
- The held configuration word and the status snapshot have no reset. The core loads the default
  thresholds, floor and configured epoch at its reset and keeps its current epoch.
- Thresholds, floor and epoch take effect at the capture edge. ``cfg_epoch_load`` pulses one cycle later
  for a transfer marked initial, and the sweep start one cycle later for a transfer that carries a start.
  The ring counts the CONTROL starts that it has not yet sent, up to two, and each transfer carries one of
  them. Two are enough because the sweeper keeps only one start during a pass. At the functional clocks a
  handshake takes three ring_clk cycles, as long as a packet, so every write gets its own transfer.
- The ring asks for each status snapshot under the second handshake and drops the first answer after its
  reset, so a snapshot is at most about six ring_clk cycles old.

These rules assume that core_clk runs at least three times faster than ring_clk, which holds in the
functional mode. In shift mode the configuration crossing is not used.

After a reset of either domain, the core therefore holds exactly the ring's registers. A ring reset alone
returns the ring registers, and through the initial transfer the core configuration, to their defaults. A
core reset alone keeps the current epoch, which then steps to the configured epoch by expiry passes.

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
     - every core flop but the current epoch: ops in flight, skid buffers, the queue lists, counters,
       sweeper and expiry state, the bulk port and the core half of the status handshake. A configuration
       transfer that reaches the core in its reset waits and is taken after it. The SRAMs and the current
       epoch keep their values.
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

Gates whose enables still arrive late once the tree is built are moved one level down the tree: each tree
buffer below such a gate becomes a clone of it with the same enable, and the gate itself becomes a buffer.
The clones are clocked one buffer later, and only that one level of buffers runs in idle that did not before.

Clock tree
~~~~~~~~~~

The tree is built from the north-centre entry with BUFx4 to BUFx12 and levelled after the build, and its
nets route on M4 to M7 (19 to 20 ohm/um on M4 and M5, less above), the layers that the tree's estimate
assumes. The global route's estimate, vias included, then predicts the routed arrivals, and detailed
routing starts only when its spread lies within the 80 ps skew limit and every clock pin within the 60 ps
slew limit. Each SRAM clock pin has a buffer of its own at the pin, fed from the net ahead of the leaf buffer
of its gated branch nearest the pin, and is levelled with the flops, so that every figure of skew covers the
21 SRAM clock pins too. Registers more than 35 um from their leaf's buffer, which the tree builder leaves where a
region's few ungated registers lie at its edge (the west intake's ready registers), get a buffer of their
own fed beside the leaf's buffer. After detailed routing, a repair on the extracted wires takes the last
slew, setup and hold misses. The run records give each stage's predicted and extracted skew.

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
  and east boundary registers are balanced as one group. The skew of core_clk over every clock pin, the
  SRAMs' included, is at most 80 ps.

Functional ECO (rev B)
----------------------

Rev B makes a read event with its retry flag count twice its page weight while one new ring register bit
is set. It waits for the NAND vendor's next die revision, and both revisions ship. The bit is RETRY_MODE
bit 0 and resets to 0, so rev B with the bit clear has rev A's function at every port. The register and the
cycle at which a change applies are given in the interface specification. Rev A's RTL stays as frozen, and
rev B is rev A's RTL with the patch of the ECO applied to a copy (``make revb-src``).

Where the bit lives
~~~~~~~~~~~~~~~~~~~

The bit takes the path of every other configuration register, so it crosses in the same qualified
transfer and needs no crossing of its own.

- ring_node holds it as ``retry_double`` at ring address 0x05, which rev A leaves unmapped. A write sets
  ``ring_dirty`` like any other register write.
- The configuration word grows by one bit, ``ring_config[81]``, and so does config_sync's held word, whose
  top bit ``config_held[82]`` it becomes, above the sweep start.
- config_sync captures it into the core register ``retry_double`` at the capture edge, with the
  thresholds, and resets it to 0 with the core.
- Each lane keeps one registered copy, ``lane_retry_double``, loaded in every cycle that the lane is
  clocked, as it copies the thresholds. A single register would otherwise drive the weight selects of
  sixteen lanes across the array.

The thresholds are first read at the compare, when the lane has been clocked for three cycles, but the bit
is read at the edge where an op starts, and the lane gate opens only when the op arrives. An idle lane
would then count the first event of its next op with a bit from before the change. Every lane gate
therefore also opens in the cycle after each capture. config_sync drives ``config_wake = taken | ~core_rst_n``
to the sixteen lane gates in place of rev A's inverted reset. ``taken`` is rev A's register
``u_config_sync.taken``, loaded from ``capture`` at every edge, which also times ``cfg_epoch_load`` and the
sweep start. If the core captures a transfer at edge c, ``taken`` is high from c to c+1, so the gate's latch
opens for edge c+1 and not for c, and at c+1 every lane copy loads the value that the core register took
at c.

The lane copies have no reset, like the threshold copies. A core reset holds the gates open, so the copies
load the core register's reset value of 0, and the first capture after the reset wakes them at c+1. The
west ports are ready from c+2 at the earliest, because ``configured`` is set at c+1 and ``ready`` is
registered, so the first event after a core reset is granted at c+4 or later and counts with the ring's
value.

Each event reaches the sums one cycle after its grant: the op register loads the first event at g+1, a merge
granted at g+1 is added at g+2 and one granted at g+2 at g+3. The copy used at that edge was loaded at the
grant edge, or at the latest one before it at which the lane was clocked, and the wake makes that copy
current from the edge after the capture. An event granted at the edge after a capture or later therefore
counts with the new value, and one granted at the capture edge or before with the old one.

An idle lane that is clocked once changes no state that an output reads. Its valid bits (``op_valid``,
``op_second``, ``data_valid``, the three result flags and the crossing FIFO's valid bits) are computed
from ``issue_valid``, ``push`` and the valid bits themselves, which are all 0, so they stay 0. The op, data and
result registers load only under those bits, and the SRAM sees neither enable. Three registers do load:
the two configuration copies, which is the purpose, and the FIFO's tail entry, which takes every result
but is read only while its valid bit is set. The wake therefore costs one cycle of lane clock for each
transfer and changes nothing at the ports.

``config_wake`` is one net from config_sync to the enables of the sixteen lane gates, where each is ORed
with the lane's own activity. It is a clock gating path from a register (``taken`` and one OR with the
reset), timed in sign-off as the setup and hold of every lane gate's enable, like rev A's reset term on
the same pins.

When a change applies
~~~~~~~~~~~~~~~~~~~~~

The interface specification gives the rule at the ports, from the ring_clk edge W that takes byte 2 of the
RETRY_MODE write. The write loads the ring register and ``ring_dirty`` at W. The ring sends the transfer at
the next ring_clk edge if the handshake is idle, and otherwise as soon as it is idle again, which is three
ring_clk cycles after the send in flight, so at W + 30 ns at the latest. The core's two synchroniser
stages and ``request_delayed`` then put the capture edge c three to five core_clk cycles after the send,
five when the first stage resolves late.

.. list-table::
   :header-rows: 1

   * - handshake at W
     - capture edge c after W
   * - idle
     - more than 13.3 ns, at most 15.6 ns
   * - a transfer still in flight
     - at most 35.6 ns

An event is granted one cycle after it is accepted on its port if nothing else holds its bank, and later
while something does. An event granted no later than 13.3 ns after W is therefore counted with the old
value, and one accepted 35.6 ns or more after W, which is then granted after c, with the new one. The
interface specification takes about 1 ns off each side for the clock insertion delays (12 ns and 37 ns).
A transfer is in flight at W only while the core is in reset or settling (the transfer waits for the
core), within a few ring_clk cycles after a reset of either domain (the initial transfer, or the resend that
configures the core), or in a train of back-to-back write packets that follows such a wait. No read is
accepted before the core is configured, and the transfer that configures it carries every write that landed
before it was sent.

A RETRY_MODE write starts a transfer, which rev A, with 0x05 unmapped, does not. At the functional clocks
a handshake takes three ring_clk cycles, as long as a packet, so that transfer is over when the next
packet's write lands, and the next write's transfer leaves at the same edge as in rev A. Only when the
RETRY_MODE write has itself waited for a transfer in flight can it hold the next write back, by up to two
ring_clk cycles, which is what a rev A write of an unchanged value (EPOCH, for example) does in the same
place, and within the span above. We keep the decode as it is rather than set ``ring_dirty`` only when
bit 0 changes, because the difference stays inside the span that the interface gives for every write.

Where the doubling is added
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev A keeps two 11-bit weight sums for each op, plain and retry, and the add stage computes
``total = data_old + data_plain + data_retry_sum`` in one three-operand adder of 17 bits. Doubling the retry
sum at the adder's input would widen its third operand to 12 bits and change the carry tree from bit 11 up,
some tens of cells in every lane's add-saturate-compare path. We add the doubled share earlier instead, as
each event joins its op. A retry read's weight goes into the retry sum as in rev A and, while the lane's
copy of the bit is 1, into the plain sum as well. The plain sum then takes a weight when
``!issue_retry || lane_retry_double``, at the op start (``op_plain``) and at a merge (``merge_plain``),
which changes one select condition that all nine weight bits share. The adder, the compare and the
saturation stay exactly as frozen.

The crossing's retry flag is not derived from the sums, so a retry weight in the plain sum leaves it as it
is. Rev A's lane keeps one flag for each op, the OR of its events' flags (``op_retry`` at the op start,
``retry_flag = op_retry | (merge & issue_retry)`` at a merge), and carries it beside the sums to
``data_retry`` and the FIFO entry. The patch does not touch it.

The widths hold:

- An op holds at most three events of at most 511, so the plain sum holds at most 1,533 and stays 11
  bits, as does the retry sum.
- The two addends together are at most 3,066, for three doubled retry reads.
- The total is at most 65,535 + 3,066 = 68,601, below the 131,072 that the 17-bit sum holds, so the
  saturation and the compare, which takes the sum before saturation, are unchanged.

New flops
~~~~~~~~~

The ECO adds 19 flops. Each must hang on an existing clock leaf next to the registers that it follows, and
join the scan chain that already passes there, as an SDFH scan flop like every other flop.

.. list-table::
   :header-rows: 1

   * - register
     - count
     - clock
     - scan chain
   * - u_ring_node.retry_double
     - 1
     - ring_clk, the leaf of the ring node's registers
     - the ring_clk chain (index 16)
   * - u_config_sync.config_held[82]
     - 1
     - ring_clk, the leaf of config_held
     - the ring_clk chain (index 16)
   * - u_config_sync.retry_double
     - 1
     - core_clk, the ungated leaf of config_sync's core registers
     - the core_clk chain nearest config_sync
   * - g_lane[b].u_count_lane.lane_retry_double
     - 16, one a lane
     - the gated clock of lane b, the leaf of its lane_threshold copy
     - the core_clk chain that passes through lane b

Synthesis names the core register after one of its loads, ``g_lane[0].u_count_lane.retry_double``, as it
does the core threshold registers.

The patch puts each new flop into its chain right after the register whose clock leaf it takes, so that the
link between the two holds by the flop's own clock-to-output delay. The first element of the old link (the
successor's scan input, or the link's first buffer where that buffer feeds nothing but the chain) moves to
the new flop's output, so that the old link's hold buffers follow the new flop, whose clock is the one that
they were placed for. Rev B's first route (run eco-b16-8) put each new flop after the nearest chain flop of
its clock instead, on a leaf up to 120 ps earlier, and missed hold by 41.7 ps at SS at the new scan inputs.

Logic and budget
~~~~~~~~~~~~~~~~

Besides the flops, the change is the write decode and read byte of address 0x05 and one more
``ring_dirty`` term in ring_node, the capture and ``config_wake`` in config_sync, and the two select
conditions in each lane. The lane gate enables keep their structure, with ``config_wake`` in place of
the inverted core reset. The enable ANDs the inverted reset with the lane's other terms, and the reset
arrives last, through its fan-out tree; the patch therefore meets the new term with the earliest of the
AND's inputs, not with the reset (rev B's first route, run eco-b16-8, met it with the reset and missed setup
by 20.4 ps at SS at the lane gates). In a generic gate mapping of each changed module alone (Yosys) a lane grows by
4 cells (1 flop and 3 gates), ring_node by 4 and config_sync by 3, about 71 cells in all. That is 0.1% of
rev A's 69,491 routed instances, against the budget of at most 2% (1,389) added or moved, which also has
to carry the buffers that placing and repairing them needs.

What is frozen
~~~~~~~~~~~~~~

Rev B is an ECO on rev A's routed database, and these stay as they are:

- the macros and their places,
- the pins, since the bit arrives over the ring and no port changes,
- the clock tree: no buffer or gate is added, moved or resized, and the new flops join existing leaves,
- the power grid.
