Refresh scanner interface
=========================

This is what the ports and registers of ``rds_scanner`` show. Every handshake is valid/ready: a transfer
takes place at a rising edge of its clock where both are high. A sender keeps ``valid`` and its data until
the transfer. Every output is driven from a register. Unless stated, bit 0 is the least significant.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 1.111 ns
   * - ring_clk
     - in
     - 1
     -
     - north
     - ring clock, 10 ns, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ring_rst_n
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - rd_event0_valid .. rd_event3_valid
     - in
     - 1
     - core_clk
     - west
     - read event offered
   * - rd_event0_ready .. rd_event3_ready
     - out
     - 1
     - core_clk
     - west
     - read event taken
   * - rd_event0_data .. rd_event3_data
     - in
     - 24
     - core_clk
     - west
     - read event
   * - pe_event_valid
     - in
     - 1
     - core_clk
     - west
     - program or erase offered
   * - pe_event_ready
     - out
     - 1
     - core_clk
     - west
     - program or erase taken
   * - pe_event_data
     - in
     - 24
     - core_clk
     - west
     - program or erase event
   * - refresh_valid
     - out
     - 1
     - core_clk
     - east
     - refresh request offered
   * - refresh_ready
     - in
     - 1
     - core_clk
     - east
     - refresh request taken
   * - refresh_data
     - out
     - 32
     - core_clk
     - east
     - refresh request
   * - dma_req_valid
     - in
     - 1
     - core_clk
     - east
     - bulk request offered
   * - dma_req_ready
     - out
     - 1
     - core_clk
     - east
     - bulk request taken
   * - dma_req_write
     - in
     - 1
     - core_clk
     - east
     - 1 for a write, 0 for a read
   * - dma_req_addr
     - in
     - 13
     - core_clk
     - east
     - bulk word address
   * - dma_req_wdata
     - in
     - 64
     - core_clk
     - east
     - write data
   * - dma_rsp_valid
     - out
     - 1
     - core_clk
     - east
     - read response offered
   * - dma_rsp_ready
     - in
     - 1
     - core_clk
     - east
     - read response taken
   * - dma_rsp_rdata
     - out
     - 64
     - core_clk
     - east
     - read data
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - ring_clk
     - north
     - ring bytes from the previous node
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - ring_clk
     - north
     - ring bytes to the next node
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 17
     - core_clk, ring_clk
     - south
     - chain inputs (index 16 is the ring_clk chain)
   * - scan_out
     - out
     - 17
     - core_clk, ring_clk
     - south
     - chain outputs

Event formats
-------------

.. list-table:: Read event (rd_eventN_data)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - block
   * - 22:14
     - page weight, 0 to 511
   * - 23
     - retry flag (the read was a retry)

.. list-table:: Program or erase event (pe_event_data)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - block
   * - 14
     - 1 for an erase, 0 for a program
   * - 23:15
     - ignored

A read event adds its weight to the block's 16-bit count, saturating at 0xFFFF. Only read events report
crossings: a bulk write or an erase that moves a count past a threshold reports none. A program writes the current
epoch as the block's stamp. An erase clears the block's count and writes the stamp 255 (not programmed).
Each port is processed in its own order. Events of different ports are ordered at the block's bank in the
order of their grants.

.. list-table:: Refresh request (refresh_data)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - block
   * - 22:14
     - score (the bucket is score[8:5])
   * - 23
     - retry flag: 1 if a read in the op that crossed had the retry flag
   * - 24
     - source: 1 for a threshold crossing, 0 for the patrol sweeper
   * - 31:25
     - 0

Crossings have the score 384 + 32k + count[15:11], where k is the highest threshold crossed and count is the
new count. Patrol candidates have the score min(383, count[15:7] + 2 * age) and a retry flag of 0. The queue
pops the highest non-empty bucket first, and within a bucket the oldest entry first.

Throughput and latency
----------------------

- Each bank takes one op every two cycles. An op holds up to three read events of one block (the first and
  merges granted one and two cycles later). Four ports that stream to distinct banks are each taken every
  cycle. Events to one bank and distinct words are taken at one per two cycles.
- A read event that crosses a threshold with no contention shows ``refresh_valid`` 7 cycles after the edge
  that accepted it.
- A lane holds its crossings, and its bank takes no new op, until the queue takes them. No crossing is lost
  while the queue has room.

Bulk address map
----------------

.. list-table::
   :header-rows: 1

   * - dma_req_addr
     - store
     - decoding (BANKS = 16)
     - data
   * - 0x0000 to 0x0FFF
     - counts
     - bank = addr[3:0], word = addr[11:4]
     - count of slot s in bits 16s+15 to 16s, block = {word, s, bank}
   * - 0x1000 to 0x17FF
     - epochs
     - half = addr[0], epoch store e = addr[2:1], word = addr[10:3]
     - stamps j = 8*half to 8*half+7 in bits 8(j mod 8)+7 to 8(j mod 8), block = {word, j[3:2], e, j[1:0]}
   * - 0x1800 to 0x1FFF
     - none
     -
     - reads return 0, writes are ignored

With BANKS = 8 the counts decode as half = addr[0], bank = addr[3:1], word = addr[11:4] with counts 4*half to
4*half+3 of the 128-bit word, and a bulk write replaces only those four counts. The epochs decode as epoch
store e = addr[2:0], word = addr[10:3] with eight stamps of slots j = block[5:3].

Only reads return a response. Responses come in request order, one for each read, with 64 bits of data.
``dma_req_ready`` is low while the core is in reset. A bulk request is not held back by the configuration.

Register ring
-------------

Frame format
~~~~~~~~~~~~

The ring carries bytes on ``ring_in_data`` with ``ring_in_frame`` high on the first byte of each packet. A
packet has three bytes in consecutive ring_clk cycles:

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0 (frame high)
     - 7
     - 1 for a write, 0 for a read
   * -
     - 6
     - done: set by the addressed node
   * -
     - 5:0
     - node address; this node answers to 0x05
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data: the value to write, or the value read

Every byte and frame bit is forwarded to ``ring_out_data`` and ``ring_out_frame`` one ring_clk cycle later.
A packet addressed to this node with done clear is answered as it passes: a write updates the register, a
read replaces byte 2 with the register's value, and both set done. Done is set in byte 0, so a packet that
a new frame cuts short is marked done although nothing was accessed. Writes to read-only or unmapped
addresses also set done. Other packets pass unchanged. A frame bit
seen in the middle of a packet starts a new packet. While the ring is in reset, ``ring_out_frame`` and
``ring_out_data`` are 0 and incoming bytes are dropped, including the bytes at the edges where the synchronised
reset asserts and releases (the second rising ring_clk edge after ``ring_rst_n`` falls, and after it rises).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0xD5
     - block identifier
   * - 0x01
     - CONTROL
     - WO
     - 0x00
     - bit 0: writing 1 starts a sweep pass; reads as 0
   * - 0x02
     - EPOCH
     - RW
     - 0x00
     - configured epoch, 0 to 253; a write of 254 or 255 is ignored
   * - 0x03, 0x04
     - FLOOR_LO, FLOOR_HI
     - RW
     - 0x00, 0x01
     - sweep floor[7:0], floor[8] in bit 0 of HI (default 256)
   * - 0x05
     - RETRY_MODE (rev B only)
     - RW
     - 0x00
     - bit 0: a retry read counts twice its page weight; bits 7:1 read as 0 and ignore writes. Rev A reads
       0x05 as 0 and ignores writes to it.
   * - 0x08 + 2k, 0x09 + 2k
     - THRESHOLDk_LO, THRESHOLDk_HI (k = 0 to 3)
     - RW
     - see below
     - threshold k, 16 bits; 0 disables it
   * - 0x10
     - STATUS
     - RO
     - 0x00
     - bit 0 configured, bit 1 sweep busy, bit 2 epoch step busy
   * - 0x11
     - CURRENT_EPOCH
     - RO
     - 0x00
     - the core's current epoch, 0 while the core is not configured
   * - 0x12
     - QUEUE_ENTRIES
     - RO
     - 0x00
     - entries in the candidate store, 0 to 240, not counting the request in the refresh output register
   * - 0x13
     - DROPPED
     - RO
     - 0x00
     - crossings dropped by a full queue, saturating at 255
   * - 0x14
     - EVICTED
     - RO
     - 0x00
     - entries evicted by a crossing, saturating at 255
   * - 0x15
     - SWEEP_PASSES
     - RO
     - 0x00
     - completed sweep passes, modulo 256

The threshold defaults are 0x2000, 0x4000, 0x8000 and 0xC000. Other addresses read as 0 and ignore writes.
A 16-bit register is written low byte first: a write to a LO register is kept in one staging byte (reset to
0, shared by every 16-bit register) and read back as the old value, and the write to a HI register loads
both bytes. A HI write with no LO write before it takes whatever the staging byte holds. STATUS to SWEEP_PASSES are a copy of
the core's state that is at most six ring_clk cycles old, and read 0 after a ring reset until the first
copy arrives. Every CONTROL start is carried out, also one written while the core is in reset or not yet
configured. Starts follow the sweeper's rule that a start during a pass starts exactly one more pass when it
ends, so two writes before the core is configured give one pass and then one more.

The core takes each configuration change as a whole. New thresholds apply to every op whose compare is
registered two or more core_clk cycles after the core captures the transfer, which no port shows. With W
the ring_clk edge that takes byte 2 of the THRESHOLDk_HI write, a read accepted no later than 7.5 ns after W
with no other request at its bank compares with the old value, and one accepted 36 ns or more after W with
the new one. Any other read may compare with either. An EPOCH write moves the core's epoch one step at a
time, each step after an expiry pass, and each step starts a sweep pass. A core reset keeps the core's
epoch, so this holds for a write made during or just after a core reset too. Only a ring reset loads the
epoch directly.

Retry weighting (rev B)
~~~~~~~~~~~~~~~~~~~~~~~

While RETRY_MODE bit 0 is set, a read event with the retry flag adds twice its page weight to its block's
count. Plain reads add their weight once, and with the bit clear every read adds its weight once, exactly as
in rev A. Saturation and crossings follow from the counted weights as before, so a doubled read can cross a
threshold that its single weight would not reach. The retry flag of a refresh request (bit 23) depends on
neither the bit nor the weights. It is 1 if a read in the op that crossed had the retry flag, as in rev A,
so a single doubled retry read that crosses reports it, whether or not its single weight would have crossed.

An op adds the counted weights of all its events. With the bit set, three merged retry reads of 511 add
3,066, and a plain read of 100 merged with a retry read of 50 adds 200. With the bit clear the same ops add
1,533 and 150.

A change of the bit applies from one grant edge on. Every read granted before that edge counts with the old
value and every read granted at it or later with the new one, merges included, so an op whose events
straddle the change holds both. Grants are not seen at the ports. A read is granted one core_clk cycle after
it is accepted on its port if no other request holds its bank, and later while one does. With W the
ring_clk edge that takes byte 2 of the RETRY_MODE write:

- a read granted no later than 12 ns after W counts with the old value. With no other request at its bank,
  that is every read accepted no later than 10 ns after W.
- a read accepted 37 ns (34 core_clk cycles) or more after W counts with the new value, however long it
  waits for its bank.
- any other read may count with either value.

The edge usually lies 14 to 17 ns after W. It comes later only when the write waits for a transfer still in
flight, while the core is in reset or settling, within a few ring_clk cycles after a reset of either domain,
or in back-to-back write packets that follow such a wait. Erases, bulk accesses and sweeper reads do not depend on the bit.

RETRY_MODE follows the reset rules below like every other ring register. It is 0 after a ring reset, and
after a core reset the core takes the ring's value before any west port is ready.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core_rst_n low for at least 8 core_clk cycles
     - every west ``ready``, ``pe_event_ready``, ``refresh_valid``, ``dma_req_ready`` and ``dma_rsp_valid``
       is low from the second rising edge after the pin falls until the second after it rises. Ops in
       flight, the queue, pending responses and the status counters are lost. Each count or stamp word is
       written whole or not at all. The bulk port is ready one cycle after the reset ends. The west ports
       stay not ready until the core is configured from the ring's registers, which the core asks for, 31
       core_clk cycles plus up to four ring_clk cycles after the reset ends. The core keeps its current
       epoch and steps it to EPOCH by expiry passes. A CONTROL start that the core has not acted on when its
       synchronised reset asserts is carried out after the reset, and a pass that it had already started is
       lost with the reset.
   * - ring_rst_n low for at least 4 ring_clk cycles
     - the ring registers take their defaults, the ring forwards nothing while in reset, and its first
       transfer after the reset (marked initial) gives the core the defaults and loads its epoch. The core
       keeps running on its old configuration until that transfer arrives.
   * - both together
     - the core takes the ring's defaults, and loads epoch 0 directly, before its west ports become ready.

A transfer is accepted at an edge where its ``ready`` was high. A transfer accepted at the edge where the
synchronised reset asserts is lost with the rest of the logic. A read event accepted within the 7 cycles
before that edge is counted whole or not at all.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ports, one block
     - the count gains both weights, in either order. They may merge into one op or form two ops, so the
       crossings reported may be one (for the higher threshold) or one for each threshold crossed.
   * - two ports, one word, other slots
     - each slot gains its own weight only. The second op takes the first op's result by forwarding.
   * - erase and read on one block
     - ordered by their grants at the bank: a read granted before the erase is lost with the count, one
       after it counts from 0. The order between two ports is free.
   * - bulk access and event on one word
     - ordered by their grants at the bank, bulk first in the same cycle. Each op lies wholly before or
       wholly after the bulk access. A bulk write replaces the whole addressed word, or half word with
       BANKS = 8.
   * - bulk write and program stamp on one epoch word
     - ordered by their grants at the epoch store, bulk first in the same cycle. The write replaces its half
       of the word, and the stamp lies wholly before or after it.
   * - sweeper read and event on one word
     - the sweeper scores the word as of its grant, which comes only in a cycle that no port or bulk access
       takes.
   * - a crossing and a sweeper candidate for one block
     - both are queued as separate entries. The queue does not merge entries.
   * - a crossing into a full queue
     - it evicts the oldest entry of the lowest non-empty bucket below its own and is queued, or is dropped
       if there is none. EVICTED or DROPPED counts it.
   * - epoch advance and program stamp
     - a stamp carries the epoch that is current when its result is registered, four cycles after its grant.
       During an expiry pass ``pe_event_ready`` can drop for up to 513 cycles, and two cycles longer for each
       bulk access that the stamp's epoch store takes meanwhile, because the pass and bulk accesses outrank
       stamps.

Verification notes
------------------

- After a quiet period every block's count equals the saturated sum of the weights of its read events since
  its last erase or bulk write, in port order.
- For each block, the thresholds of its crossings rise strictly between erases, and the highest threshold
  at or below its count is reported exactly once if the count rose past it from below.
- Entry counts follow from the rules of the queue. With ``refresh_ready`` held low after a core reset, the
  first entry offered waits in the refresh output register, and from then on QUEUE_ENTRIES + DROPPED +
  EVICTED + 1 equals the entries offered (saturation aside).
- A checkpoint read of all 6,144 words with ``dma_rsp_ready`` held high and no other traffic takes at most
  1.25 cycles a word with BANKS = 16 and 1.34 with BANKS = 8. With BANKS = 16 count words in address order
  go to a new bank every cycle, but the two halves of an epoch word go to one epoch store, which takes an op
  every two cycles. With BANKS = 8 the two halves of a count word share a bank instead, and epoch words go to
  a new store every cycle. Under saturating event traffic a checkpoint takes at most three cycles a word.
- FLOOR_HI bits 7 to 1 read as 0.
