Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through
it. Each fault below was shown with a failing case. The plan was fixed as the table says, and each row names
the test or run that covers it. Rows 16 to 18 came from a second reading of the plan and the requirements,
and rows 19 to 22 from the review of the retry ECO's design (rev B). Bench runs are named by their plusargs
(``test=spacing`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Blocks 0x040 and 0x050 (bank 0, word 1, slots 0 and 1) arrive in one cycle with weights 10 and 20. If
       the second merges into the first op on the word, 0x040 gains 30 and 0x050 nothing.
     - high
     - An op covers one block and only events to that block merge. Another slot of the word starts the
       next op and takes the forwarded word.
     - ``test=spacing``: same word, other slot, from two ports at every spacing 0 to 6, against the model
   * - 2
     - A merge granted three cycles after its op reaches the lane after the compare is registered, so its
       weight and a crossing are lost. A new op three cycles after another reads on the edge of its write.
     - high
     - Fixed schedule: read at g+2, write at g+5, no new op at g+1 or g+3, merges only at g+1 and g+2.
     - ``test=spacing``: one block and one word at every spacing 0 to 6; the SRAM wrappers' assertion that
       no count SRAM sees a read and a write on one edge
   * - 3
     - Three merged reads of 511 make 1,533, which a 10-bit sum holds as 509. With the retry change, weight
       100 plain and 50 retry must add 200, but one sum and one flag give 150. A queued crossing has no bit
       for its retry flag.
     - high
     - An op holds at most three events in two 11-bit sums, plain and retry. The retry change adds a doubled
       retry read's weight to the plain sum as well, so the adder keeps its widths (rows 19 to 22). The
       candidate entry keeps the retry flag.
     - ``test=spacing``: three merged full-weight reads near saturation and across a threshold, against the
       model; with the retry change, ``retry mixes`` in ``test=both_reset +then=retry`` runs every mix of up to
       three plain and retry reads, weights of 511 among them
   * - 4
     - Counts (100, 0, 0, 0), an op of +5 reads at edge 3, a bulk write of (7, 7, 7, 7) at edge 4, and the op
       writes (105, 0, 0, 0) at edge 6, which neither order gives. A 64-bit write to a 128-bit epoch word
       needs a read-modify-write.
     - high
     - Every bulk write is a read-modify-write op, never merged, ordered with events at the bank arbiter and
       with stamps at the epoch store.
     - ``test=bulk``: bulk writes and reads with events and program stamps in flight at every offset, each
       op wholly before or after
   * - 5
     - Port 0 sends bank 0 an event every two cycles, so reads and writes fill every edge and a checkpoint
       read of bank 0 waits for ever.
     - high
     - Bulk accesses take priority over events, so a checkpoint's time is bounded. The sweeper keeps the
       lowest priority and waits on a saturated bank, since one event per two cycles for any pattern leaves
       no slot. A wait counter for the sweeper was not taken, for that reason.
     - ``test=checkpoint``: a checkpoint under saturating traffic with a bound on its time, and a sweep that
       stalls and completes once traffic eases
   * - 6
     - After a reset of one domain, the core's configuration depends on the toggle's parity. With an even
       number of earlier transfers the core sees no edge and runs on default thresholds while the ring reads
       back the firmware's values.
     - high
     - The core asks for a transfer from its reset until it has one, and the ring sends one marked initial
       after its own reset. A ring reset alone returns both domains to the defaults. A transfer that reaches
       the core in its reset waits and is taken after it. West ``ready`` stays low until the core is
       configured.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=both_reset``: each reset alone in mid-traffic and in
       every cycle of a transfer, both together, at the minimum length, then a register read, an event and a
       bulk access in the first cycle after reset
   * - 7
     - An insert that rewrites the old tail costs three store cycles, so four crossings a cycle lose eleven of
       twelve while the queue is nearly empty. A queue filled by sweeper candidates then drops a threshold
       crossing.
     - high
     - An insert costs one store write and a pop one read (sentinel tails). A lane holds its crossings and
       its bank takes no new op until the queue takes them. A full queue evicts the oldest entry of the lowest
       bucket below the new one. The sweeper inserts only while 32 entries are free.
     - ``test=queue``: every event crossing a threshold, and a queue filled by the sweeper then crossed
   * - 8
     - A single skid register with a registered ``ready`` accepts at most one event every two cycles, so four
       a cycle cannot be reached.
     - medium
     - Two-entry skid buffer per west port.
     - ``test=workload``: the figure events_per_cycle
   * - 9
     - The east strip left 9.6 um between the epoch SRAMs for 534 pin escapes, two 128-bit datapaths and their
       hold buffers.
     - medium
     - East strip of about 50 um with a 16 um epoch channel, lane channels of 18 to 20 um, each confirmed by
       the first floorplan trial.
     - The global-route overflow and pin-access map of the first placement, in the run records
   * - 10
     - West and east boundary registers on separate gated branches 170 um apart may miss the 55 ps window
       around their mean arrival with an 80 ps skew budget.
     - medium
     - Boundary registers are balanced as one group in the clock tree.
     - The clocks check of the sign-off run and the project's skew script on the routed design
   * - 11
     - With ``scan_en`` held at 1 by case analysis in the flow, registers behind clock gates see no edge and
       get no hold repair in shift.
     - medium
     - The flow leaves ``scan_en`` free. Only the sign-off modes hold it.
     - The sign-off run in the shift mode, and the scan shift simulation through every chain
   * - 12
     - A clock gate closed during reset keeps the synchronous reset from its flops, so a random start state
       can survive.
     - medium
     - Every gate is open while its domain's reset is asserted.
     - Gate-level simulation from random starts, and the four-state simulation with no control output unknown
       after reset
   * - 13
     - Epoch age modulo 256 makes a block unprogrammed for 256 epochs score as new.
     - medium
     - Age is taken modulo 254, and an expiry pass before each epoch step marks the stamps at the maximum age
       as expired (row 17).
     - ``test=epoch``: a stamp behind the current epoch across the wrap, against the model, with
       ``CURRENT_EPOCH`` read at every step of the wrap, which must go from 253 straight to 0
   * - 14
     - A restore through the bulk port has no queue lists to restore.
     - low
     - The queue is not checkpointed. After a restore the firmware starts a sweep, which fills it again.
     - ``test=checkpoint``: checkpoint, reset, restore and a sweep pass
   * - 15
     - A transfer accepted at the edge where the synchronised reset asserts may be cleared with the logic.
     - low
     - The interface specification states that outcome, and the bench checks it.
     - The reset runs of row 6
   * - 16
     - Bank 0 gets ops at g, g+2 and g+4 on three blocks, each at one below a threshold with weight 1, while
       other lanes cross in the same cycles. The first crossing is held at g+4, but the ops of g+2 and g+4 are
       already granted and cross at g+6 and g+8. A lane that can hold one crossing overwrites or drops them
       although the queue has room.
     - high
     - Each lane has a three-entry crossing FIFO, which covers the held crossing and the two ops granted
       before the stall reaches the arbiter. The bank takes no new op until the FIFO is empty.
     - ``test=queue``: the case above, with no crossing lost
   * - 17
     - A block programmed at epoch 10 whose refresh is put off sees 256 epoch advances. The 8-bit current
       epoch is 10 again, its age reads 0, and it drops from the highest age score to the lowest.
     - medium
     - Stamps 254 (expired) and 255 (not programmed) are reserved and epochs wrap at 254. Before each step an
       expiry pass over the epoch store alone rewrites the stamps at the maximum age as 254, ordered with
       program stamps, and the step takes effect only after the pass.
     - ``test=epoch``: 256 epoch steps with an old block, scored at the maximum age
   * - 18
     - An erase clears the count but leaves the program stamp, so an erased block with an old stamp is queued
       for its age on every pass until it is programmed again, taking queue space from blocks that hold data.
     - medium
     - An erase also writes the stamp 255 through the epoch store's ordering point, and the sweeper skips
       blocks with that stamp.
     - ``test=epoch``: an erased block is not queued by later passes
   * - 19
     - If the lane wake were the capture enable, high in the cycle that ends at the capture edge c, an idle
       lane's gate would pass c itself and its copy of RETRY_MODE would load the core register's old value.
       The lane's first retry read granted at c+1 or later would count once, and so would the first read
       after a core reset alone with the bit set.
     - high
     - None needed in the RTL. The wake is rev A's register ``taken``, loaded from the capture enable at c,
       so the lane gates pass c+1 and the copies take the new value there. The specification now names the
       register and the edge, and gives c+4 as the first grant after a core reset.
     - ``test=both_reset +then=retry``: ``retry idle lanes`` reads eight lanes that sat idle through a
       change, ``retry core reset`` needs the first read after a core reset doubled, and ``retry switch``
       splits four changes at one grant edge. A wake taken from the capture enable fails all three. ``retry lane
       wake`` grants one read at an idle lane and one at a busy lane on every edge through four changes and
       needs both to switch at one edge. A wake one cycle late fails it, because the idle lanes switch one grant
       after the busy lanes.
   * - 20
     - The rule for a RETRY_MODE change was given at the core's capture edge and at the grant, neither of
       which is seen at a port, so it could not be checked from the ports.
     - medium
     - The interface specification now gives it from the ring_clk edge W that takes the write's data byte:
       reads granted within 12 ns of W (accepted within 10 ns at a free bank) count the old value, reads
       accepted 37 ns or more after W the new one, and one grant edge splits the rest. The specification
       derives the span from ``ring_dirty``, the handshake, the synchronisers and the capture.
     - ``test=both_reset +then=retry``: ``retry switch`` splits each of four changes at one grant edge inside
       the interface's span, from the first edge that can lie more than 12 ns after W to one edge after the
       first acceptance that must lie 37 ns after W, with one edge more at each end (26 cycles at 1.111 ns). The
       split edges seen lie 3 to 4 cycles after the window opens.
   * - 21
     - With the bit set the plain sum also holds each retry weight. A crossing's retry flag derived from the
       sums (old + plain below the threshold) would then be cleared for a crossing that one doubled retry
       read makes.
     - medium
     - None needed. Rev A's lane keeps the flag for each op as the OR of its events' flags
       (``retry_flag = op_retry | (merge & issue_retry)``) beside the sums, and the patch leaves it. Both
       specifications now say so.
     - ``test=both_reset +then=retry``: in ``retry thresholds and saturation`` a single retry read of 400
       from 600 below a threshold crosses only when doubled, and in ``retry with threshold`` single doubled
       retry reads cross whose single weight would cross too. Both check the whole refresh word. A flag
       taken from old + plain fails ``retry with threshold`` and ``retry mixes``.
   * - 22
     - A RETRY_MODE write sets ``ring_dirty`` and starts a transfer that rev A does not, so a write in the
       next packet can reach the core later than in rev A.
     - low
     - None taken. A handshake takes three ring_clk cycles, as long as a packet, so the next packet's
       transfer leaves at the same edge as in rev A. Only a RETRY_MODE write that waits for a transfer in
       flight holds the next write back: by up to two ring_clk cycles within a few ring_clk cycles after a
       reset, and until the core takes the transfer while the core is in reset or settling. A rev A write of
       an unchanged EPOCH does the same there, and both stay within the interface's span, so ``ring_dirty`` is
       not made to depend on a change of bit 0.
     - No bench case compares the transfer timing of the two revisions. The span follows from the handshake
       timing in the specification.
