Interface
=========

This page gives what is seen at the ports of ``cqp_top`` and of the hardened
partition ``cqp_part``, the formats that cross them, the configuration registers, and the
outcome wherever two requests can meet on one address or resource. The sizes
and codes are in the package ``cqp_pkg``. Everything here is enough to write
a testbench from. The plan (see *CQ rewrite placement unit: plan*) explains
why the design is built this way.

The page describes release 3.1, which behaves as release 2.1 in both of its
speed grades (see "Speed grades and time figures"), except that after a write
stop it places a set only while at most 8 fetch answers are owed ("Fetch
requests"). Release 2.0 differs only in
the clear register at 0x05, which it does not have: there a write to 0x05 sets
``st_proto_err`` like any other unknown address.

Top-level ports
---------------

All ``ig_``, ``fr_``, ``dr_`` and ``st_`` signals are on ``core_clk``. Every
output is driven straight from a flip-flop. The clocks below are given for
both speed grades, which share one layout and behave the same in clock cycles
(see "Speed grades and time figures").

``fr_pair``, ``fr_full``, ``fr_id0``, ``fr_id1``, ``dr_slot`` and ``dr_gen``
are valid only with their valid bit. ``st_err_id`` reads 0 until the first
write error and then keeps the last identity.

============== ===== ====== ===========================================================
Port           Width Dir    Meaning
============== ===== ====== ===========================================================
core_clk       1     in     Core clock, 140 or 160 MHz by speed grade
wclk           1     in     Write clock, may stop. 20 to 44 MHz, or 20 to 50 MHz in the
                            160 MHz grade
rclk0..rclk3   1     in     Recovered clock of read group 0 to 3, may stop. 20 to 44 MHz,
                            or 20 to 50 MHz in the 160 MHz grade
rst_n          1     in     Asynchronous reset of the whole block, active low
write_stop     1     in     Asynchronous, high while the tape is stopped
sig_lost       4     in     Asynchronous, bit p high while read group p has no signal
ig_valid       1     in     Ingress beat valid
ig_data        64    in     Ingress beat
ig_ready       1     out    Ingress beat accepted when high together with ig_valid
fr_valid       1     out    Fetch request, one cycle per request
fr_pair        3     out    Channel pair of the request (channels 2k and 2k+1)
fr_full        2     out    Bit h set when half h (0 even, 1 odd channel) carries a CQ
fr_id0, fr_id1 16    out    CQ identity of the even and odd half (0 for an empty half)
dr_valid       1     out    Data-set release, one cycle per release
dr_slot        3     out    Released slot
dr_gen         4     out    Generation of the released slot
st_open        8     out    Bit s set while slot s is open
st_err_valid   1     out    Write error, one cycle per CQ
st_err_id      16    out    Identity of the CQ that failed for the third time
st_wclk_up     1     out    The write domain is in service
st_rclk_up     4     out    Read group p is in service
st_queue       9     out    Queued rewrites (units of placed CQs are not counted)
st_proto_err   1     out    Sticky: an ingress beat broke the stream format. Cleared by
                            ``rst_n`` and by the clear register (0x05)
ws_sym         144   out    Write symbol of channel c in bits 9c+8 to 9c, on wclk
rb0_sym..      44    in     Read-back symbol of channel 4p+k in bits 11k+10 to 11k,
rb3_sym                     on rclk p
scan_en        1     in     Scan shift enable
scan_mode      1     in     Scan mode, holds every reset and stop flag inactive (see
                            *Scan mode*)
scan_in        27    in     Scan chain inputs
scan_out       27    out    Scan chain outputs
============== ===== ====== ===========================================================

Scan chains 0 to 2 belong to the top (two on core_clk, one on wclk). Chains
3 + 6p to 8 + 6p pass straight through partition p: four on core_clk, one on
wclk, one on rclk p. A chain never mixes clocks.

Partition ports
---------------

The partition is placed four times. Its north ports face the top, its south
ports go straight to die pins. Signals are on core_clk unless the table names
another clock. ``desc_t``, ``fail_t`` and the other types are in ``cqp_pkg``.

============== ===== ==== ======= =================================================
Port           Width Dir  Clock   Meaning
============== ===== ==== ======= =================================================
core_clk       1     in           Core clock
core_rst_n     1     in   async   Core reset after the top's synchronizer
wclk           1     in           Write clock
wclk_rst_n     1     in   async   Write-domain reset after the top's synchronizer
wclk_clear_n   1     in   async   Clears the wclk side of the FIFO crossings, from a
                                  core_clk flop of the top
rclk           1     in           Recovered clock of this read group (south)
sig_lost       1     in   async   Signal loss of this read group (south)
place_valid    1     in           A placed descriptor for this partition
place_channel  2     in           Its channel within the partition
place_desc     32    in           The descriptor (``desc_t``)
store_ready    1     out          The descriptor store has room for one more set
set_written    1     in           The oldest placed set counts as written
written_set    10    in           Its set number, with set_written
cut            1     in           Write stop: drop placed sets and clear the FIFOs
beat_valid     1     in           An ingress beat of a pair answer for this partition
beat_first     1     in           It is the first (identity) beat
beat_pair      1     in           Pair within the partition (0: channels 0 and 1)
beat_data      64    in           The beat
cfg_threshold  8     in           C1 threshold register
cfg_session    3     in           Session register
pass_valid     1     out          The head result verifies its log entry
pass_id        16    out          Its CQ identity
pass_grant     1     in           The top takes the pass in this cycle
fail_valid     1     out          A log entry has failed
fail_data      30    out          The fail (``fail_t``)
fail_ready     1     in           The top takes the fail in this cycle
rclk_up        1     out          The read group is in service
frame_start    1     in   wclk    A set starts in this cycle
frame_counted  1     in   wclk    With frame_start: the set reads the FIFOs
fifo_ready     1     out  wclk    Every FIFO of the partition holds a whole CQ
ws_sym         36    out  wclk    Write symbols of channels 0 to 3 (south)
rb_sym         44    in   rclk    Read-back symbols of channels 0 to 3 (south)
scan_en        1     in           Scan shift enable
scan_mode      1     in           Scan mode
scan_in        6     in           Chains 0 to 3 core_clk, 4 wclk, 5 rclk
scan_out       6     out          Chain outputs
============== ===== ==== ======= =================================================

Every output of the partition comes from a flip-flop, and so do
``pass_grant`` and ``fail_ready``, which the top decides from ``pass_valid``,
``pass_id`` and ``fail_valid`` and registers. A grant or a take is high for
one cycle, and the partition pops the pass or the fail at the end of that
cycle. Because ``pass_valid`` and ``fail_valid`` still show the popped item in
that cycle, the top grants or takes nothing from the same partition in the
cycle after a grant or a take. A pass stays in the result FIFO until it is
granted, and a fail stays in its log entry until it is taken.

Ingress stream
--------------

A beat moves when ``ig_valid`` and ``ig_ready`` are both high at a rising edge
of ``core_clk``. The first beat of every packet gives its type in bits 63 to 60.

========== ================================================== =================
Type       Fields of the first beat                           Length in beats
========== ================================================== =================
1 (pair)   58:56 pair, 31:16 odd identity, 15:0 even identity 33
2 (write)  55:48 register address, 31:0 value                 1
3 (open)   58:56 slot                                         1
4 (close)  58:56 slot                                         1
========== ================================================== =================

A pair packet answers the oldest unanswered fetch request. Data beat i
(i = 0 to 31) holds word i of the even channel's CQ in bits 31 to 0 and word i
of the odd channel's CQ in bits 63 to 32. The words of an empty half are
ignored. Byte j of word i is payload byte 4i + j, in bits 8j+7 to 8j. Other
packet types may come between pair packets, never inside one. A pair packet
with no request outstanding, a pair number other than the oldest request's, an
identity that differs from the request's, or an unknown type sets
``st_proto_err``. A pair packet is then still taken whole (33 beats), and an
unknown beat is taken alone.

``ig_ready`` is low while the core is in reset and for one cycle after. An
open that starts at once holds it low for 35 cycles while the slot's bitmap
words are cleared, or 36 when beats move in both cycles after it, because the
two-entry skid buffer is then full when the decoder stops. An open that is
taken but does not start (it waits, folds or is refused) holds it low for one
cycle, two in that case, or until the clears end if an open is clearing its
words. A command that must wait for such clears stops the decoder, and
``ig_ready`` falls once two more beats are buffered behind it. It is high
otherwise, also during a write stop, when the answers to requests issued
before the stop are taken and dropped.

Fetch requests
--------------

The block issues one request for each channel pair of each set in which at
least one half carries a CQ. Requests come in placement order, at most one a
cycle, and are answered in the same order. Room in both write FIFOs of the pair
is guaranteed by construction (see the plan, *Write FIFO occupancy*), so a
request has no back-pressure. After a write stop, the answers to requests
issued before it still arrive and are dropped by count. The block starts a
set, new or placed again after a stop, only while at most 8 answers are owed
(to be dropped or awaited), and a set issues at most 8 requests, so no more
than 16 are ever owed. After a stop the cut sets may therefore wait for old
answers to come in, while the release of the stop does not (see "Return from
a stop").

Configuration registers
-----------------------

Written by type-2 packets; a write to any address other than 0x01 to 0x05
sets ``st_proto_err``. The registers are read only by the core. A new value
applies to the next decision that reads it.

======== ========= ===== ========================================================
Address  Name      Reset Meaning
======== ========= ===== ========================================================
0x01     offset    4     Channel offset of a rewrite, 4 bits, modulo 16
0x02     distance  4     Least number of sets between a fail and its rewrite, 6 bits
0x03     threshold 8     Largest C1 correction count that still verifies, 8 bits
0x04     session   0     Session number written into headers, 3 bits
0x05     clear     \-    Write only, from release 2.1. Bit 0 set clears
                         ``st_proto_err``. Bits 7 to 1 are reserved and do nothing
======== ========= ===== ========================================================

The ingress decodes one beat a cycle, in order, starting in the cycle after a
beat moves. A beat is decoded later when other beats wait ahead of it, or while
an open command holds the decoder (see ``ig_ready``). A write takes effect at
the second rising edge of ``core_clk`` after the cycle in which it is decoded,
and so does the ``st_proto_err`` of a write to an unknown address. With an idle
decoder that is the second edge after the beat moves. A pair packet or an
unknown beat that breaks the format sets ``st_proto_err`` one edge sooner, at
the first rising edge after the cycle in which its first beat is decoded.

The clear register lets the buffer manager clear a logged protocol error and go
on without ``rst_n``, which would also end the data sets in flight. A write of
0x05 with bit 0 clear, or with only reserved bits set, changes nothing, and no
write to 0x05 sets ``st_proto_err``. A clear has no effect on the slots, the
queued rewrites, the CQs in flight or any clock domain.

A clear can meet other events as follows:

=================================================== ===============================
Event                                               Outcome
=================================================== ===============================
Format error taken at the clear's edge: a pair      ``st_proto_err`` stays set; the
packet or an unknown beat decoded in the cycle      error wins
after the write (no request outstanding, another
pair number or identity, unknown type)
Write to an unknown address decoded in the cycle    set at the edge before the
before the clear                                    clear, then cleared
Write to an unknown address decoded in the cycle    cleared, then set again at the
after the clear                                     next edge
Another clear                                       no further change
``rst_n``                                           cleared, as by any reset
=================================================== ===============================

A refused open never meets a clear. The decoder holds every beat behind an
open until the open is taken, at the earliest one edge after its decode, so an
open decoded before the write is refused at least two edges before the clear,
and one decoded after it is refused at least one edge after the clear.

The buffer manager writes a new session number after every ``rst_n``. Every
read-back result whose session differs from the register is dropped, so frames
written before the reset can never match entries made after it.

Data-set slots
--------------

A CQ identity is slot (bits 15 to 13), generation (12 to 9) and index (8 to 0).

======== ============================================================================
Command  Outcome
======== ============================================================================
open     Slot free: the generation rises by one, its 32 bitmap words are cleared,
         its counts are cleared, ``st_open`` is set and the slot joins the end of the
         fetch order. Slot closed with CQs still outstanding: the open waits and is
         carried out within 6 cycles after the last one resolves, or once the
         clears of another open end. Slot open: ``st_proto_err`` and no change.
close    Slot open: no more CQs are fetched from it, ``st_open`` clears, its queued
         rewrites are dropped when they reach the window, and its results and fails
         are dropped. Slot not open: no change.
======== ============================================================================

A slot is released when its verified count reaches 512: ``dr_valid`` pulses
with the slot and generation and ``st_open`` clears. The slot is free once none
of its CQs is outstanding, and an open that comes before that waits as for a
closed slot. A CQ is outstanding from its first placement until it verifies,
fails for the third time, or is dropped because its slot was closed.

Write symbols
-------------

``ws_sym`` changes on the rising edge of ``wclk``. A symbol is a control flag
(bit 8) and a byte. While the write domain is in reset, and until the first
sync mark after its release, every symbol is 0. Each set lasts 140 wclk cycles
on all 16 channels together, and each channel writes one frame in it:

========== ======= ============================================================
Symbols    Control Content
========== ======= ============================================================
0 to 3     1       Sync mark 0x1C, 0x3C, 0x5C, 0x7C
4 to 11    0       Header bytes H0 to H7
12 to 139  0       Payload bytes 0 to 127, randomized
========== ======= ============================================================

======== ==================================================================
Byte     Content
======== ==================================================================
H0       Set number, bits 7 to 0
H1       Session (7:5), full (4), attempt (3:2), set number bits 9 and 8 (1:0)
H2, H3   CQ identity bits 7 to 0, then 15 to 8
H4       Channel within its partition (1:0), upper bits 0
H5       0
H6, H7   CRC-16 over H0 to H5, high byte first
======== ==================================================================

The CRC uses the polynomial 0x1021, starts at 0xFFFF, takes each byte most
significant bit first, and is neither reflected nor inverted (``crc16_byte`` in
the package). The randomizer is a 7-bit register s, set to 0x7F before payload
byte 0 of every frame. For each payload bit, most significant bit first, the
output bit o = s[6] xor s[5] is XORed into the bit and s becomes {s[5:0], o}.

A frame with full = 0 is a filler frame: its payload is 128 randomized zero
bytes. An empty slot of a counted set gives a filler frame with its own
descriptor's set and session, attempt 0 and an identity of 0. A set that is not
counted writes filler frames with H0 to H5 0 but the channel, and their CRC in
H6 and H7.

Read-back symbols
-----------------

A read-back symbol is valid (bit 10), control flag (9), status flag (8) and a
byte, sampled on the rising edge of its group's rclk. The read PHY delivers
for each frame its sync mark as one or more control symbols, the eight header
bytes, any number of payload bytes, and then four status symbols that carry the
C1 correction count of codewords 0 to 3. Symbols with valid low are ignored.
The verify unit of a channel takes the first data symbol after a control symbol
as H0. The frame gives a result when its fourth status symbol arrives. A
control symbol at any point starts a new frame, so a frame cut short gives no
result.

A result is kept only when its CRC is right, its full bit is 1 and its channel
field is the channel's own position in its read group. A status symbol before
the eighth header byte drops the frame, and data symbols between status symbols
are ignored. The result FIFO holds seven results. A result that finds it full is
dropped, and its entry later fails as skipped or aged. This cannot happen at one
frame per channel per set. Its C1 figure is the largest of the four counts. It
then crosses into core_clk and is resolved against the channel's log:

================================================ =================================
Result against the oldest log entry              Outcome
================================================ =================================
session differs from the register                result dropped
log empty                                        result dropped
set number earlier than the entry's              result dropped
same set number, same identity, C1 <= threshold  entry verifies (pass)
same set number, same identity, C1 > threshold   entry fails
same set number, other identity                  result dropped
set number later than the entry's                entry fails as skipped, the result
                                                 is compared again with the next entry
================================================ =================================

Set numbers are 10 bits and compared modulo 1024: a is later than b when
(a - b) mod 1024 lies in 1 to 511.

Write and read timing
---------------------

A set counts as written at the first wclk edge after the edge that launched its
last symbol. Only then do the descriptors of its full slots enter the logs. When
set n counts as written, every log entry of set n - LOG_DEPTH or earlier fails
as aged, and then the full slots of set n are logged. So a channel holds at most
LOG_DEPTH entries, one for each set in which it carried a CQ.

LOG_DEPTH is 14. The logs then cover a write-to-read head distance of up to 13
sets less the read-back latency: a CQ whose read head trails its write head by
more fails as aged and is rewritten.

A stop of the write domain cuts the set in progress and every placed set that
does not yet count as written. Cut sets are placed again before any new set,
with the same CQs, attempts and slot order, and with new set numbers that no cut
set used. A cut CQ whose slot is no longer open in its generation is left out,
its slot is empty, and it stops being outstanding.

Results, fails and the bitmap
-----------------------------

A pass reaches the bitmap write 3 core cycles after it leaves its partition's
result FIFO (the limit is 8). Results from several partitions that hit one bitmap
word (slot and index bits 8 to 4) are taken in one cycle and merged into one
read-modify-write. An operation reads the value written by every earlier
operation on its word, including the two whose writes are still in flight.
The slot's verified count rises by the number of bits that change from 0 to 1,
so a second pass of one CQ changes nothing. A pass whose slot is not open, or
whose generation is not the slot's, is dropped.

A fail of attempt 0 or 1 enters the rewrite queue with the attempt raised by
one, the target channel (channel + offset) mod 16 and the earliest set
(set + distance) mod 1024. A fail of attempt 2 is a write error (``st_err_valid``)
and is not queued. A fail whose slot is not open, or whose generation differs,
is dropped.

Every placed CQ holds one unit of the queue's 256 entries from placement until
it resolves. A new CQ is placed only while the queued rewrites and these units
together leave one free, and a rewrite placed from the queue keeps its unit. A
fail therefore always finds room in the queue.

Release latency
---------------

A data set is released within a bounded time of the read-back of the CQ that
completes it, as long as that result meets no contention. We count from the rclk
edge that samples the fourth status symbol of its frame to the core_clk edge
that drives ``dr_valid``. In the RTL the release comes after more than 3 rclk
cycles and 10 core cycles, and within 3 rclk cycles and 11 core cycles. The core
part starts at the third rclk edge after that symbol, so a slower rclk only
lengthens the rclk part. In silicon the result's synchronizer can take one more
core cycle to resolve, so the bound there is 3 rclk cycles and 12 core cycles.
"Speed grades and time figures" gives it in ns for each grade, at the fastest
rclk and at 20 MHz.

The buffer manager may count on the limit of 8 core cycles from the result FIFO
to the bitmap instead, which allows 5 core cycles more at the ports.

A result meets contention when something else holds it up on its way, which can
only happen before it leaves its result FIFO:

- another result of its read group is ahead of it in the staging register, in
  the result FIFO or at the log match,
- a fail of its partition is being taken (aged, skipped or over the threshold),
  or a written set is being logged there,
- a pass of another partition for another bitmap word is available in the same
  cycle or still waiting for its grant,
- an open is clearing its bitmap words, which holds every grant.

Each of these delays the result by whole cycles. Once granted, a pass never
waits.

Placement
---------

When set n counts as written, set n + 2 is placed, one channel a cycle from
channel 0 to 15. Each channel takes, in this order of preference:

1. the oldest of the 16 oldest queued rewrites whose target is the channel and
   whose earliest set is not later than the set being placed,
2. the next new CQ of the oldest open slot that still has CQs to fetch, if the
   queue has a free unit,
3. nothing (an empty slot).

The 16 oldest are counted for each channel after the channels before it in the
same set have taken theirs. A set is placed only once the queue holds its
oldest entries in flip-flops (31 of them, or all when fewer are queued), so a
new CQ never passes an eligible rewrite. Rewrites for one target channel leave
the queue in the order they entered it, as long as the offset and distance
registers are not written in between. A rewrite and a new CQ never share a
slot: the rewrite wins. Eligibility for a set is taken in the cycle before its
placement starts, so a slot closed in that cycle can still have one rewrite
placed in the set. Queued rewrites of a closed slot are dropped one at a time
between sets, and ``st_queue`` falls as they go.

Collisions and their outcome
----------------------------

=========================================================== =========================================
Requests that meet                                          Outcome
=========================================================== =========================================
Passes of one bitmap word from up to four partitions        one merged read-modify-write
Passes of one word in consecutive cycles                    each sees the previous ones' bits
A clear of a word and a pass of it                          the clears of an open run before any
                                                            pass is granted; a pass of the old
                                                            generation is dropped
Enqueue and dequeue of the rewrite queue in one cycle       both happen; the dequeue sees the queue
                                                            as it was before the enqueue
A rewrite and a new CQ for one slot                         the rewrite takes the slot
Open of a slot with its old generation in flight            the open waits until none is left
Close of a slot whose open waits                            ignored, because the slot is not open;
                                                            the open still waits and is carried out
Second open of a slot whose open waits                      folds into the waiting open with no
                                                            ``st_proto_err``; the slot opens once,
                                                            its generation raised by one
Any command behind an open that starts at once              held in the ingress until ``st_open``
                                                            rises; then a close of that slot closes
                                                            the new generation, and an open of it
                                                            sets ``st_proto_err``
Close or open of a slot whose waiting open has started      a close is ignored and the slot opens;
                                                            an open folds within two cycles of the
                                                            start and sets ``st_proto_err`` after
Command for another slot while a waiting open clears        an open of a free slot waits in the
                                                            ingress; an open of a closed slot is
                                                            taken and waits, ``ig_ready`` low until
                                                            the clears end; a close acts at once
Waiting open ready while another open starts or clears      starts once the other open's clears end
Fail of attempt 2 of a closed slot or an old generation     dropped with no write error
                                                            (``st_err_valid`` stays low and
                                                            ``st_err_id`` keeps its value); a fail
                                                            of a closed slot resolves its CQ
A result for an entry that ages out in the same cycle       the entry fails as aged; the result is
                                                            then compared with the next entry
Fails from several sources in one partition                 one a cycle; aged fails channel by channel
Fails from several partitions                               one a cycle, in turn
Results from several partitions for different words         one word a cycle, in turn
=========================================================== =========================================

Note that an open that waits, and one whose clears have started after a wait,
look the same at the ports until ``st_open`` rises. A second open in that time
may fold or set ``st_proto_err``, and a close in that time is lost either way.

Resets
------

======================= =============================== ============================================
Reset                   Clears                          Back in service
======================= =============================== ============================================
rst_n low               everything                      core: ig_ready high 3 core cycles after
                                                        rst_n rises; wclk and each rclk domain:
                                                        within 16 of its cycles after rst_n rises
write_stop high         the write domain (frame timer,  in the window given below
                        formatters, FIFO read sides),
                        placed sets (cut), the FIFOs
sig_lost[p] high        read group p's verify units     in the window given below
                        and its result FIFO
======================= =============================== ============================================

Each input asserts its reset asynchronously. The minimum pulse is 10 ns for
each of them in both speed grades. A shorter pulse is caught too as long as the
flip-flops' own pulse-width limit is met, because the stop flag that it sets
holds the domain in reset until the core has finished its flush. The flush
clears the flag no earlier than the 11th core_clk edge after ``write_stop``
rises (the 10th for ``sig_lost[p]``), so a stop of 50 core cycles is over
before the domain is released.

No port accepts a transfer while the logic behind it is in reset: ``ig_ready``
is low during core reset, ``ws_sym`` is 0 during a write-domain reset, and
read-back symbols are ignored while their group is in reset. Logs, the rewrite
queue, the slots and the bitmap keep their content through a write stop or a
signal loss. A result already in the result FIFO when its group stops is
dropped, and its entry later fails as skipped or aged.

Return from a stop
~~~~~~~~~~~~~~~~~~

The windows below hold for a stop that begins while its domain is in service
(``st_wclk_up`` or ``st_rclk_up[p]`` high) and ends with no core reset and no
scan mode before its release. Edges are counted from the first ``core_clk``
edge after the input changes, so "the 3rd edge" comes 2 to 3 core cycles after
it. Where a window gives two edges, the earlier is what the RTL does and the
later allows for a two-flop synchronizer whose first flop misses the edge
because its input changed just before it. The stop flag is cleared at one
core_clk edge, the release. It comes at the 3rd or 4th edge after the input
falls, or at the 11th or 12th after ``write_stop`` rose (10th or 11th after
``sig_lost[p]`` rose) if that is later, since the flush must finish first.

=========================== ==================================================================
Event                       Edge that launches it
=========================== ==================================================================
``st_wclk_up`` falls        3rd or 4th core_clk edge after ``write_stop`` rises
``st_wclk_up`` rises        7th or 8th core_clk edge after ``write_stop`` falls, or the 15th or
                            16th after it rose if that is later
first sync mark             4th or 5th wclk edge after the release
``st_rclk_up[p]`` falls     4th or 5th core_clk edge after ``sig_lost[p]`` rises
read group p in service     its verify units leave reset at the 2nd or 3rd rclk edge after the
                            release and take read-back symbols from the next edge on
read group p running flag   rises at the 3rd or 4th rclk edge after the release
``st_rclk_up[p]`` rises     4th or 5th core_clk edge after the running flag rises, or the 7th or
                            8th after ``sig_lost[p]`` falls, or the 14th or 15th after it rose,
                            whichever is latest
=========================== ==================================================================

For example, after a long stop the release comes 2 to 4 core cycles after
``write_stop`` falls, and at the fastest ``wclk`` the first sync mark leaves on
the 4th to 7th wclk edge after the fall. After a 10 ns pulse the flush decides,
and the first sync mark leaves 3 to 5 wclk cycles after the 11th or 12th
core_clk edge from the rise. "Speed grades and time figures" gives both returns
in ns.

``st_rclk_up[p]`` waits for the read group's own reset synchronizer. The
running flag is an rclk flop that the read clock reset clears, so it rises one
rclk edge after the verify units leave reset, and the core sees it through a
two-flop synchronizer. When ``st_rclk_up[p]`` is seen high, the verify units
already take symbols, so a frame that starts in the next rclk cycle is verified.
For example, after a long signal loss at a 20 MHz ``rclk`` the release comes
2 to 4 core cycles after ``sig_lost[p]`` falls, the running flag rises 2 to 4
rclk cycles (100 to 200 ns) after the release, and ``st_rclk_up[p]`` rises 3 to
5 core cycles after the flag, at most about 5.3 rclk cycles after the fall. At
the fastest rclk of either grade it rises within about 7 rclk cycles, so the
read group is back in service within 16 of its cycles at every rclk.

Release 1.0 raised ``st_rclk_up[p]`` 4 core cycles after the release without
waiting for the flag, up to 200 ns before the verify units took symbols, and a
frame in that time was missed and rewritten.

Scan mode
~~~~~~~~~

``scan_mode`` high bypasses every reset synchronizer and holds both kinds of
stop flag inactive, so neither ``rst_n``, ``write_stop`` nor ``sig_lost`` acts
on the design while it is high. The crossing clears ``wclk_clear_n`` and
``rclk_clear_n`` are held inactive at the flip-flops too. Outside scan shift
the block then works as in function: with ``scan_en`` low, the core is never
reset, ``st_wclk_up`` and every ``st_rclk_up`` stay high and the frames go on
uncut whatever the three inputs do. ``scan_en`` opens every clock gate of the
block, so it must be low whenever the design is not shifting.

``scan_mode`` must rise only while every domain is in service (``rst_n``
high, ``st_wclk_up`` and every ``st_rclk_up`` high). A flush that is under way
when scan mode starts no longer clears the crossings, and the domain that it
stopped leaves reset at once. When ``scan_mode`` falls with one of the three
inputs active, that input acts from then on as if it had just been asserted.
In the RTL ``scan_out`` reads 0, because the chains are stitched in layout.

Speed grades and time figures
-----------------------------

From release 3.0 the block is built in one layout for two speed grades. The
grades differ only in their clock frequencies, and the block does the same
thing in the same number of clock cycles in both:

========= ======== ===================== ====================== ===============
Grade     core_clk Fastest wclk and rclk Core cycles per wclk   Sustained write
                                         cycle at the fastest
========= ======== ===================== ====================== ===============
140 MHz   140 MHz  44 MHz                3.18                   704 MB/s
160 MHz   160 MHz  50 MHz                3.2                    800 MB/s
========= ======== ===================== ====================== ===============

``wclk`` and every ``rclk`` may run as slow as 20 MHz in both grades.

A time that this page gives as a count of cycles or edges scales with its
clock. The table below gives these times in ns at the fastest write and read
clocks of each grade, and also at 20 MHz where the slow clock gives the longer
time. As in "Return from a stop", the Nth edge after an input change comes
N - 1 to N cycles after it, and a window of two edges allows for a missed
synchronizer flop. The minimum reset pulse is the one figure that no clock
counts, because the inputs set the stop flags and clear the reset synchronizers
asynchronously, so it is the same in both grades.

======================================================== =========================== ========================= =========================
Figure                                                   Count and clock             140 MHz, 44 MHz           160 MHz, 50 MHz
======================================================== =========================== ========================= =========================
core_clk period                                          \-                          7.14 ns                   6.25 ns
wclk and rclk period at the fastest                      \-                          22.72 ns                  20.0 ns
set                                                      140 wclk cycles             3.18 us (445.45 core      2.80 us (448 core
                                                                                     cycles)                   cycles)
set at a 20 MHz wclk                                     140 wclk cycles             7.0 us                    7.0 us
minimum pulse of each reset input                        none                        10 ns                     10 ns
``ig_ready`` high after ``rst_n`` rises                  3 core cycles               21.4 ns                   18.75 ns
``ig_ready`` low for an open that starts at once         36 core cycles at most      257.1 ns                  225.0 ns
waiting open carried out after its last CQ resolves      6 core cycles at most       42.9 ns                   37.5 ns
pass from the result FIFO to the bitmap                  3 core cycles, limit 8      21.4 ns, limit 57.1 ns    18.75 ns, limit 50.0 ns
release latency bound at the fastest rclk                3 rclk and 12 core cycles   153.9 ns                  135.0 ns
release latency bound at a 20 MHz rclk                   3 rclk and 12 core cycles   235.7 ns                  225.0 ns
``st_wclk_up`` falls after ``write_stop`` rises          3rd or 4th core edge        14.3 to 28.6 ns           12.5 to 25.0 ns
release after the input falls, long stop                 3rd or 4th core edge        14.3 to 28.6 ns           12.5 to 25.0 ns
earliest release after ``write_stop`` rises              11th or 12th core edge      71.4 to 85.7 ns           62.5 to 75.0 ns
earliest release after ``sig_lost[p]`` rises             10th or 11th core edge      64.3 to 78.6 ns           56.25 to 68.75 ns
``st_wclk_up`` rises after ``write_stop`` falls          7th or 8th core edge        42.9 to 57.1 ns           37.5 to 50.0 ns
earliest ``st_wclk_up`` after ``write_stop`` rises       15th or 16th core edge      100.0 to 114.3 ns         87.5 to 100.0 ns
first sync mark after the release                        4th or 5th wclk edge        68.2 to 113.6 ns          60.0 to 100.0 ns
first sync mark after a long stop, from the fall         2 to 4 core cycles, then    82.5 to 142.2 ns          72.5 to 125.0 ns
                                                         3 to 5 wclk cycles
first sync mark after a 10 ns pulse, from the rise       10 to 12 core cycles,       139.6 to 199.4 ns         122.5 to 175.0 ns
                                                         then 3 to 5 wclk cycles
``st_rclk_up[p]`` falls after ``sig_lost[p]`` rises      4th or 5th core edge        21.4 to 35.7 ns           18.75 to 31.25 ns
running flag after the release                           3rd or 4th rclk edge        45.5 to 90.9 ns, 100 to   40.0 to 80.0 ns, 100 to
                                                                                     200 ns at 20 MHz          200 ns at 20 MHz
``st_rclk_up[p]`` rises after the running flag           4th or 5th core edge        21.4 to 35.7 ns           18.75 to 31.25 ns
``st_rclk_up[p]`` rises after ``sig_lost[p]`` falls      7th or 8th core edge        42.9 to 57.1 ns           37.5 to 50.0 ns
earliest ``st_rclk_up[p]`` after ``sig_lost[p]`` rises   14th or 15th core edge      92.9 to 107.1 ns          81.25 to 93.75 ns
latest ``st_rclk_up[p]`` after a long signal loss        4 core, 4 rclk and 5 core   155.2 ns (6.8 rclk        136.25 ns (6.8 rclk
                                                         cycles after the fall       cycles)                   cycles)
the same at a 20 MHz rclk                                as above                    264.3 ns (5.3 rclk        256.25 ns (5.1 rclk
                                                                                     cycles)                   cycles)
wclk or rclk domain in service after ``rst_n`` rises     16 of its cycles at most    363.6 ns, 800 ns at       320.0 ns, 800 ns at
                                                                                     20 MHz                    20 MHz
======================================================== =========================== ========================= =========================
