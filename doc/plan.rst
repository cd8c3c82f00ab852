CQ rewrite placement unit: plan
===============================

The CQ rewrite placement unit sits between the data-set buffer manager and the
16 write and read channels of the tape formatter. For each CQ set it decides
which codeword quad (CQ) goes into each of the 16 slots, fetches those CQs,
frames them and writes them on all channels in step. It then checks what the
read heads return, rewrites each CQ that failed on another channel a few sets
later, and releases a data set once all 512 of its CQs have verified. A CQ
that fails three times is reported as a write error.

The unit sustains one symbol per channel per write clock at 44 MHz (704 MB/s
over 16 channels) with a 140 MHz core clock. Its second speed grade, on the
same layout, sustains 50 MHz (800 MB/s) with a 160 MHz core clock. Ports,
formats, registers and the outcome of every collision are given in *Interface*.
This page explains how the design works and derives its sizes and budgets. The
test plan is in *Verification plan* and the model-checked protocol in
*Protocol models*.

Levels and units
----------------

There are two levels. The channel partition ``cqp_part`` is hardened once and
placed four times (``u_part0`` to ``u_part3``). Partition p serves channels
4p to 4p+3 and read group p. The top ``cqp_top`` holds the shared logic and
the four partitions. The cell figures are synthesized estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 22 54 12

   * - Level
     - Unit
     - Job
     - Cells
   * - cqp_part
     - entry (``cqp_entry``)
     - takes the beats of its two channel pairs, writes descriptor and data
       words into the FIFOs, counts whole CQs, holds the descriptors of the
       two placed sets not yet written
     - 1,200
   * -
     - write FIFO x4 (``cqp_write_fifo``)
     - 2-port 256x32 SRAM, write address on core_clk, read address on wclk,
       CQ count crossing
     - 800
   * -
     - formatter x4 (``cqp_formatter``)
     - wclk: sync mark, header with CRC-16, randomized payload, filler frames
     - 2,400
   * -
     - verify x4 (``cqp_verify``)
     - rclk: frame search, header capture and CRC check, C1 count capture,
       staging copy of the result
     - 3,200
   * -
     - result FIFO and log match (``cqp_result_fifo``, ``cqp_log_match``)
     - seven results from rclk into core_clk, head resolved against the logs,
       log aging, pass and fail ports
     - 1,200
   * -
     - written log x4 (``cqp_log``)
     - LOG_DEPTH entries in flip-flops, one per set in which the channel
       carried a CQ
     - 5,000
   * -
     - read stop (``cqp_read_stop``)
     - rclk stop flag, flush, rclk reset synchronizer, scan
     - 600
   * - cqp_top
     - ingress (``cqp_ingress``)
     - registered ready with a two-entry skid buffer, packet decode, request
       FIFO of 16, steering of beats, discard count after a write stop
     - 2,000
   * -
     - configuration and status (``cqp_config``)
     - offset, distance, threshold and session registers, the write-only
       clear register of ``st_proto_err`` (release 2.1), status outputs
     - 1,500
   * -
     - data-set slots (``cqp_slots``)
     - eight slots with state, generation, fetch index, verified and
       outstanding counts, fetch order, release
     - 1,500
   * -
     - placement (``cqp_placement``)
     - set counter, records of placed and cut sets, choice of each slot,
       units of the rewrite queue, fetch requests
     - 3,500
   * -
     - rewrite queue (``cqp_rewrite_queue``, ``cqp_fail_arbiter``)
     - 1-port 256x32 SRAM as a FIFO behind a window of its 16 oldest entries
       in flip-flops, fail arbitration
     - 1,800
   * -
     - residency (``cqp_residency``)
     - grants passes, merges up to four, read-modify-write of the 2-port
       256x16 bitmap with forwarding, verified counts
     - 2,500
   * -
     - frame timer (``cqp_frame_timer``)
     - wclk: set cycle count, frame start for all 16 channels, completed-set
       count
     - 400
   * -
     - write stop and resets (``cqp_write_stop``)
     - write stop flag and flush, core and wclk reset synchronizers, scan
     - 1,400

The partition rows add to 14,400 synthesized cells, and clock, hold and repair
buffers bring a partition near its 16,000 placed cells. The top rows already
add to 14,600, so we expect the top's logic to place about 10% above its
14,000 estimate.

Memories
--------

================ =================================== ======================= ==============================
Memory           Macro                               Count                   Ports
================ =================================== ======================= ==============================
write FIFO       RM_IHPSG13_2P_256x32_c2_bm_bist     16, four per partition  A writes on core_clk, B reads
                                                                             on wclk
rewrite queue    RM_IHPSG13_1P_256x32_c2_bm_bist     1, top                  core_clk
residency bitmap RM_IHPSG13_2P_256x16_c2_bm_bist     1, top                  A reads, B writes, core_clk
================ =================================== ======================= ==============================

Each macro is used only through its wrapper (``cqp_sram_2p_256x32``,
``cqp_sram_1p_256x32``, ``cqp_sram_2p_256x16``), which ties the BIST inputs
off, ties A_DLY and B_DLY to 1 and drives the bit mask. The bitmap is 2-port so
that one read-modify-write can start every core cycle. Read data appears 5.0
to 5.4 ns after the clock at the slow corner, so it always goes straight into a
flip-flop. All signal pins of these macros lie on one long edge, which the
floorplan turns towards the logic that uses it.

Formats in brief
----------------

A CQ is named by a 16-bit identity: data-set slot (3 bits), the slot's
generation (4 bits) and its index in the data set (9 bits). The generation
rises each time a slot is opened, and anything that carries an old generation
is dropped.

The buffer manager sends CQs in pairs, because a FIFO write port takes 32 bits
a cycle and the ingress stream brings 64. Pair k is channels 2k and 2k+1, so a
pair always lies in one partition. A pair answer is one identity beat and 32
data beats (see *Interface*, "Ingress stream").

Every slot of every placed set puts one descriptor word (``desc_t``) into its
channel's FIFO, an empty slot too. The descriptor holds the session, the full
bit, the attempt count, the 10-bit set number and the identity. A full slot
follows it with the CQ's 32 payload words.

Each channel writes one 140-symbol frame per set: four sync symbols, an 8-byte
header (set number, session, full bit, attempt, identity, channel and a CRC-16)
and 128 randomized payload bytes. One set therefore lasts 140 wclk cycles,
which is 445.45 core cycles at 44 MHz in the 140 MHz grade and 448 at 50 MHz
in the 160 MHz grade. The read PHY returns each frame as
11-bit symbols followed by four status symbols carrying the C1 correction
counts. Set numbers wrap at 1024 and are compared modulo 1024. The exact
layouts are in *Interface*, "Write symbols" and "Read-back symbols".

Operation
---------

Placement
~~~~~~~~~

The placement engine fills set n+2 while set n is written. When set n counts
as written, it places set n+2 one channel a cycle, channel 0 first, and each
slot takes the first of:

1. the oldest entry of the rewrite queue's window that targets this channel
   and whose earliest set is not later than the set being placed,
2. the next new CQ of the oldest open slot that still has CQs to fetch, if
   the rewrite queue has a free unit (see below),
3. nothing, which gives an empty slot and a filler frame.

The window holds the queue's 16 oldest entries in flip-flops, so rewrites for
one target channel leave in the order they entered while other channels are
not held up behind them. Each descriptor goes to its partition on the
``place_*`` ports, and after each pair the engine issues one fetch request
(``fr_*``) if either half carries a CQ. Placement of a set waits until each
partition's descriptor store has room (``store_ready``). After a core reset or
a restart of the write domain the engine places two sets at once to fill the
pipeline.

The engine keeps a record of the placed sets that are not yet written, which
are the set in progress and the one after it. When the write domain stops, both
are cut, and after the restart they are placed again before any new set, with
the same CQs, attempts and slot order. They get new set numbers, because the
set counter only counts up. A cut CQ whose slot has been closed since is not
fetched again. Its slot is left empty, and the CQ stops being outstanding and
frees its unit.

Every CQ in flight holds one *unit* of the rewrite queue's 256 entries. A new
CQ takes a unit when it is placed and keeps it until it resolves. A pass, a
write error or a drop frees the unit, and a fail turns it into a queue entry.
A rewrite taken from the queue keeps its unit. A new CQ is placed only while
queued entries and units together stay below 256, so a fail always finds room
in the queue (see "Rewrite queue occupancy" below). Empty slots take no unit.

Writing
~~~~~~~

The entry writes each placed set into the FIFOs in placement order. For a pair
with both halves empty it writes the two descriptor words at once. Otherwise it
waits for the pair's identity beat, writes both descriptor words and then the
32 data beats into the full halves. After the last word of a CQ (or the
descriptor of an empty slot) it raises that FIFO's CQ count, a 3-bit Gray
count that the wclk side synchronizes. A FIFO is ready when the synchronized
count differs from the count of CQs taken on the wclk side, and
``fifo_ready`` is high when all four FIFOs of the partition are ready.

The frame timer in the top starts each set on all 16 channels in the same
wclk cycle. A set is counted only when all four partitions report
``fifo_ready``, so no set starts reading a CQ whose payload has not fully
arrived. Otherwise the set is written as uncounted filler frames. In a counted
set each formatter reads its descriptor, checks its set number, and writes the
sync mark, the header with its CRC and the randomized payload, or a filler
frame for an empty slot.

A set counts as written at the first wclk edge after the one that launched its
last symbol. The frame timer then raises its completed-set count (4-bit Gray),
which the core synchronizes. The core passes ``set_written`` to the
partitions, which move the set's full descriptors from the store into the
logs. No FIFO needs a read pointer back to the core, because the core runs
at most two sets ahead (see "Write FIFO occupancy").

Read-back
~~~~~~~~~

The verify unit of each channel runs on its group's rclk. It searches for a
control symbol, takes the next eight data symbols as the header, checks the
CRC and waits for the four status symbols. A frame cut short by a new control
symbol gives no result. A result is kept only when its CRC is right, its full
bit is set and its channel field is the channel's own. Its C1 figure is the
largest of the four counts.

A finished result is first copied into staging flip-flops, which a signal loss
does not clear, together with a valid bit, which it does clear. At the next
rclk edge the staged result is written into the result FIFO slot at the write
pointer, and the Gray write pointer advances only if the valid bit is still
set. Because that slot is not yet visible to the core, a signal loss at any
instant publishes either a whole, correct result or nothing. The result FIFO
has eight slots, and one is always kept for this write, so it holds seven
results for the four channels. It takes one write per rclk cycle.

Log match
~~~~~~~~~

The log match compares the head of the result FIFO with the oldest log entry of
the result's channel, following the table in *Interface*, "Read-back symbols".
A result of another session, an earlier set or another identity is dropped. A
matching result passes or fails its entry on the C1 threshold. A result for a
later set fails the entry as skipped and is compared again with the next one.
All of this happens while the result is still at the head of the FIFO, so the
top sees a result only once it has matched or been dropped. A result with a bad
header CRC never gets this far, so it cannot skip an entry that verified.

When set n counts as written, every entry of set n - LOG_DEPTH or earlier
fails as aged, and then the full slots of set n are logged. A channel carries
at most one CQ per set, so LOG_DEPTH entries per channel always suffice and a
log does not push entries out.

Example: channel 3 has entries for sets 120, 121 and 123 (it was empty in set
122). The frame of set 120 comes back with a bad header CRC and is dropped.
The result for set 121 then finds entry 120 at the head, fails it as skipped
and passes entry 121. Set 123 passes in turn, and only the CQ of entry 120 is
rewritten.

Rewrites and write errors
~~~~~~~~~~~~~~~~~~~~~~~~~

A fail leaves its log entry only when the fail arbiter takes it, one fail a
cycle over the four partitions in turn. A fail of attempt 0 or 1 enters the
rewrite queue with its attempt raised by one, the target channel (channel +
offset) mod 16 and the earliest set (set + distance) mod 1024. A fail of
attempt 2 is a write error on ``st_err_*``. Its data set is then never
released, and the buffer manager closes the slot. Fails and rewrites of a
closed slot, or of an old generation, are dropped.

Example with the reset configuration (offset 4, distance 4, threshold 8): CQ
0x4A25 (slot 2, generation 5, index 37) is written on channel 6 in set 300 and
reads back with a C1 count of 11. The fail enters the queue for channel 10,
attempt 1, earliest set 304. If it is the oldest eligible entry for channel 10
when set 305 is placed, it is written there with attempt 1 in its header.

Residency and release
~~~~~~~~~~~~~~~~~~~~~

The residency unit grants passes to the partitions in turn. Every other
partition whose head pass hits the same bitmap word is granted in the same
cycle, and up to four passes are merged into one read-modify-write. One
operation enters the pipeline each cycle and none stalls. The word address is
the slot and index bits 8 to 4, and the bit is index bits 3 to 0, so CQ 0x4A25
of the example sets bit 5 of word 66.

For an operation whose grant is registered at edge D, each stage below is the
cycle that starts at the edge given:

======= ======= ==============================================================
Stage   Starts  Work
======= ======= ==============================================================
S1      D       the granted words are merged, and each pass sets its bit only
                if its slot is open in its generation; the partition pops the
                pass at D + 1
S2      D + 1   the word is on port A, which samples it at D + 2
S3      D + 2   the read data arrives 5.0 to 5.4 ns after D + 2 and is
                registered at D + 3, together with the compares of the word
                with the two operations ahead
S4      D + 3   merge with the passes, forwarding from a matching operation
                ahead (the younger first), port B write at D + 4, count of
                the bits that change from 0 to 1
count   D + 4   the slot's verified count rises by those bits at D + 5 if the
                slot is still open, release at 512
======= ======= ==============================================================

The read at D + 2 misses the writes at D + 2 and D + 3, which belong to the
two operations granted just before, so S4 forwards from exactly these two. The
write at D + 2 lands on the edge of the read, where the macro gives undefined
data, and the older compare covers it. The operation three ahead writes at
D + 1, before the read. A partition pops its pass at D + 1 and can show the
next one from D + 2, so its next grant is registered at D + 3 at the earliest.
While grants are enabled, a head is granted within four choices, because each
choice that passes it over moves the round-robin pointer closer to it.

A slot's verified count rises only by the bits that change from 0 to 1, so a
second pass of one CQ changes nothing. At 512 the slot is released on
``dr_*``, and a close in the same cycle does not undo the release. A pass
taken while its slot is open still writes its bit if the slot closes before
its count, and then counts nothing. The count checks only that the slot is
open, not the generation, because a slot cannot close and open again in the
four edges from a pass's look-up to its count. A pass that S1 drops still
writes its word back unchanged.

Opening a slot clears its 32 bitmap words through the same pipeline, ahead of
any pass. With the open taken at edge C, the generation rises and the counts
clear at C + 1, the clears enter S1 at C + 2 to C + 33 and the slot opens at
C + 34. Grants are held from C + 1 until the slot is open, because S1 ORs a
clear's word with the words granted in its cycle. A pass granted with a clear
would send the clear to another word and leave a bit of the old generation in
the new data set. The last clears are still in the pipeline when the slot
opens. The first pass is granted at C + 35 at the earliest and reads at the
edge of the last clear's write. If it is on that word, the older compare
covers it, so no count adds a bit before the words are clear. Passes of the old generation can still be in
flight when an open starts. S1 drops those that reach it after the close, and
those taken before it write ahead of the clears and count nothing.

A slot opens again only when no CQ of its old generation is left in the queue,
the logs or the placed sets, because a stale rewrite could otherwise set a bit
of the new data set.

Clocks and resets
-----------------

============= ===================================== ================================ =================================================
Clock         Source                                Period                           Logic
============= ===================================== ================================ =================================================
core_clk      formatter clock generator             7.14 ns, 6.25 ns in the 160 MHz  placement, queue, residency, slots, FIFO write
                                                    grade                            sides, logs, log match, stop flags
wclk          write-channel synthesizer, one pin    22.72 to 50 ns, 20 to 50 ns in   frame timer, FIFO read sides, formatters
                                                    the 160 MHz grade, stops at tape
                                                    stops
rclk0..rclk3  read group 0 to 3, one pin each       22.72 to 50 ns, 20 to 50 ns in   verify units and result FIFO write side of one
                                                    the 160 MHz grade, stops on      partition
                                                    signal loss
============= ===================================== ================================ =================================================

The two speed grades share one layout and count the same cycles.
*Interface*, "Speed grades and time figures" gives the times at the ports for
both.

All six clocks are mutually asynchronous. The modes are ``func`` and
``shift``. In ``shift`` every clock pin runs at 25 MHz, ``scan_en`` and
``scan_mode`` are 1, and ``scan_mode`` holds all reset synchronizer outputs
and stop flags inactive. Clock gates take ``scan_en`` as their test
enable, and no scan chain mixes clocks.

Resets and stop flags
~~~~~~~~~~~~~~~~~~~~~

Each domain has one reset synchronizer (``cqp_reset_sync``), and all
resets assert asynchronously.

============ ================ =============================================== ================================
Reset        Synchronizer in  Input                                           Drives
============ ================ =============================================== ================================
core_rst_n   top, core_clk    ``rst_n``                                       every core flip-flop of the top
                                                                              and of all four partitions
wclk_rst_n   top, wclk        ``rst_n`` and not the write stop flag           frame timer, wclk side of every
                                                                              partition
rclk reset   partition, rclk  ``core_rst_n`` and not the partition's read     verify units, rclk side of the
                              stop flag                                       result FIFO
============ ================ =============================================== ================================

A stop flag is a core_clk flip-flop with an asynchronous set. The write stop
flag is set by ``write_stop`` high or ``rst_n`` low, and the read stop flag of
partition p by ``sig_lost[p]`` high or ``core_rst_n`` low. Only the core
clears a flag, once its flush is done and it sees the input low again. A short
pulse is therefore always caught, and a stopped domain stays in reset until
the core is ready for it.

The flip-flops of the crossings are not reset by a stop: the CQ counts and
their synchronizers, the wclk read addresses, the completed-set count and its
synchronizer, and the result FIFO pointers, storage and synchronizers. Their
asynchronous clear comes from a core_clk flip-flop (``wclk_clear_n`` at the
top, ``rclk_clear_n`` in the partition), which is low during core reset and
is pulsed low by the flush only after the core has stopped reading. The clear
is released asynchronously to wclk or rclk, but at that time the stop flag
holds the domain in reset, so the D input of each cleared flip-flop already
equals its reset value and nothing can go metastable.

Flush
~~~~~

The write flush runs in the top on core_clk:

1. the synchronized stop flag is seen,
2. wait 4 cycles, so the last completed-set increment reaches the core and is
   processed,
3. pulse ``cut`` to the partitions, mark the placed sets as cut, and load the
   ingress discard count with the number of requests still unanswered,
4. hold ``wclk_clear_n`` low for 2 cycles,
5. hold until ``write_stop`` is seen low, then clear the flag.

Steps 1 to 4 take 10 core cycles. The flush does not wait for the
answers to old fetch requests. They arrive in order and are dropped by the
discard count, also after the restart, with ``ig_ready`` high. The buffer
manager holds 16 unanswered requests, and the dropped answers count among
them. So the placement engine starts a set, new or cut, only while the
answers owed (the discard count plus the outstanding requests) are at most 8,
which leaves room for the set's 8 requests. The ingress gives this as a flag
from a register, a cycle late, which is safe because the count only rises
with a placed set's requests and falls in between. Cut sets are then placed
again as soon as enough old answers have come in, and stops in a row can
never raise the count past 16, so the discard count needs 5 bits. Without a
stop a record is freed only when its set is written with all its answers in,
so at most 8 are owed whenever a set could start, and the engine waits for
room only after a stop. After a core reset the flush starts at step 4,
because reset sets the flags.

The read flush in each partition has the same shape: it stops reading the
result FIFO, waits 4 cycles, clears both sides of the result FIFO with
``rclk_clear_n``, and clears the flag once ``sig_lost[p]`` is seen low.
Results still in the FIFO are dropped, and their entries later fail as
skipped or aged. Logs, the queue, the slots and the bitmap keep their content
through any stop.

Crossings
~~~~~~~~~

=========================== ================= =================================================
Crossing                    Direction         Method
=========================== ================= =================================================
write FIFO words            core_clk to wclk  2-port SRAM, read only after the CQ count shows a
                                              whole CQ
CQ count, one per FIFO      core_clk to wclk  3-bit Gray, two-flop synchronizer
completed-set count         wclk to core_clk  4-bit Gray, two-flop synchronizer
result FIFO write pointer   rclk to core_clk  Gray, two-flop synchronizer, storage read only
                                              behind it
result FIFO read pointer    core_clk to rclk  Gray, two-flop synchronizer
stop flags                  to core_clk       asynchronous set, two-flop synchronizer
domain resets               to wclk, rclk     one reset synchronizer per domain
crossing clears             core_clk to wclk, asynchronous clear while the domain is in reset
                            rclk
=========================== ================= =================================================

No configuration crosses into wclk or rclk. The session travels in each
descriptor, and the C1 threshold is applied on the core side.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum pulse of ``rst_n``, ``write_stop`` and each ``sig_lost[p]`` is
10 ns. The input only has to clear the core reset synchronizer or set a stop
flag. Everything behind it is then held in reset by the synchronized reset
(until the second core edge after ``rst_n`` rises) or by the stop flag (until
the flush is done), and all pipelines are cleared asynchronously, so no clock,
pipeline or handshake depends on how long the input stays asserted. The kit's
flip-flops need at most 4.1 ns on their asynchronous pins at the slowest input
slew in their tables (2.5 ns), and under 1 ns at the slews we build, which
leaves more than a factor of two.

The resulting internal resets are longer:

=============== =============================================================
Reset           Length at the flip-flops
=============== =============================================================
core_rst_n      the input pulse plus one to two core cycles
wclk_rst_n      from the flag's set to the end of the flush (at least 10 core
                cycles), plus two wclk edges
rclk reset      as wclk_rst_n, with the read flush and rclk edges
crossing clear  ``wclk_clear_n`` and ``rclk_clear_n`` low for 2 core cycles
                (14.3 ns, or 12.5 ns in the 160 MHz grade)
=============== =============================================================

Back in service
~~~~~~~~~~~~~~~

The flush is a fixed sequence of core_clk edges, so the return to service can
be counted exactly. We number the core edges from the first one after the
input changes, which is edge 1. A synchronizer whose first flop misses its
edge adds one edge to everything after it, which *Interface* allows for.

Write stop. ``write_stop`` sets the flag at once, the flag synchronizer shows
it after edge 2, and at edge 3 the flush leaves RUN, so ``st_wclk_up`` is
launched low at edge 3. The wait takes edges 4 to 7, ``cut`` is high from edge
7 to edge 8, ``wclk_clear_n`` is low from edge 8 to edge 10, and the flush
holds from edge 11 on. It clears the flag at the first edge in HOLD at which
the synchronized ``write_stop`` is low, which is the 3rd edge after the input
falls. That edge is the release. The flush then waits 3 edges for the flag
synchronizer to show the cleared flag, and ``st_wclk_up`` rises 4 edges after
the release, at edge 15 from the rise at the earliest or at edge 7 from the
fall.

The release lifts the input of the wclk reset synchronizer, which lets the
domain go at the 2nd wclk edge after it. The frame timer starts a set at the
3rd edge, and the formatters launch sync symbol 0 at the 4th.

Signal loss. The read flush has no cut. ``sig_lost[p]`` sets the flag, the
flush leaves RUN at edge 3, so ``rclk_up`` is launched low at edge 3 and the
top's flop ``st_rclk_up[p]`` at edge 4. The wait takes edges 4 to 7,
``rclk_clear_n`` is low from edge 7 to edge 9, and the release is the first
edge from edge 10 on at which the synchronized ``sig_lost[p]`` is low, again
the 3rd edge after the fall at the earliest. ``rclk_up`` rises 3 edges after
the release and ``st_rclk_up[p]`` 4, at edge 14 from the rise or edge 7 from
the fall, unless the read group is not yet running. The rclk reset synchronizer
lets the verify units go at the 2nd rclk edge after the release (3rd if its
first flop misses), and the running flag, an rclk flop that the same reset
clears, loads 1 at the next edge. Its two-flop synchronizer shows it to the
core at the 2nd or 3rd core edge after it rises, ``rclk_up`` is launched at the
edge after that and ``st_rclk_up[p]`` one edge later, at the 4th or 5th core
edge after the flag. At a 20 MHz rclk the flag comes 100 to 200 ns after the
release, so the flag decides, and ``st_rclk_up[p]`` rises up to 265 ns after
the fall of ``sig_lost[p]`` (257 ns in the 160 MHz grade). At the fastest rclk
the flag comes 45 to 91 ns after the release at 44 MHz and 40 to 80 ns at
50 MHz, so either bound can decide. Release 1.0 did not wait for the flag, and
a frame that started before the verify units ran was lost.

After a core reset the flush starts at its clear, and both releases come at the
5th core edge after ``rst_n`` rises, with ``st_wclk_up`` and ``st_rclk_up`` at
the 9th.

In the domain's own cycles at the fastest wclk, the longest return is that of
a 10 ns pulse: the release is up to 12 core cycles (86 ns, or 75 ns in the
160 MHz grade) after the rise and the first sync mark up to 5 wclk edges after
that, 199 ns (175 ns) or 9 wclk cycles after the rise in either grade. After a
long stop the first sync mark leaves on the 4th to 7th wclk edge after the
fall, and the verify units of a read group take symbols from the 3rd to 6th
rclk edge after it, with ``st_rclk_up[p]`` high at most about 7 rclk cycles
after the fall. Each domain is therefore back in service
within 9 of its own cycles, inside the 16 that the reset tests allow after a
reset. The first frame after a wclk release is always an uncounted filler set,
since all FIFOs were cleared. Counted sets follow once the sets placed again
have been fetched.

Floorplan
---------

The outline is derived from the placed cells of the chosen log depth, and from
the data flow through the partition.

Outline
~~~~~~~

The block outline is a 1.6 to 1 rectangle W by W / 1.6. The four partitions
stand in a row along the south edge, 20 um apart with ``u_part0`` at the west
end and 10 um from each die edge, and the top's logic and its two macros fill
a strip along the north edge. So W is four partition widths and 80 um, and the
die shrinks only if the partition narrows.

The partition is sized for 56% utilization at placement, counted as standard
cells and macros over its core. Its floorplan takes the netlist's cells with
their scan flops and 8% of growth, the growth measured from the netlist to
placement at LOG_DEPTH 16 (run depth-16): 302,813 um² of cells at LOG_DEPTH 13,
and 4 x 702.83 x 136.97 = 385,067 um² of macros, so 1,228,357 um² of core. A
narrower partition is taller, while the die gets shorter, and the strip
between them must hold the top's cells (372,400 um² at placement) and its two
SRAMs (107,000 um²). We keep the strip at about the fill that routed in
release 1.0 (64%):

========= ================== ================== ================ =============
Width     Partition          Die                Strip            Strip fill
========= ================== ================== ================ =============
765 um    765 x 1,617.84 um  3,140 x 1,962.5 um 317.5 um         48%
750 um    750 x 1,648.08 um  3,080 x 1,925 um   249.5 um         63%
745 um    745 x 1,659.42 um  3,060 x 1,912.5 um 223.0 um         71%
========= ================== ================== ================ =============

We take 750 um, which leaves a die of 5.929 mm², 3.8% less than release 1.2's
6.162 mm². At LOG_DEPTH 14 (release 3.0) the same rule gives a partition of
750 x 1,670.76 um (1.253 mm², under the specification's 1.30 mm²), and the
strip, 226.8 um high in the same die, still holds the top (94.6% of the strip's
rows with the partitions counted as macros, as in release 2.0's 93.3%). At 745 um the top still placed and routed (runs/derivative-2.0.rst, "Outline"), but its
core_clk setup margin fell from 1.21 to 0.40 ns and global routing overflowed
twice as much. Each um of partition width is worth about 0.25% of the die.

A partition narrower than 765 um needs the FIFOs turned. Standing upright in a
column, as in release 1.2, each FIFO is 702.83 um wide and leaves only the
31 um strips beside it for the 100 to 180 nets that must pass it, and at
745 um global routing failed with 1,442 tracks of overflow (runs/derivative-2.0.rst, "Outline").
Turned R90, a FIFO is 136.97 um wide and 702.83 um tall, and the kit's LEF
allows it.

Partition bands
~~~~~~~~~~~~~~~

The four FIFOs stand side by side in one row across the middle of the
partition, between a north band and a south band. From west to east: FIFO 0
(R90), column A, FIFO 1 (MXR90), FIFOs 1 and 2 back to back, FIFO 2 (R90),
column B, FIFO 3 (MXR90). All of a FIFO's pins lie on one edge, so each pair's
pins face its column, where both FIFO sides and the formatters of the pair
stand with their delay cells. In both turns the write port's pins (A, core_clk)
lie north of the read port's (B, wclk), so the write side faces the north band
that writes it and the read side the south band that takes the symbols.

============ ====== ========== ========================================================= ============
Band         Rows   Size       Contents                                                  Cells (um²)
============ ====== ========== ========================================================= ============
north        172    650 um     entry, descriptor stores, logs, log match, result FIFO    164,200
                    tall       read side, north pins
column A     186    97.9 um    both sides of FIFOs 0 and 1, formatters of channels 0     22,600
                    wide       and 1, their delay cells
column B     186    97.9 um    as column A for channels 2 and 3                          22,600
                    wide
south        74     280 um     symbol output flops, read-back capture, verify units,     71,000
                    tall       result FIFO write side, read stop, south pins
============ ====== ========== ========================================================= ============

The bands are about 40% full, since the macros take the rest of the 56%. Only
53 connections pass the FIFO row from north to south, through the columns, and
the logic of the two halves crosses over FIFOs 1 and 2 on Metal5 (117 and 101
nets, ``make crossings-cqp_part``), where release 1.2's upright column had 180
passing its first FIFO. Global routing keeps 35% of Metal2 over the bands and
columns, where the cells' pins need room. Every pin edge of a FIFO lies on a
Metal2 track, since an edge 0.31 um off the grid left 0.01 um steps between
the macros' pins and the router's wires, which sign-off's DRC found (13 faults
of rule M2.b) and the router did not.

Pins
~~~~

================================ ==================================================================
Edge                             Pins
================================ ==================================================================
block north                      core_clk, wclk, rst_n, write_stop, ig_*, fr_*, dr_*, st_*, scan_*
block south, under partition p   rclk p, sig_lost[p], ws_sym of channels 4p to 4p+3, rb p symbols
partition north (199 pins)       clocks, core and wclk resets, crossing clear, placement, beats,
                                 configuration, pass and fail ports, frame start, fifo_ready, scan
partition south (82 pins)        rclk, sig_lost, ws_sym (36), rb_sym (44)
================================ ==================================================================

Each partition's south pins lie straight above the block pins they connect to.
The two SRAMs of the top stand at the north edge of the strip with their pins
facing south, the rewrite queue at the west end above partition 0 and the
bitmap at the east end above partition 3. Each blocks Metal1 to Metal4 over
its 417 or 420 um width and half the strip's height, so at the ends no
east-west wire has to pass under one. Over the channels between partitions,
333 connections passed the rewrite queue and 226 the bitmap, and global
routing overflowed under the queue. The top's north pins sit between the two
SRAMs.

Routing and power
~~~~~~~~~~~~~~~~~

The partitions route on Metal1 to Metal5. Their power grid is Metal1 rails on
the rows, horizontal Metal5 straps, and vertical TopMetal1 straps, which are the
partition's supply pins. The rails and the Metal5 straps each join the
TopMetal1 straps of their net where they cross. The Metal5 straps are 1.2 um
wide, VSS and VDD half a pitch apart at a pitch of 75.6 um (20 rows), each in
the middle of a row, which keeps them clear of the rails' via stacks. They run
over the north and south bands and across the columns between the FIFOs. A
turned FIFO's Metal4 supply pins run east to west, along Metal5, so there are
no straps over the FIFOs, and their grid is stacks of vias from the TopMetal1
straps down to those pins. The TopMetal1 straps' offset is chosen so that
every supply pin of the four FIFOs lies under a strap of its net (448 pins),
and each FIFO is fed by two straps of each net. The top's strip straps divide
the partition pitch, 77 um at 770 um. The top routes up to TopMetal1 in the
strip and the channels and adds TopMetal1 straps there. TopMetal2 straps carry the chip's
supply over the whole block and connect to the TopMetal1 straps below them.

The static drop on each rail is limited to 3% of the supply. The drops of the
two levels add along the path from TopMetal2 to a cell's rail, so the budget is
split: 2% inside a partition, from its TopMetal1 pins to its Metal1 rails, and
1% at the top, on TopMetal2 and TopMetal1 down to the partition pins. Most of
the resistance is in the fine layers of the partition, which is why it gets the
larger share. The strap pitch is set in the floorplan to meet these shares
with the workload's activity.

The 20 um channels between partitions (25 um at most) carry the top's
TopMetal1 straps and a few repeaters. No signal crosses a partition.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core_clk and wclk trunks run along the strip and reach each partition's
north pin at one latency, and each partition's tree starts there. wclk drives
16 FIFO read ports and 144 write symbol flops in four partitions from one pin,
and its trees are built to one insertion. rclk p enters partition p at its
south edge and stays in the south band, with a short tree (see "Clock
insertion and skew").

The trees are built by the tree builder from the sinks' places, with these
choices:

* Leaves drive at most 8 sinks, the kit's fanout limit, over at most 100 um,
  which a band's flip-flops fill at their density, and aim at 150 ps of slew
  at the slow corner. Sign-off holds the clock pins to 150 ps at the typical
  corner, about a third faster, so the aim leaves room for routing. Release
  1.0's leaves aimed at 92.5 ps and 60 um and drove 3.3 sinks on average, now
  about 5.
* The buffers are sg13g2_buf_4, buf_8 and buf_16, with buf_16 at the root and
  at the trunk ends, since these drive the long wires along the strip and down
  to each partition.
* The root is the clock's die pin on the north edge, over the middle of the
  strip. The trunk reaches each partition's pin in 3 levels.
* The top's own registers sit in the strip a few levels from the root, while
  a partition's registers see their edge about 1 ns after its pin. The tree
  builder balances the two, and so delays the top's registers by chains of
  single buffers: up to 10 levels on core_clk, and 9 on wclk, whose 21 sinks
  at the top sit close together. The chains are kept. They are the delay that
  the paths between the top's and the partitions' registers need for hold,
  which would otherwise take delay cells on each of several hundred data
  pins.

================== ==================== ===================== =====================
Tree               Sinks                Release 1.0 flow      This flow
                                        (buffers, levels)     (buffers, levels)
================== ==================== ===================== =====================
partition core_clk 2,510 / 2,170        1,041, 9              524, 6
partition wclk     373                  92, 7                 63, 5
partition rclk     823                  331, 6                187, 6
top core_clk       3,754                1,211, 12             869, 10
top wclk           21                   26, 13                18, 9
================== ==================== ===================== =====================

The release 1.0 flow is run base-2.0 at LOG_DEPTH 16 (2,510 partition core_clk
sinks) and this flow is run rel-2.0 at LOG_DEPTH 13 (2,170). Insertion, skew
and clock power are in "Clock insertion and skew" and in the release notes.

Cells that layout adds
----------------------

Synthesis gives 10,451 cells for a partition and 15,942 for the top at LOG_DEPTH
13, and layout adds a third to a half again. ``make census`` counts each level's
cells by the stage that added them and by class (runs/census-2.0.rst has the
tables), and every large class below was read there and traced to its cause.
In the table, base is release 1.2's flow on this RTL at LOG_DEPTH 16 (run
base-2.0), 16 is this flow at the same depth (run depth-16), and rel is the
release at LOG_DEPTH 13 (run rel-2.0). Logic counts what synthesis built, less
its own buffers, which placement takes out (679 in a partition and 1,339 at the
top in the release), and the gates that repair changed.

========================== ======== ======== ======== ======== ======== ========
Class                      Part     Part     Part     Top      Top      Top
                           base     16       rel      base     16       rel
========================== ======== ======== ======== ======== ======== ========
logic                      6,579    6,493    6,316    10,707   10,692   10,748
flip-flops                 3,698    3,698    3,358    3,764    3,764    3,764
clock gates                84       84       72       51       51       51
clock buffers              1,464    993      774      1,241    916      878
reset buffers              174      225      92       212      198      146
configuration buffers      11       11       11       39       32       61
enable buffers             762      791      492      715      660      555
data buffers               2,002    2,015    1,554    3,210    2,799    2,810
buffers behind tie cells   575      0        0        539      0        0
hold and delay cells       260      406      262      403      310      285
tie cells                  1,018    539      497      254      385      385
antenna diodes             2        4        1        796      839      855
placed                     16,629   15,259   13,429   21,931   20,646   20,538
========================== ======== ======== ======== ======== ======== ========

What made each class, and what was done:

* Tie cells. Every flip-flop of the kit has a reset pin, so each one without a
  reset gets its pin tied high: 3,292 in a partition, 2,818 at the top. One tie
  cell reached all of them, placement buffered that net like any other (575
  buffers), and repair then gave each few pins a tie of its own (1,016). The
  macros' constant pins had synthesis buffers behind their tie cells, with
  repair trees behind those. The flow now holds the tie nets through the first
  placement, takes out the buffers behind the tie cells, and gives the loads
  tie cells in groups of at most 8 by place (``flow/lib/trees.tcl``). The groups
  are kept as built, since the kit's fanout limit is 8 and a group spans a few
  rows.
* Reset and scan enable. In release 1.0 placement grew these trees while timing
  other paths, and the core reset reached ``u_read_stop.u_reset_sync`` through
  16 repair buffers in series. They are now planned buffer trees, built from
  the first placement: the loads in groups of at most 8 by halving their box,
  a buffer at the middle of each group, and so on up to the driver, with every
  leaf at one depth ("Core reset release"). The scan enable's tree takes 481
  buffers in a partition, as few as the fanout limit allows for its 3,365
  pins, and repair adds a few on its longest trunks.
* Configuration. The worst path of release 1.0's top ran from
  ``u_config.threshold`` to ``u_part0/cfg_threshold`` behind buf_1, inv_1 and
  inv_2 at about 1 ns of slew. Each configuration register that the partitions
  read now drives a trunk buffer beside it and one buffer at each partition's
  pins.
* Clock buffers. The tree builder aimed its leaves at 92.5 ps of slew at the
  registers and a 60 um cluster, so a leaf drove 3.3 sinks on average. Sign-off
  allows 150 ps at the typical corner, and the leaves now aim at 150 ps at the
  slow corner (about 100 ps at typical) over 100 um, so a leaf drives about 5.
* Outputs of the partition. The top put a buffer behind each of the 93 outputs
  of every partition (372), because the partition's model limits the load on
  its pins to that of a buf_1. The partition's output ports now have
  sg13g2_buf_4 buffers (1.2 pF), which drive the top's wires themselves.
* Data buffers. These are the fanout trees and repeaters of the data nets.
  The kit's Liberty caps every fanout at 8 and sign-off holds every pin to it,
  and the partition is 1.6 mm tall, so the nets that cross it need repeaters.
  Synthesis builds its own trees (679 buffers), which placement takes out and
  repair builds again against the real wires. Placement without its timed
  repair gave 574 more cells after routing (run untimed), so the class
  is kept as the flow builds it.
* Hold and delay cells. Most sit on the SRAM inputs (see "SRAM hold"), the
  rest on scan paths between leaves. They are fewer than the 416 a partition
  and 158 at the top that the plan budgeted for the SRAMs alone, and stay.
* Antenna diodes at the top. The partition's abstract carries no antenna
  values, so the router cannot judge the nets that cross the partition's edge,
  and a diode stands beside each of its inputs and each gate that an output
  drives. They stay until the partition's LEF carries its gate and diffusion
  areas.
* Port buffers. Sign-off wants a buffer at every port that switches (273 in a
  partition, 531 at the top), so they stay.
* Spare cells are counted apart ("Spare cells").

Spare cells
~~~~~~~~~~~

Each level carries spare cells for the metal-only ECOs that follow a release,
so that a small fix can be wired from cells already in the rows and only the
metal masks change. The layout inserts them after the first placement, spread
evenly over the logic bands that it finds from the rows and keep-outs (the
partition's four bands, the top's strip), in groups of one of each master:

=============================== =================================================
Masters                         Why
=============================== =================================================
sg13g2_nand2_1, nand2_2,        any gate, in two drive strengths
nor2_1, nor2_2
sg13g2_inv_1, inv_4,            inversions, repeaters and drive
buf_1, buf_4
sg13g2_mux2_1, mux2_2           a select that an ECO adds to a data path
sg13g2_dfrbp_1                  a register with reset
=============================== =================================================

A group's inputs all go to tie cells beside it, at most 8 inputs a tie: the
gates' to tie-high, the flip-flop's data, clock and reset to tie-low, so it
sits in reset with a still clock. Their outputs are open. No spare is a clock
sink or a scan cell, and the scan shift check names the spare flip-flops apart
from the chains. The cells, their ties and nets are held against repair, and
the clock and final steps check that each is there as inserted. They make up
1.25% of the cells at insertion, about 1% of the final count: 150 cells and 54
ties in a partition, 222 and 81 at the top. They are counted apart from the
design's cells, and *Integration notes* lists where they stand.

Release 2.1 wires its clear register from seven spares of the top, two groups
that stand beside the ingress's configuration registers and the flag. A used
spare stays a spare by name and keeps its marks, and the layout checks its pins
against the ECO's mapping in place of its ties. Its ties stay, with fewer loads
or none.

Budgets
-------

Sustained write and ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 44 MHz a set lasts 140 / 44 MHz = 3.18 us, which is 445.45 core cycles in
the 140 MHz grade. In the 160 MHz grade it lasts 140 / 50 MHz = 2.80 us, which
is 448 core cycles. With every slot full, a set needs 8 pair answers of 33
beats, 264 beats, so the ingress is busy 264 / 445.45 = 593 per mille, or
264 / 448 = 589 per mille in the 160 MHz grade, against the 625 per mille
(5 of 8 cycles) allowed. The 14 beats a set left below the limit carry
configuration and slot commands. A slower wclk lowers the figure.

The answers for set n+2 must be in the FIFOs before set n+2 starts, one set
after the requests go out. From the count of set n reaching the core (3
cycles), the first request takes 2 cycles, the last beat needs about 2 cycles
to be written and counted, and the CQ count needs about 4 wclk cycles (13 core
cycles) to become ``fifo_ready`` at the frame timer. That leaves 425 core
cycles from the first request to the last beat (428 in the 160 MHz grade), of
which 264 carry data. The buffer manager's latency, its gaps, other packets and
any open stall (at most 36 cycles) must fit in the remaining 161 cycles
(1.15 us), or 164 cycles (1.025 us) in the 160 MHz grade, or the set is
written as filler and the bandwidth is lost.

Write FIFO occupancy
~~~~~~~~~~~~~~~~~~~~

The entry writes only sets that are in the descriptor store, and the store
holds two sets per channel. A set leaves the store when it counts as written,
which is after the formatter has read all of its words. A channel carries one
slot per set, at most 33 words (the descriptor and 32 data words). So a FIFO
holds at most 2 x 33 = 66 words of 256, and the write address cannot overtake
the read address. This is why the core needs no read pointer back
from wclk, and why fetch requests need no back-pressure. Uncounted filler sets
read nothing and add nothing, because a set leaves the store only after a
counted write.

Rewrite queue occupancy
~~~~~~~~~~~~~~~~~~~~~~~

Let Q be the number of queued rewrites and U the number of units held. Each
change keeps Q + U at or below 256:

========================================= =========== =========== ===============
Event                                     Change of Q Change of U Change of Q + U
========================================= =========== =========== ===============
new CQ placed, only while Q + U < 256     0           +1          +1
fail of attempt 0 or 1 queued             +1          -1          0
rewrite placed from the queue             -1          +1          0
pass, write error or drop                 0           -1          -1
========================================= =========== =========== ===============

A queue entry is made only by turning a unit into one, so Q never exceeds 256.
The SRAM alone holds 256 entries, so a fail always finds room whatever the
window holds.

In normal operation U is the number of CQs in flight, about 16 channels times
the sets from placement to read-back. With a write-to-read distance of 5 sets,
that is about 16 x (2 + 5 + 1) = 128 units, so the rule does not bind. At
LOG_DEPTH 14 the logs and stores can hold 16 x 16 = 256 CQs, as many as the
queue, and at 16 they could hold 288, more than the queue. The rule matters there, and at any depth
once the queue already holds rewrites.

Example: the read-back is lost on all four groups for 40 sets. No result
arrives, so nothing passes. New CQs are placed until Q + U reaches 256, then
new CQs stop. From the 14th set after the loss (LOG_DEPTH 14), each written set
ages its 16 oldest entries, one a channel, and these fails enter the queue, each in place of its unit. Once
they are eligible (after the distance) they are placed again from the window,
so rewrites keep flowing while no new CQ is placed. A CQ that ages out a third
time becomes a write error and frees its unit. Nothing is ever dropped for
lack of room. When the signal returns, passes free units and new CQs resume.

Log coverage
~~~~~~~~~~~~

An entry of set m enters the log when set m counts as written and ages when set
m + LOG_DEPTH does, so it waits LOG_DEPTH set times (44.5 us at 44 MHz and
39.2 us at 50 MHz, at LOG_DEPTH 14). If the read head trails the write head by
d sets, the frame of set m has been read d sets after it counted as written,
and its result reaches the log match after the read-back latency L (the PHY,
the status symbols, the crossing and the wait at the head of the result FIFO).
It is in time when d + L / T_set < LOG_DEPTH. We keep one set of margin for the
crossing of the completed-set count and for read frames drifting against write
sets. So LOG_DEPTH sets cover a write-to-read distance of LOG_DEPTH - 1 sets
less the read-back latency, 13 sets less L at LOG_DEPTH 14. A CQ read later
than that fails as aged and is rewritten, so a deeper head distance costs
throughput, not correctness.

Open wait
~~~~~~~~~

An open of a closed slot waits until no CQ of the old generation is left
outstanding. The buffer manager closes a slot before it opens it again, so we
count the longest wait from the close, and an open sent later waits less. The
figures assume that the tape runs and that every set is counted.

Fetching from the slot stops at the close. The set being placed at that moment
can still hold new CQs of the slot in the channels placed before the close, and
a rewrite of it, because eligibility was taken the cycle before placement
started. That set is the last one to carry the slot, and it counts as written
at most two set times after the close. Its CQs then sit in the logs. Each one
resolves at its read-back, d sets after it was written (d is the write-to-read
distance) plus the read-back latency L. If no result comes, the entry fails as
aged LOG_DEPTH sets after it was written, and the fail is dropped because the
slot is not open. Log coverage keeps d + L / T_set below LOG_DEPTH, so aging is
the later of the two and the logs are empty LOG_DEPTH + 2 set times after the
close. Results in flight belong to these entries and end with them.

The rewrite distance does not come in. A fail after the close is dropped, not
queued, and queued rewrites of the slot are dropped without waiting for their
earliest set. A long queue still costs time, though. Held entries are dropped
one a cycle, but the SRAM part refills the window one entry every 3 cycles, so
a queue of 255 rewrites of the slot (the last placed CQ holds the 256th unit)
drains in about 32 + 3 x 223 = 700 core cycles, 1.6 set times. No new set is
placed while the window is short of entries, so the set due after the close can
miss its fetch time and be written as filler. That moves the written count, and
with it the aging, one set later.

After the last entry ages the rest is short. The written count crosses into
core_clk and the logs age within about 5 cycles. A partition has at most four
aged entries of one set, one per channel, and each leaves within 7 cycles. The
arbiter drops the last one 2 cycles after its take, the open starts 6 cycles
later and the slot opens 34 cycles after the start. That is about 75 core
cycles, and we allow 100 (0.71 us, or 0.63 us in the 160 MHz grade, 0.22 set
times).

So the longest wait is LOG_DEPTH + 2 set times plus 100 core cycles, and one
set more when a long queue of the slot's rewrites has to drain:

========= =================== ========= ========= ================= ========= =========
LOG_DEPTH Longest wait (sets) At 44 MHz At 50 MHz With a long queue At 44 MHz At 50 MHz
========= =================== ========= ========= ================= ========= =========
12        14.2                45.3 us   39.8 us   15.2              48.4 us   42.6 us
13        15.2                48.4 us   42.6 us   16.2              51.6 us   45.4 us
14        16.2                51.6 us   45.4 us   17.2              54.7 us   48.2 us
16        18.2                58.0 us   51.0 us   19.2              61.2 us   53.8 us
24        26.2                83.4 us   73.4 us   27.2              86.6 us   76.2 us
========= =================== ========= ========= ================= ========= =========

The columns at 44 MHz hold for the 140 MHz grade and those at 50 MHz for the
160 MHz grade.

In normal running every CQ is read back, and the wait is about 2 + d sets plus
L, which is 7 sets (22.3 us at 44 MHz, 19.6 us at 50 MHz) at the 5-set
distance of the queue example above.
A slower wclk stretches each set, to 7.0 us at 20 MHz. A write stop adds its own
length, because cut sets are neither written nor aged until they are placed
again, and so does every set written as filler because answers came late. An
open of another slot that starts first adds up to 36 cycles.

Result FIFO
~~~~~~~~~~~

A channel gives at most one result per frame, so a partition gets at most four
results per set. A result waits at the head only for the fails of the entries
it skips, at most 15, and the arbiter takes a fail from each partition at
least every 4 cycles. So the head leaves within about 60 cycles, and four
results need at most 240 of the 445 cycles of a set (448 in the 160 MHz
grade). Seven entries hold a set's four results with three to spare.

Result to bitmap
~~~~~~~~~~~~~~~~

The top decides a grant from the partitions' flop outputs and registers it,
and the partition pops the pass at the end of the cycle in which the grant is
high. Port A samples the word one edge after the pop, the read data is
registered at the next edge, and S4 merges and writes port B directly, so a
pass reaches the bitmap 3 core cycles after it leaves its partition's FIFO,
against the 8 allowed, with no stall once granted. An assertion in the
residency unit checks this. Skips are resolved before the grant and do not
count against it.

Seen from the ports, the result of the CQ that completes a data set takes the
path below to ``dr_valid``. R0 is the rclk edge that samples its fourth status
symbol, and C1 is the first core_clk edge after R3.

========= ======================================================================
Edge      Work
========= ======================================================================
R0        the verify unit's input register takes the fourth status symbol
R1        the frame is done: result valid, result held
R2        the channel pick moves it into the staging register
R3        it is written into the slot at the write pointer, and the Gray write
          pointer moves on
C1        first synchronizer flop, 0 to 1 core cycle after R3 (one more if it
          goes metastable)
C2        second synchronizer flop
C3        head register of the result FIFO
C4        the log match registers its comparison with the log entry
C5        ``pass_valid``
C6        the top decides and registers the grant
C7        pop, when the pass leaves the result FIFO
C10       bitmap write, 3 edges after the pop
C11       the verified count reaches 512 and ``dr_valid`` is driven
========= ======================================================================

From R3 to C11 there are 10 core cycles plus the 0 to 1 before C1, and R0 to R3
is 3 rclk cycles. Contention adds whole cycles before C7 only. The sums are the
figures in *Interface*, "Release latency". Note that the bitmap write comes 8
core cycles after the result has crossed into core_clk (C2), so if the limit of
8 were counted from the crossing rather than from the pop, it would be met with
no cycle to spare.

SRAM hold
~~~~~~~~~

At the slow corner the macros want 0.9 to 1.1 ns of hold on their inputs at
ordinary slews (data 1.03 to 1.09 ns, address up to 1.02 ns), and more at slow
slews, while a flip-flop launches in well under that. Each driven macro input
therefore gets two delay cells (``sg13g2_dlygate4sd3_1``, 0.54 to 0.7 ns each
at the slow corner), and the inputs are driven with sharp edges. The driven
inputs are:

=================== ========================================= ======
Macro               Inputs                                    Count
=================== ========================================= ======
write FIFO          A: MEN, WEN, ADDR 8, DIN 32. B: MEN, REN,   52 x 16
                    ADDR 8
rewrite queue       MEN, WEN, REN, ADDR 8, DIN 32             43
residency bitmap    A: MEN, REN, ADDR 8. B: MEN, WEN, ADDR 8,  36
                    DIN 16
total                                                         911
=================== ========================================= ======

That is about 1,820 delay cells, 416 in each partition (placed in the columns
beside the pins) and 158 at the top. Hold is also checked at the fast
corner, where the macros want about 0.5 to 0.65 ns.

The layout needs fewer: 262 hold and delay cells in a partition and 285 at the
top, the top's including the paths between its registers and the partitions'
(run rel-2.0). Two other fixes were weighed. A macro clock taken earlier in the
tree would lend its inputs hold, but the skew it may take is what the tree
leaves of the 0.8 ns target, about 0.25 ns against the 0.9 ns needed, and it
would take the same from the write paths and from the recovery budget of
"Core reset release". Inputs launched from falling-edge registers would meet
hold with half a cycle, but at one register a pin, 52 more flip-flops a FIFO,
which is more area than the delay cells. So the SRAM inputs keep their delay
cells.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 5.1 ns of insertion on core_clk and wclk with 0.8 ns of skew,
and 3.0 ns on rclk with 0.6 ns of skew, and at 160 MHz 4.4 ns and 0.7 ns, and
2.6 ns and 0.5 ns ("Clock trees at 160 MHz"). ``make clock-report`` measures
them on the routed block, from each pin to every register clock pin, the
partitions' included (slow corner):

========= ================ ================ ================ ================ ================
Clock     Release 1.2      Release 2.0      Release 3.0      Release 3.1      Sinks in
          (insertion /     (rel-2.0)        (rel-3.0)        (rel-3.1)        release 3.1
          skew)
========= ================ ================ ================ ================ ================
core_clk  2.304 / 0.577 ns 1.884 / 0.571 ns 1.989 / 0.445 ns 1.947 / 0.564 ns 12,877
wclk      1.769 / 0.453 ns 1.783 / 0.467 ns 1.754 / 0.507 ns 1.805 / 0.516 ns 1,509
rclk p    1.016 / 0.079 ns 1.006 / 0.142 ns 1.015 / 0.130 ns 1.069 / 0.075 ns 823
========= ================ ================ ================ ================ ================

In release 2.0 core_clk's latest sink was the reset synchronizer itself, which
is delayed on purpose ("Core reset release"); in release 3.1 it is a flop of
the ingress's skid buffer, and wclk's latest is the write reset synchronizer,
which is delayed only until it takes its edge with the top's other wclk
registers. Release 1.2 had 13,782 core_clk sinks at LOG_DEPTH 16 and
release 2.0 12,430 at 13.

The north ports are timed from the mean arrival of core_clk at their
registers, so the core_clk insertion itself does not load them. Inputs have
7.14 - 3.2 - 0.21 = 3.73 ns, which leaves about 3.4 ns from the pin to the
first flip-flop after its setup. In the 160 MHz grade they have
6.25 - 3.2 - 0.21 = 2.84 ns, about 2.5 ns to the flip-flop. Outputs have
7.14 - 2.9 - 0.21 = 4.03 ns, or 6.25 - 2.9 - 0.21 = 3.14 ns in the 160 MHz
grade, for the clock-to-output delay and the wire to the pin, which is why
every output comes straight from a flip-flop.

The south ports are timed at the clock pin, so insertion counts. For
``ws_sym`` the wclk insertion, the clock-to-output delay and the wire must stay
within 22.72 - 9.1 - 0.5 = 13.1 ns at the slow corner, or 20 - 9.1 - 0.5 =
10.4 ns in the 160 MHz grade, and be at least 1.05 ns at the fast corner. The
trunk from the north pin to the south bands gives that minimum with room. The
output flip-flops of all 16 channels sit on one wclk tree level, so the
symbols leave together.

Read-back data may change 2.0 ns after rclk at the pin. The capture flip-flop
in the south band sees its clock after the rclk insertion L and the data after
2.0 ns plus the pin-to-flop delay (about 0.1 ns). With 5% derating and 50 ps of
hold uncertainty, hold needs 1.05 L below about 2.05 ns, so L at most 1.95 ns
at the slow corner. We build the rclk tree near 1.5 ns and treat 1.8 ns as its
limit. A 3.0 ns tree would fail by about 1.1 ns and need delay on all 44 inputs
of the partition. Setup is easy: data is valid 11.4 ns after rclk, which leaves
more than 10 ns of a 22.72 ns period and more than 8 ns of a 20 ns period.
Note that the partition's timing run counts these inputs from its register
clock and cannot show this hold problem. Only the top's flat timing does.

Core reset release
~~~~~~~~~~~~~~~~~~

``core_rst_n`` is released by one synchronizer at the top and must reach every
core flip-flop of the top and the four partitions within one core cycle
(7.14 ns, or 6.25 ns in the 160 MHz grade), at the recovery check of the next
edge. Removal must hold at the fast corner at the same edge, also where the
clock reaches the partitions with 5 ns of insertion.

The release runs on a planned buffer tree with no register stage, so every
reset keeps the release edges of *Interface*. From ``u_core_reset.stage2`` it
passes the scan-mode gate and a tree of 3 levels to the top's 918 reset pins
and the four partitions' ``core_rst_n`` pins, then a tree of 2 levels in the
partition to its 176 reset pins. Each level groups at most 8 loads by place,
with its buffer at their middle, and the branch nets are held against repair,
so no chain of buffers is left for repair to build. The longest release, to
the read stop flag of ``u_part0``, takes 2.9 ns at the slow corner. The write
reset (``wclk_rst_n``, 81 pins in each partition) and the rclk reset inside
the partition are built the same way.

Suppose the synchronizer were clocked near the root. The partitions' registers
see the same edge after the trunk into the partition and the partition's own
tree, about 1 ns at the slow corner today and possibly far more. The release
would then reach their reset pins before their edge of the same cycle, and
removal would fail by what the trunk adds. We therefore take the
synchronizer's clock from the trunk's net into the nearest partition's clock
pin (``u_part2``), so that its edge moves with any insertion of the trunk, and
delay it from there until the release holds removal and hold with 0.1 ns at
the fast corner on the built trees, and until its edge comes no earlier than
that of any other top register of the clock, so that it adds no skew to the
tree. The hop of the scan chain from the synchronizer into the next flop's
scan input is no part of the release and is left to hold repair. The core
synchronizer takes 12 buffers (1.92 ns at the slow corner, against 1.87 ns
for the earliest top register, with 0.51 ns of removal slack at the fast
corner). The write reset synchronizer takes wclk the same way (9 buffers).

For recovery, the release then leaves at 2.3 ns at the slow corner and must
reach every register before its next edge, the earliest of which comes 1.3 ns
after the pin (the insertion less the skew, "Clock insertion and skew"). That
leaves 7.14 + 1.3 - 2.3 - 0.21 - 0.3 (recovery) = 5.6 ns for the tree, and
6.25 + 1.3 - 2.3 - 0.21 - 0.3 = 4.7 ns in the 160 MHz grade. The tree takes
2.9 ns.

``make removal-5ns`` times the top flat at the fast corner with the trunk's
last cell into each partition slowed until the partition's latest register
sees its clock 5.0 ns late, while the top's other registers keep their
arrivals. The synchronizers move with their partition's trunk. It fails if
removal or recovery misses anywhere, and ``make test-removal-5ns`` clocks the
core synchronizer from the core_clk port and must see removal fail. Figures of
the release (run rel-2.0), the worst over the top and the four partitions:

================== ============ ============ ============ ============ ============
Release            Recovery,    Removal,     Removal,     Removal,     Root-clocked,
                   slow         slow         fast         fast, 5 ns   fast, 5 ns
================== ============ ============ ============ ============ ============
core_clk           +2.966 ns    +1.474 ns    +0.545 ns    +0.570 ns    -4.143 ns
wclk               +4.442 ns    +0.891 ns    +0.298 ns    +0.611 ns    not run
================== ============ ============ ============ ============ ============

The rclk reset stays in the partition's south band, behind the same rclk pin
as the registers that it releases, so a longer rclk tree moves both ends.

Summary
~~~~~~~

============================== ===================================== ==========================
Item                           Planned                               Limit
============================== ===================================== ==========================
ingress busy                   593 per mille, 589 at 160 MHz         625 per mille
write FIFO occupancy           66 words                              256 words
rewrite queue                  Q + U at most 256                     256 entries
log coverage                   13 sets less L                        LOG_DEPTH 12 to 24
open wait after a close        2 + d sets plus L, 7 sets at d = 5    17.2 sets at LOG_DEPTH 14
result to bitmap               3 core cycles after the pop           8 core cycles
core reset release             2.9 ns tree, one cycle                7.14 ns, 6.25 ns at 160 MHz
rclk insertion                 about 1.5 ns                          1.8 ns (hold at the pin)
core_clk and wclk insertion    1.95 and 1.81 ns at the slow corner   5.1 ns, 0.8 ns skew (4.4, 0.7)
back in service                9 cycles at most                      16 cycles
static drop                    2% partition, 1% top                  3% per rail
partition                      750 x 1,670.76 um, 56.1% at placement 56% at start
block outline                  3,080 x 1,925 um                      1.6 to 1
============================== ===================================== ==========================

Speed grade
-----------

Release 3.0 lays both levels out again for a faster drive: core_clk at
160 MHz (6.25 ns) with wclk and every rclk at up to 50 MHz (20 ns), 3.2 core
cycles a write cycle and 800 MB/s over the 16 channels. The units, memories,
ports and function stay those of release 2.1, and the same layout is also
signed off at 140 MHz against the specification's mission limits. The
constraints take the grade from ``GRADE`` (constraints/grade.tcl), so both
grades come from one set of SDC files.

What changes with the grade and what does not:

* The periods, and a transition limit of 1.0 ns on every net in every mode.
  The SRAM pins keep their own Liberty limit of 0.595 ns at the slow corner
  (0.38 ns at the fast one), which the flow's repair reads from the Liberty.
* The port budgets stay as they are (``ig_*`` 3.2 ns in and 2.9 ns out,
  ``fr_*``, ``dr_*`` and ``st_*`` 2.9 ns, ``ws_*`` -1.0 to 9.1 ns and ``rb*``
  2.0 to 11.4 ns at the pin). They are the buffer manager's and the PHYs'
  own times, and no faster parts come with the grade. At 6.25 ns the ingress
  inputs keep 6.25 - 3.2 = 3.05 ns inside the block.
* The uncertainties, cell ceilings, IR drop, routing layers, outline and
  throughput goals are those of 140 MHz. The crossing bound is 6.0 ns in both
  grades, under one core_clk period of either.
* Every count of cycles stays, since none gives less time at 160 MHz than
  *Interface* promises ("Speed grades and time figures" there lists them all).
  The RTL changed only in ``LOG_DEPTH`` ("Sizing").

SRAM read paths
~~~~~~~~~~~~~~~

The grade is set by the SRAM reads. At the slow corner the kit's Liberty gives
these macros a clock-to-output of 5.2 to 5.35 ns at 0.19 ns of clock slew and
10 fF, and the sign-off's 5% late derate brings that to 5.4 to 5.6 ns, 5.7 to
5.85 ns at the table's edge. At 6.25 ns a core_clk read keeps about 0.4 ns
after 0.21 ns of uncertainty and the capture register's setup, and that must
also cover any skew between the macro's clock pin and the register's. A read
over two cycles would be a pipeline change, so every read stays one cycle,
with the capture register straight behind the macro's data output.

Each read pair gets a skew budget of 0.2 ns: the capture register may see its
clock at most 0.2 ns before the macro does. A register clocked later helps
the read but takes the same from the path that it launches, and a macro
clocked earlier costs setup at its own inputs (enable setup is up to about
0.6 ns at ordinary slews and 0.97 ns at the table's edge), so neither is
taken on purpose. ``make sram-reads`` times every read port flat at both
levels and both grades, and fails a core_clk pair over its budget.

A path that did not close at placement would be mended in this order: put the
capture register beside the macro with nothing in between, then move the
macro's or the register's clock within the pair's budget, counting the macro
inputs' setup and the register's own paths (and deriving "Core reset release"
again if the tree changes), and only then change the RTL. No read needed any
of it. Figures of the release run rel-3.1, slow corner, flat with the
partitions (the wclk reads are each partition's worst over its four FIFOs):

================== ======== =================== ========== ======== ============= ========= =========
Read               Port     Capture register    Between    Access   Clock at      Slack at  Slack at
                                                                    macro, reg    placement sign-off
================== ======== =================== ========== ======== ============= ========= =========
residency bitmap   A,       ``read_q``          nothing    5.371 ns 1.713,        +0.363 ns +0.549 ns
(stage S3)         core_clk                                         1.948 ns
rewrite queue      A,       ``read_entry``      nothing    5.435 ns 1.747,        +0.310 ns +0.404 ns
                   core_clk                                         1.963 ns
write FIFO         B, wclk  formatter ``word``  a buffer   5.597 ns 1.444,        +12.807   +12.887
                                                and two             1.632 ns      ns        ns
                                                gates
================== ======== =================== ========== ======== ============= ========= =========

Access is the derated clock-to-output at the pin's real load and input slew,
and the clocks are the mean arrivals at the macro's pin and at the worst
capture register, so every pair sees the register's clock 0.16 to 0.24 ns after
the macro's, which helps the read. Placement times the placed DEF with ideal
clocks (``make sram-reads-placed``), and the sign-off column times the routed
block flat on the sign-off's own extraction of the grade's runs (``make
sram-reads-signoff``). The write FIFO row is the worst of the 16 FIFOs,
``u_fifo1`` of each partition. At 140 MHz the two core_clk reads keep +1.439 ns
and +1.294 ns.

Clock trees at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~

The specification's targets (5.1 ns of insertion and 0.8 ns of skew on
core_clk and wclk, 3.0 ns and 0.6 ns on rclk) were set for 7.14 ns, where 0.8 ns
is 11% of the period. At 6.25 ns the same skew would be 13%. We keep each
target's share of its period, so at 160 MHz the targets are 4.4 ns and 0.7 ns
on core_clk (0.875 times 5.1 and 0.8, rounded down), 4.4 ns and 0.7 ns on
wclk (20 / 22.72 = 0.88), and 2.6 ns and 0.5 ns on rclk. ``make clock-report``
holds the layout to these at 160 MHz and to the specification's at 140 MHz,
and judges the clock-tree slew against the constraints' 1.0 ns. The
insertion stays far under either set (figures in "Clock insertion and skew").
The 5 ns of partition insertion against which removal must hold is the
specification's and stays for both grades.

Transition limit
~~~~~~~~~~~~~~~~

The first layout at 6.25 ns met setup and hold but left 52 pins over 1.0 ns,
on nets that the flow itself plans or holds. Each cause and its fix
(runs/closure-3.0.rst):

* A reset tree's leaf had grouped the frame timer's flops with two partitions'
  ``wclk_rst_n`` pins, 1.8 mm apart (1.83 ns). Leaf groups of the reset and
  scan enable trees, and tie groups, now keep their loads within 200 um.
* The scan enable branches and the trunks to the partitions' configuration
  pins were held against repair for good. They are freed once the clock
  trees stand. The reset trees stay held, because repair strings buffers in
  series on them and the release must reach every register within a cycle.
* Case analysis holds ``scan_en`` and ``scan_mode`` constant in the flow, so
  the timer gave their nets no transition, while the sign-off judges them.
  The top's repair and its count of what is left run with both freed.
* The sign-off's extraction reads long nets up to 11% slower than the
  router's, so the top's flow holds every net to 0.85 ns.

Judged at each stage
~~~~~~~~~~~~~~~~~~~~

Worst setup slack of core_clk at the slow corner in the layout's own timing,
with scan flops, clock gates, OCV and uncertainty in, and the sign-off's slack
of the grade's configuration (release run rel-3.1). Before the tree it should
lie within 5% of 6.25 ns (0.31 ns). The partition's -0.493 ns does not, since
the Metal5 straps came in (release 3.0 had -0.260 ns), and the tree stage
recovers it. The top's sign-off figure is the rewrite queue's read.

============ =========== =========== ============= =========== ===========
Level        Placement   Clock tree  Global route  Routed ECO  Sign-off
============ =========== =========== ============= =========== ===========
partition    -0.493 ns   +0.269 ns   +0.362 ns     +0.428 ns   +0.522 ns
top          +0.245 ns   +0.406 ns   +0.389 ns     +0.420 ns   +0.428 ns
============ =========== =========== ============= =========== ===========

Partition abstract with antenna values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads the partition through its abstract, and until release 2.1 that
gave no antenna values, so the top placed a diode beside each north pin of
each partition and beside each top gate that a north output drives (855 in
release 2.0, 823 at LOG_DEPTH 14). The views step now writes each pin's values
from the routed nets: ANTENNAGATEAREA (the gates that an input reaches),
ANTENNADIFFAREA (drivers and diodes on the net) and ANTENNAPARTIALMETALAREA
for each layer (all metal connected to the pin). The top's antenna repair
then counts what the partition holds, and places 23 diodes where it
finds a need (6 in release 3.0). The stricter antenna deck still passes on the top's GDS.

Sizing
------

``LOG_DEPTH`` in ``cqp_pkg`` sets the size of the block, and it is never
overridden at an instance, so the hardened partition and its RTL always agree.
The planned size is about 78,000 placed cells for the four partitions and the
top together, and we take the depth within 12 to 16 whose placed total lies
nearest. The rewrite queue's rule (see "Rewrite queue occupancy") was derived
for depths up to 16, so no deeper log is taken to reach a count. Placed cells
are those of the routed level after the ECO stage, less fill, macros and the
spare cells with their ties.

We laid both levels out at four depths with the fan-out of "Cells that layout
adds" in place (runs depth-12 to depth-16 in runs/):

========= ================ ============= ================ ==========
LOG_DEPTH Partition        Top           All levels       Against
                                                          78,000
========= ================ ============= ================ ==========
12        13,743           20,380        75,352           -3.4%
13        14,123           20,769        77,261           -0.9%
14        14,693           20,850        79,622           +2.1%
16        15,259           20,646        81,682           +4.7%
========= ================ ============= ================ ==========

A step of the log adds about 380 placed cells to a partition (13 flip-flops
per channel and their read multiplexers) and almost nothing to the top, so
about 1,600 to the block. The runs at 12 and 16 still counted 10% of
placement growth in the partition's outline and the others 8%, which is why
the steps are uneven. We set LOG_DEPTH to 13, which lies 0.9% under the planned
size, for release 2.0 ("Outline" below), and the bench passes at every depth
from 12 to 24.

The outline was then derived for LOG_DEPTH 13 (see "Outline"), and with the
FIFOs turned the partition places fewer cells, since its wires are shorter:
release 2.0 held 13,429 placed cells in a partition and 20,538 at the top,
74,254 for the block, 4.8% under the planned size, with 822 spare cells and
their 297 ties counted apart.

Release 3.0 placed the block at both depths again, at 160 MHz and with the
final flow of the release, in which the top no longer places diodes by rule at
the partitions' pins ("Speed grade"). Placed cells as above, spares and their
ties apart, and in brackets also without the tie cells that hold constant
inputs (runs/rel-3.0.rst):

========= ================ ============= ==================== ==========
LOG_DEPTH Partition        Top           All levels           Against
                                                              78,000
========= ================ ============= ==================== ==========
13        13,903 (13,406)  21,253        76,865 (74,489)      -1.5%
14        14,393 (13,882)  20,956        78,528 (76,096)      +0.7%
========= ================ ============= ==================== ==========

At placement, before the trees and repair, the totals are 70,945 at 13 and
72,506 at 14. LOG_DEPTH 14 lies nearer the planned size by either count, so
release 3.0 takes it. The partition's turned outline holds it: 56.1% at
placement against the 56% start, where 13 gave 55.8%. The logs then cover a
write-to-read head distance of 13 sets less the read-back latency.

Release 1.0 held 87,282 placed cells at LOG_DEPTH 16, and this plan then
corrected the planned size to about 87,300 instead of cutting the log. That
count carried avoidable overhead, which "Cells that layout adds" takes out, so
the planned 78,000 now stands.

The top holds more cells than its estimate of 14,000, for reasons that the log
depth does not touch. By unit, synthesized and placed (release run rel-2.0):

=============================== ========= ============ ========= ==========================================
Unit                            Estimate  Synthesized  Placed    Reason
=============================== ========= ============ ========= ==========================================
rewrite queue and fail arbiter  1,800     8,539        7,803     32 entries held in flip-flops, so that
                                                                 each channel of a set chooses among the
                                                                 16 oldest that the channels before it
                                                                 left, with their flags a cycle ahead
ingress                         2,000     2,137        1,931     as estimated
slots                           1,500     1,868        1,850     eight slots with their counts and states
placement                       3,500     1,658        1,553     smaller than estimated
residency                       2,500     955          930       smaller than estimated
configuration and status        1,500     70           69        only four registers and the status flops
frame timer                     400       59           58        smaller than estimated
write stop, resets and misc     1,400     658          315       flops and gates of the flushes
layout                          -         -            6,029     see "Cells that layout adds"
total                           14,000    15,944       20,538
=============================== ========= ============ ========= ==========================================

The rewrite queue alone is 6,700 cells over its estimate, because the
estimate counted a window of 16 entries chosen from once a set, while 16
channels choose from it within the cycles of one placement. The
other units together come to 5,400 cells, well under their 12,200.
