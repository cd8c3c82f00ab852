Protocol models
===============

The verify, rewrite and release protocol and the residency read-modify-write
are the parts of this block where requests meet, so both are model-checked
in Murphi before their RTL is written. ``model/protocol.m`` holds the messages
between placement, the partitions' logs, the fail arbiter, the rewrite queue
and the data-set slots. ``model/residency.m`` holds the residency pipeline
cycle by cycle. Both are as small as they can be while requests still collide,
and both run with Rumur (Debian package ``rumur``), whose generated C is
compiled with ``-O2 -mcx16`` and run on four threads:

.. code-block:: sh

   make model             # both models, each must finish within 300 s
   make model-variants    # each fix switched off, each must fail as listed

Neither runs in CI. Logs go to ``build/model/``. A model that does not finish,
reports an error or prints no summary fails the target.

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
open, close                  buffer manager commands, at any time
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
every slot can drain (liveness)     from every state, all slots can become free
writing goes on (liveness)          from every state, another set can be written
=================================== ==============================================

Rumur also reports a state from which no rule changes anything (deadlock).

Residency model
---------------

Two partitions present passes to one data-set slot, whose bitmap is two words
of two bits. Partition p passes the CQs of bit p, so a merged operation can
carry both bits of a word. One rule is one rising edge of core_clk. The
environment chooses in each cycle whether each partition presents a new pass
(word and generation) and whether the buffer manager opens or closes the slot.

An operation granted at edge g moves as follows:

======= ===================================================================
Edge    Step
======= ===================================================================
g       grant: the clears of an open first, else every head on the word of
        the round-robin winner, merged into one operation (S1)
g + 1   port A samples the address (S2)
g + 2   the read data is registered (S3)
g + 3   the merged word is registered in the result register
g + 4   port B writes the word, the verified count adds the bits that went
        from 0 to 1, and the slot is released at the full count
======= ===================================================================

The read at g + 1 misses every write at g + 1 or later, so the merge must
forward from three operations: the one in the result register (granted at
g - 1), and the two written at the previous two edges (granted at g - 2 and
g - 3). The write at g + 1 is the one that collides with the read, and the
model gives that read undefined data. The youngest match wins.

Note that the RTL's residency pipeline is one stage shorter than this model:
it writes port B straight from the merge, so its read meets two writes still
in flight and it forwards from two operations. The model therefore proves the
rule (forward from every operation whose write lands at or after the read) at
the timing of the plan, not the RTL's own timing. The RTL's timing is covered
by the bench run ``bitmap``, which drives passes on one word at every distance,
and by the latency assertion, not by a model run.

Checks of the residency model:

====================================== ==========================================
Check                                  Meaning
====================================== ==========================================
bitmap word                            every word written equals the OR of all
                                       passes of the slot's generation granted on
                                       that word so far
collision                              a merge never uses read data that collided
                                       with a write of its word
verified count                         after each counted write the count equals
                                       the bits set, and never exceeds the data set
release                                exactly once per generation, at the full
                                       count, only while the slot is open; an open
                                       slot never holds a full count
latency                                every granted pass is written at most 8
                                       cycles after its grant (4 in this design)
====================================== ==========================================

Results
-------

Runs of ``make model`` with four threads:

=========== =========== ============= ========
Model       States      Rules fired   Time
=========== =========== ============= ========
protocol    4,198,149   22,807,672    166 s
residency   5,923,633   112,271,103   152 s
=========== =========== ============= ========

Both report no error, and the whole target takes about 5.5 minutes. The
protocol's time includes about 80 s for its two liveness properties.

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
fail_waits_for_room       the plan's first rule: a fail waits in     deadlock: the queue is full, its rewrite
                          its log while the queue is full (one slot, waits for a placement, placement waits
                          queue of one, distance 5, no close)        for the written set, and that waits for
                                                                     the fail
two_forward_sources       the merge compares only the result         ``merge uses read data that collided``:
                          register and one written result            an operation three cycles behind another
                                                                     on its word
passes_before_clears      a pass is granted ahead of a pending       ``bitmap word differs from the OR``: the
                          clear                                      clear wipes a bit of the new generation
count_without_recheck     the count adds without checking the        ``verified count differs from the bits
                          slot's state and generation again          set``: a pass granted before a close and
                                                                     reopen counts for the new generation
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
10. The merge forwards from every operation whose write lands at or after
    its read, youngest first. Their number is the distance in edges from read
    to write: three with the timing modelled here (the result register and the
    two words written at the previous two edges), two if port B is written
    straight from the merge. A read at the edge of a write to the same word
    gives undefined data, and the oldest of these sources covers it.
11. All clears of an open are granted before any pass. Grants stop for those
    cycles.
12. The count and the release check the slot's state and generation again at
    the write. A pass whose slot was closed or reopened after its grant still
    writes its bit (a later clear removes it) but counts nothing.
13. A slot is released only by an operation that set at least one bit, so a
    second pass of a full data set releases nothing.
14. A close in the cycle of a release has no effect, and the release stands.

Findings
--------

The plan's merge compared with the two previous results while its write data
is registered after the merge, three edges after the read. The model shows
that an operation granted three cycles after another on the same word then
reads that word in the very edge of its write, so a third source is needed
unless the write comes straight from the merge (rule 10).

The log push (rule 1) and the order per target channel (rule 8) were not
stated before. A write of the distance register between two fails of one
channel lets the younger rewrite leave first.

With the plan's first queue rule, a fail that waits for room blocks the next
set, and with it the placement that would have emptied the queue. The
reservations remove both this deadlock and the lost fail.

A close followed by a reopen within four cycles of a grant counted the old
pass for the new generation until the count checked the slot again (rule 12).
This case is reachable only if the outstanding count falls at the grant, which
rule 5 avoids as well.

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
therefore runs without closes.

The residency model has one slot, so clears of one slot never meet passes of
another. A CQ never passes from two partitions in one cycle (the protocol model
shows that a CQ has one copy in flight). In each generation every CQ passes
once and one of them twice, and one pass of the generation before may arrive
while the clears are issued. The verified count is added in the write cycle
rather than in a stage of its own. Fairness of the grant is not checked,
because Rumur's liveness pass took the run past five minutes.

Cases for the testbench
-----------------------

Each counterexample above is one case for the top-level testbench. Where the
top level cannot time a case exactly, it is given for the unit.

============================== ================================================ ==============================================
Case                           Stimulus                                         Expected outcome
============================== ================================================ ==============================================
Queue at its limit             open enough data sets to keep placing new CQs,   ``st_queue`` never exceeds 256, no fail is
                               then make every read-back fail its C1 check for  lost: every CQ ends verified or as a write
                               LOG_DEPTH sets and stop the tape with every log  error, and placement of new CQs resumes when
                               full                                             units and queue leave an entry free
Torn set at a write stop       raise ``write_stop`` after the last symbol of a  those results are dropped; the CQs are written
                               set has left the output flops but before it      again under new set numbers, and the data set
                               counts as written, and let the read PHY return   is released only after the new copies verify
                               that set's frames with good CRC and C1 counts
Reopen with a CQ in flight     close a slot while one of its CQs is placed or   ``st_open`` of the slot stays low until the
                               queued, then open it at once                     last old CQ resolves; the new generation's
                                                                                bitmap and counts start clear
Distance change                fail two CQs of one channel in consecutive       the younger rewrite may be placed first; the
                               sets, writing the distance from 5 to 1 between   testbench accepts either order here, and
                               the fails                                        checks the order per target channel whenever
                                                                                offset and distance are unchanged
Forwarding distance            passes to one bitmap word from two partitions,   every word holds the OR of its passes, the
                               granted together and 1, 2, 3 and 4 cycles        count rises once per new bit, one release
                               apart                                            at 512
Close and reopen in the pipe   grant a pass of a slot, close the slot in the    the new generation starts with a count of 0
(unit)                         next cycle and reopen it within four cycles      and clear words; no release
Pass during the clears (unit)  present a pass of the new generation while the   the pass is granted after the last clear and
                               clears of an open are pending                    its bit stays set
Duplicate pass at full count   present a second pass of the last CQ of a data   one release only, the count stays at 512
                               set right behind the pass that completes it
============================== ================================================ ==============================================
