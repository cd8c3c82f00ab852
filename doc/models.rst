Protocol models
===============

The verify, rewrite and release protocol and the residency read-modify-write
are the parts of this block where requests meet, so both are model-checked
in Murphi. ``model/protocol.m`` holds the messages between placement, the
partitions' logs, the fail arbiter, the rewrite queue and the data-set slots.
``model/residency.m`` holds the residency pipeline and the slot control cycle
by cycle, at the timing of the RTL. Both are as small as they can be while
requests still collide, and both run with Rumur (Debian package ``rumur``),
whose generated C is compiled with ``-O2 -mcx16`` and run on four threads
unless ``MODEL_THREADS`` says otherwise:

.. code-block:: sh

   make model             # both models, each must finish within 300 s
   make model-variants    # each fix switched off, each must fail as listed

Neither runs in CI. Logs go to ``build/model/``. A model that does not finish,
reports an error or prints no summary fails the target. Rumur counts a cover
that is never hit as an error, so the covers of the residency model show that
the cases its checks are meant for do occur.

In both models a message or operation that the receiving state does not expect
stops the run with an assertion, and every idle field (an empty log entry,
an idle pipeline stage) is undefined so that it does not multiply the states.

Protocol model
--------------

Two channels write the CQs of two data-set slots. Each channel is its own
partition with its own log and fail register, and a rewrite goes to the other
channel (offset 1). One rule fires per event, in any order:

============================ ====================================================
Rule                         What it does
============================ ====================================================
set written                  the oldest placed set counts as written: its full
                             frames go onto the tape, every log entry of set
                             n - LOG_DEPTH or earlier fails as aged
log push and place           the written set's full slots enter the logs and set
                             n + 2 is placed, channel 0 first (rewrite, else new
                             CQ if a unit is free, else empty)
read back                    the oldest frame on a channel's tape gives a good
                             result, a result over the C1 threshold, or nothing
                             (bad CRC, or not read); a result is resolved against
                             the log as the interface specification's table says
take fail                    the arbiter takes the oldest failed entry: drop if
                             the slot is not open or the generation differs,
                             write error at attempt 2, else into the queue
drop closed rewrite          a queued rewrite of a slot that is not open leaves
write stop                   every placed set not yet written is cut and gets new
                             set numbers; the set in progress may have reached
                             the tape whole (a torn set)
signal loss                  every frame of a channel not yet read is lost
open, close                  buffer manager commands, at any time: an open of a
                             closed slot waits until its old generation has
                             resolved, a second open folds into the waiting one
                             and a close while it waits changes nothing
============================ ====================================================

A pass goes straight into the bitmap here. The pipeline that does this is the
second model's subject.

=============================== ======= ============================================
Size                            Value   Why
=============================== ======= ============================================
channels (partitions)           2       a rewrite leaves its channel
data-set slots                  2       fetch order, one slot closing while another
                                        runs
CQs per data set                2       release needs more than one pass
generations                     2       an open changes the generation
LOG_DEPTH                       2       aging and skipping both reach an older entry
queue entries (units)           2       two rewrites for one target channel
frames on the tape per channel  3       two logged sets and one torn set
distance                        3       a rewrite can be ineligible at placement
=============================== ======= ============================================

Set numbers are kept as their distance from the next set to place, so that a
run of sets does not repeat one state at every count. The model asserts that
no live set number lies more than 7 sets back, which stands for the RTL's
comparison over half of the 10-bit range.

Checks of the protocol model:

=================================== ==============================================
Check                               Meaning
=================================== ==============================================
no lost CQ                          every outstanding CQ of an open or closing slot
                                    has exactly one copy in a placed set, a log or
                                    the queue, and every other CQ has none
outstanding count                   a slot's outstanding count equals its copies
units                               the unit count equals the CQs placed and not
                                    yet resolved or queued
no double count                     the verified count equals the bits set, and a
                                    second pass of a verified CQ is an error
early release                       at release every CQ verified from a read-back
                                    of its current copy
rewrite order                       a rewrite never leaves ahead of an older one
                                    for the same target channel
reopen                              a slot opens only when no copy of its old
                                    generation is left
write error                         a write error names a CQ of the current
                                    generation of an open slot
waiting open                        an open waits only in a closed slot
every slot can drain (liveness)     from every state, all slots can become free
writing goes on (liveness)          from every state, another set can be written
=================================== ==============================================

Rumur also reports a state from which no rule changes anything (deadlock).
Five covers must each be hit: an open that waits for the old generation, a
second open that folds into it, a close ignored while it waits, a waiting open
carried out, and a fail of attempt 2 dropped because its slot was closed.

A fail of an old generation never reaches the arbiter in this model, because
the reopen check holds a slot closed until no copy of its generation is left.
The arbiter's drop covers it anyway, as the RTL's does.

Residency model
---------------

Two partitions present passes to one data-set slot, whose bitmap is two words
of two bits. Partition p passes the CQs of bit p, so a merged operation can
carry both bits of a word. One rule is one rising edge of core_clk. The model
keeps the registers of ``cqp_residency`` and the slot's registers of
``cqp_slots`` and moves them as the RTL does, at the timing given in *CQ
rewrite placement unit: plan*, "Residency and release":

====================== ==========================================================
Part                   As modelled
====================== ==========================================================
grant                  decided from the heads that are valid and not granted in
                       this cycle, held from the start of an open until the slot
                       is open, registered with the heads' words and generations
pop                    one edge after the grant, and an empty head register can
                       load a new pass from the next edge
S1                     the OR of the clear's word and the granted words, and the
                       look-up of each pass in the slot's state and generation
S2                     port A samples the word at the edge that ends S2, and
                       gives undefined data if port B writes the word then
S3                     the read data and the compares with the operation in S4
                       and the one written at the edge before are registered
                       at the edge that ends S3
S4                     the merge, the younger match first, and the port B write
                       at the edge that ends S4
count                  the bits that changed, registered at the write and added
                       at the next edge while the slot is open
slot control           start of an open, generation and count cleared one edge
                       later, one clear a cycle, open one edge after the last
                       clear, release to closed, drain, a waiting open
====================== ==========================================================

The environment chooses in each cycle whether each partition with an empty
head loads a pass (word and generation) and whether the buffer manager opens
or closes the slot. Passes of the slot's generation arrive while it is open
or closed, each CQ once and one of them twice. One pass of the generation
before may arrive at any time.

=============================== ======= ============================================
Size                            Value   Why
=============================== ======= ============================================
partitions                      2       passes of one word merge, and passes of one
                                        word follow each other one and two cycles
                                        apart
bitmap words                    2       a clear can meet a pass of another word
bits per word                   2       a merged operation sets both
generations                     3       a pass of the generation before never
                                        matches the generation after an open
clears per open                 2       one per word
=============================== ======= ============================================

The constants that the variants change are ``RESULT_STAGES`` (0, or 1 for
the result register ahead of port B that the plan first had),
``FORWARD_SOURCES`` (2), ``FORWARD_YOUNGEST``, ``HOLD_FOR_CLEARS`` and
``RECHECK_AT_COUNT``.

Checks of the residency model:

====================================== ==========================================
Check                                  Meaning
====================================== ==========================================
read-modify-write                      every pass writes its word as it stands
                                       with its own bits added, and every clear
                                       writes zero, so no write is lost and the
                                       writes of a word land in grant order
collision                              a merge never uses read data that collided
                                       with a write of its word
bitmap word                            every write of a clear, or of an operation
                                       that set a bit, equals the OR of all passes
                                       of the slot's generation taken on that
                                       word so far
verified count                         after each count that adds a bit the count
                                       equals the bits set, and it never exceeds
                                       the data set
release                                exactly once per generation, at the full
                                       count, only while the slot is open; an open
                                       slot never holds a full count
latency                                every pass is written at most 8 cycles
                                       after its pop (3 in this design)
round robin                            a head passed over once wins the next
                                       choice in which grants are enabled (the
                                       two-partition form of the plan's bound
                                       of four choices)
====================================== ==========================================

Eleven covers must each be hit: merges of two passes, forwarding from the
operation one ahead and from the one two ahead, a read at the write of its
word, the first pass after an open reading at the write of the last clear, a
pass of the generation before, a pass that waits at its head through the
clears, an open that starts with a pass of the old generation in flight, a
pass written after its slot closed, a count that adds nothing and a close in
the cycle of a release.

The model needed some decisions of its own. A pass that S1 drops writes its
word back unchanged, and it can write back bits of the old generation that
the word's clear has not yet removed. The bitmap word check therefore leaves
it to the read-modify-write check. A count that adds nothing can also come
while the last clears are still in flight after the slot has opened, so the
verified count is compared with the bits set only at counts that add a bit.
A closed slot drains one edge after it closes, as if nothing were outstanding.
That is the shortest time to a reopen the slot unit allows, and it lets opens
start with passes of the old generation still in flight.

Results
-------

One run of ``make model`` with four threads (the default) on a shared machine
gave:

=========== =========== ============= ======
Model       States      Rules fired   Time
=========== =========== ============= ======
protocol    4,198,149   26,792,384    185 s
residency   3,888,036   13,086,282    71 s
=========== =========== ============= ======

Both report no error and every cover of both models is hit. The whole target
took 4.6 minutes, and the protocol's time includes its two liveness
properties. The commands that meet a waiting open change no state, so the
protocol model keeps its state count and fires more rules. Earlier runs with
two threads took 250 s and 139 to 147 s. Neither model found a
counterexample. ``make model-variants`` took 2.5 minutes with four threads.

The residency model with that result register and three compares
(``RESULT_STAGES`` 1, ``FORWARD_SOURCES`` 3) was run once by hand. It reports
no error in 8,852,466 states and 29,592,024 rules fired, but it took 326 s
with two threads, so it is not part of ``make model``.

Each fix was switched off once to see its check fail. ``make model-variants``
builds each variant from the model with one constant changed and passes only
if the run stops with the listed error:

========================= ========================================== =========================================
Variant                   Change                                     Expected failure
========================= ========================================== =========================================
no_units                  a new CQ is placed while the queue has     ``no lost CQ``: three fails meet a queue
                          room, without reservations                 of two, and the third is dropped
same_set_numbers          cut sets are placed again with their own   ``early release``: the torn copy reads
                          set numbers                                back and matches the new log entry
open_without_wait         an open of a closing slot is carried out   ``slot reopened while its old generation
                          at once                                    is in flight``
distance_change           the distance register changes between 5    ``rewrite overtakes an older one for its
                          and 1                                      target channel``
error_before_live         the arbiter tests the attempt before the   ``write error of a CQ that is not live``:
                          slot, as releases 1.0 and 1.1 do           a CQ's attempt-2 copy fails after its
                                                                     slot was closed
fail_waits_for_room       the plan's first rule: a fail waits in     deadlock: the queue is full, its rewrite
                          its log while the queue is full (one slot, waits for a placement, placement waits
                          queue of one, distance 5, no close)        for the written set, and that waits for
                                                                     the fail
two_forward_sources       the plan's first result register ahead of  ``merge uses read data that collided``:
                          B, with the two compares of the built      the first pass after an open reads at the
                          design                                     write of the first clear, three
                                                                     operations ahead
one_forward_source        the compare with the operation two ahead   ``merge uses read data that collided``:
                          removed                                    two operations on a word two cycles
                                                                     apart, the second reads at the first
                                                                     one's write
no_younger_forward        the compare with the operation one ahead   ``a write loses an earlier write of its
                          removed                                    word``: of three operations on a word,
                                                                     the last merges the first one's data
                                                                     and drops the bit of the one just ahead
passes_before_clears      grants are not held during the clears of   ``bitmap word differs from the OR``: a
                          an open                                    pass granted in the cycle of the first
                                                                     clear sends it to the other word, and a
                                                                     bit of the old generation stays set
count_without_recheck     the count adds without checking that the   ``release of a slot that is not open``:
                          slot is still open                         the last passes of a data set are taken
                                                                     before a close and release the closed
                                                                     slot
========================= ========================================== =========================================

Rules decided
-------------

Writing the models needed the decisions below. Each is a rule of the
specification.

1. A channel's log takes the descriptors of a written set only when it has a
   free entry. An aged fail stays in its entry until the arbiter takes it, so
   the push waits for the arbitration of that set's aged fails. With one entry
   per set and channel, LOG_DEPTH entries then suffice.
2. The arbiter takes every fail of a set before the next set counts as
   written. With at most 16 fails a set and one taken a cycle, this holds with
   a wide margin (a set lasts 445 core cycles), and the model relies on it.
3. A frame reads back only after its set has been logged. The least
   write-to-read distance must cover the time from the counting edge to the
   log push. A result that comes earlier finds no entry and is dropped, and its
   entry fails later as skipped or aged.
4. Failed entries wait at the head of the log. A result is compared with the
   oldest entry that has not failed.
5. A CQ stops being outstanding when the top resolves it: at the count of its
   pass, when the arbiter drops it or reports a write error, or when its queued
   rewrite is dropped. A closed slot with nothing outstanding is free, and a
   pending open is carried out then.
6. A new CQ is placed only while queued rewrites plus units leave one entry
   free (confirmed: without it a fail is lost, and with the plan's first rule
   writing stops).
7. Cut sets take new set numbers (confirmed: with the old numbers a torn set
   releases its data set early).
8. Rewrites for one target channel leave the queue in order only while the
   offset and the distance are unchanged. After a write of either register
   the order of the rewrites already queued is free.
9. A write stop uses up to two set numbers for the cut sets. The live set
   numbers (from the oldest log entry to the newest placed set) must span
   less than half of the 10-bit range, so 250 stops in a row without a
   counted set between them are the limit.
10. The residency rules are given in *CQ rewrite placement unit: plan*,
    "Residency and release": the two forwarding compares at the built timing,
    the grant hold during the clears, the open one edge after the last clear,
    the count only while the slot is open, and the release that a close in
    the same cycle does not undo.
11. The arbiter drops a fail whose slot is not open, or whose generation is
    not the slot's, before it looks at the attempt, so a write error only
    names a CQ of the current generation of an open slot. A second open of a
    slot whose open waits folds into it, and a close while it waits changes
    nothing.

Findings
--------

With a result register ahead of port B, as the plan first had it, the write
lands three edges after the read, and an operation granted three cycles after
another on the same word reads that word in the very edge of its write. Two
compares were then too few. The RTL writes port B straight from the merge, and at its timing
the two compares suffice and each of them is needed.

The log push (rule 1) and the order per target channel (rule 8) were not
stated before. A write of the distance register between two fails of one
channel lets the younger rewrite leave first.

With the plan's first queue rule, a fail that waits for room blocks the next
set, and with it the placement that would have emptied the queue. The
reservations remove both this deadlock and the lost fail.

At the built timing the grant hold during the clears matters for a reason
other than order: S1 ORs a clear's word with the granted words, so a pass in a
clear's cycle would misdirect the clear. A pass of a slot that is not open
leaves the bitmap alone, so passes granted during the clears would otherwise
do no harm. The count needs only the slot's open state, because a reopen
takes at least the cycles of its clears, so a slot cannot close and open again
between a pass's look-up and its count. This holds even with the model's two
clears. Without that check the last passes of a data set that
was closed meanwhile release it. Writing the slot control showed that a
released slot stays closed until none of its CQs is outstanding, as
*Interface*, "Data-set slots" gives it.

The arbiter must drop a fail that is not live before it looks at the attempt.
The variant ``error_before_live`` gives this trace against the other
order. Slot 1 is opened and its CQ with index 1 fails its C1 check on channel 1
(attempt 0), is rewritten on channel 0 and fails there (attempt 1), and is
rewritten on channel 1 again. That attempt-2 copy is logged and fails its C1
check, and the buffer manager closes slot 1 before the arbiter takes the fail.
The other order then reports a write error for a slot that is already closed,
which is the fault that the testbench showed at LOG_DEPTH 12.

What the models leave out
-------------------------

The protocol model has no fetch requests, ingress beats, write FIFOs or
result FIFOs, so it does not cover the FIFO readiness by whole CQs, the
staged result copy at a signal loss, the session number or the discard count
after a write stop. A read-back resolves against the log in one step and a pass
reaches the bitmap in one step. The queue is small enough to lie wholly in the
window of 16, and the offset and distance are fixed outside the variants. A
write stop is taken only while the live set numbers lie at most 4 sets back,
and a torn set only while the tape has room for it. The liveness properties
allow the buffer manager to close slots, so a deadlock that a close would
break goes unseen in the main run. The variant ``fail_waits_for_room``
therefore runs without closes. A waiting open is carried out in the step in
which the last CQ of its slot resolves, and an open has no clears here, so a
command that meets the clears of an open is not in this model. An open of an
open slot, and a close of a slot that is neither open nor waiting, change
nothing and are left out.

The residency model has one slot, so clears of one slot never meet passes of
another, and an open never waits for another slot's open. It has two
partitions, so a merge carries at most two passes and the round-robin check
covers only two heads. Its two words take two clears, so its opens are far
shorter than the RTL's 32 cycles of clears, which only brings a reopen closer
to the passes of the old generation. A CQ never passes from two partitions
in one cycle (the protocol model shows that a CQ has one copy in flight). In
each generation every CQ passes once and one of them twice, and one pass of
the generation before may arrive at any time. A pass two generations old
never arrives. The outstanding count, the fetch order, the pass counts that
resolve CQs and ``dr_gen`` are left out, and a closed slot drains one edge
after its close. Open commands that the slot unit rejects (an open of an open
slot) are not issued, and a reset only starts the model. Liveness of the grant
is checked only in the bounded form of the round-robin check, and no liveness
property was run on this model.

Cases for the testbench
-----------------------

Each counterexample above is one case for the top-level testbench. Where the
top level cannot time a case exactly, it is given for the unit. The last column
names the run of the top-level testbench, or the unit testbench of
*Verification*, "Residency unit testbench", that tests the case.

============================== ================================================ ============================================== ==================
Case                           Stimulus                                         Expected outcome                               Tested in
============================== ================================================ ============================================== ==================
Queue at its limit             open enough data sets to keep placing new CQs,   ``st_queue`` never exceeds 256, no fail is     ``tape_stop``
                               then make every read-back fail its C1 check for  lost: every CQ ends verified or as a write
                               LOG_DEPTH sets and stop the tape with every log  error, and placement of new CQs resumes when
                               full                                             units and queue leave an entry free
Torn set at a write stop       raise ``write_stop`` after the last symbol of a  those results are dropped; the CQs are written ``reset_write``
                               set has left the output flops but before it      again under new set numbers, and the data set
                               counts as written, and let the read PHY return   is released only after the new copies verify
                               that set's frames with good CRC and C1 counts
Reopen with a CQ in flight     close a slot while one of its CQs is placed or   ``st_open`` of the slot stays low until the    ``errors``
                               queued, then open it at once                     last old CQ resolves; the new generation's
                                                                                bitmap and counts start clear
Distance change                fail two CQs of one channel in consecutive       the younger rewrite may be placed first; the   ``config``
                               sets, writing the distance from 5 to 1 between   testbench accepts either order here, and
                               the fails                                        checks the order per target channel whenever
                                                                                offset and distance are unchanged
Forwarding distance            passes to one bitmap word from two partitions,   every word holds the OR of its passes, the     unit, and
                               granted together and 1, 2, 3 and 4 cycles        count rises once per new bit, one release      ``bitmap`` at the
                               apart (1 and 2 use the two compares)             at 512                                         ports
Close behind the last pass     grant the last passes of a data set and close    their bits are written, the count does not     unit
(unit)                         the slot in the next cycle, then reopen it       reach 512, no release; the new generation
                                                                                starts with a count of 0 and clear words
Pass during the clears (unit)  keep a pass of the old generation at a head,     no grant until the slot is open (35 cycles     unit
                               on a word other than the one being cleared,      after the open is taken); every word of the
                               while the clears of an open are issued           new generation reads clear
First pass after an open       set bits of the slot's last word, then keep a    granted 35 cycles after the open is taken,     unit
(unit)                         pass of the new generation for that word (index  its read meets the last clear's write, its
                               496 to 511) at a head while the slot opens       word holds only its own bit and the count
                                                                                is 1
Duplicate pass at full count   present a second pass of the last CQ of a data   one release only, the count stays at 512       unit
                               set right behind the pass that completes it
Write error of a closed slot   fail a CQ twice so that its attempt-2 copy is    no ``st_err_valid`` and ``st_err_id``          ``reopen_wait`` 
                               written and logged, close its slot, then fail    unchanged; the CQ resolves, so an open sent
                               that copy (C1 over the threshold, or no          after the close is carried out once the fail
                               read-back so that it ages)                       is taken
Commands while an open waits   close a slot with CQs in its logs, open it,      no ``st_proto_err``; ``st_open`` rises once,   ``reopen_wait`` 
                               close it, open it again, then let the old CQs    after the last old CQ resolves, and the new
                               resolve                                          requests carry the generation raised by one
Commands during the clears     let a waiting open start, then send a close or   the close is ignored and the slot opens; the   none
                               an open of its slot in each cycle of its clears  open folds in the first two cycles and sets
                               (unit)                                           ``st_proto_err`` after them
============================== ================================================ ============================================== ==================

The last case has no test. The start of a waiting open shows at no port, so
the top-level testbench cannot time it, and no unit testbench holds the
ingress with the slot unit.

Two runs differ from the stimulus given. ``tape_stop`` fills the logs and the
queue by losing every read group rather than by C1 fails, and ``config``
writes the distance from 4 to 6, 2 and 4 while fails arise at random, rather
than from 5 to 1 between two chosen fails. The top-level testbench cannot
see when passes meet or what a bitmap word holds, and ``bitmap`` checks only
the releases at the ports. Every run there still passes with either
forwarding compare removed, with the count's open check removed or with grants
not held during the clears, so the unit testbench times these cases exactly.
