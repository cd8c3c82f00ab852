Verification
============

The block is verified at its top-level ports by a self-checking testbench,
``cqp_tb`` in ``tb/``. It was written from *Interface* and the plan, without
reference to the RTL of the units, and it never reaches inside ``dut``, so
that it runs on the netlists as well. Around the design stand the models of the
parts of the drive that it talks to, and a transaction-level reference model of
the whole block checks every outcome seen at the ports. A unit testbench of the
residency pipeline times the cases that the ports cannot reach.

Testbench
---------

=============================== =============================================================
File                            Contents
=============================== =============================================================
``tb/cqp_tb.sv``                Clocks, resets, the design, port checks, the runs and the
                                watchdog
``tb/cqp_tb_pkg.sv``            Frame functions, the tape, stimulus controls and the reference
                                model
``tb/cqp_tb_buffer_manager.sv`` Buffer manager on core_clk
``tb/cqp_tb_write_phy.sv``      Write PHY and tape on wclk
``tb/cqp_tb_read_phy.sv``       Read PHY of one read group on its own rclk (four instances)
``tb/cqp_tb_latency.sv``        Release latency at the ports
``tb/stop_restart.py``          Runs the stop-restart simulation for several seeds and writes
                                its report
``tb/cqp_unit_residency.sv``    Unit testbench of the residency pipeline and the slot control
``tb/bench.mk``                 Make targets
=============================== =============================================================

core_clk runs at the period given by ``+period_ns``, 7.14 ns for the 140 MHz
grade and 6.25 ns for the 160 MHz grade (see "Runs at the 160 MHz grade"). wclk
and the four rclk run at 22.72 ns (44 MHz) at either period unless a run changes
them, each from its own random phase, so all six domains are asynchronous. wclk
and each rclk can stop.

The buffer manager answers every fetch request in order with a 33-beat pair
packet. Payload word i of a CQ is a hash of its identity and i, so any answer can
be rebuilt from the request and any frame checked from its header. It sends
configuration, open and close packets between pair packets, can pause
``ig_valid`` at random or for a fixed time after a header beat, and can delay its
answers. By default it reopens a released slot and closes a slot that reports a
write error.

The write PHY samples ``ws_sym`` on every wclk edge and checks each frame:
sync mark, header bytes and CRC, channel field, randomized payload against the
hash of the identity (randomized zeros for a filler), all 16 channels in step,
and no idle symbol between frames. Every frame, complete or cut, goes onto the
tape of its channel.

Each read PHY plays its group's four channels back from the tape a set number of
frames behind the write head, half a set out of phase with the set boundary. It
sends one to four sync symbols, the eight header bytes, a random number of
payload bytes and four status symbols, with random idle symbols in between, and
drives them 3 ns after its rclk edge. It can inject faults per frame: a high C1
count, a bad CRC, a corrupted set field (bad CRC), a skipped frame, and a signal
loss that stops its clock with ``sig_lost`` high. A high C1 count can also be given
to every frame of one CQ or of one channel.

Reference model
---------------

The model follows every CQ from its first placement to its end and mirrors the
block's state: configuration registers, the eight slots with their generation,
fetch order and verified bits, one log per channel, and the queued rewrites per
target channel. It takes its inputs from the ports: packets as they are accepted,
sets as the write PHY sees them counted, results as the read PHY delivers their
fourth status symbol, and releases and write errors. Events are processed in time
order 450 ns behind the ports, with the latencies at the ports allowed for, so a
result and a set count that arrive close together are seen in both orders.

A set counts as written when the write PHY has captured its 140th symbol, which is
the edge given in *Interface*, "Write and read timing". The model then checks the
placement of each slot, ages the logs by set number and logs the full slots. Each
result is resolved against the log of its channel by the table in *Interface*,
"Read-back symbols", so the model knows for every entry whether it verifies,
fails, fails as skipped or aged, or is dropped.

Where the exact cycle of an event cannot be told from the ports, the model
records the outcome as undecided and checks what must hold either way. This
happens when a result arrives within 350 ns of the aging of its entry, within
400 ns before a signal loss of its group, from a frame that starts before the
group is back in service, or with a C1 count between an old and a new threshold
just after a change. An undecided CQ must later be rewritten with its attempt
raised by one, be named by a write error, or be released with its slot.

Checks
------

================================= ==================================================================
Check                             Rule
================================= ==================================================================
Frame format                      Sync, header, CRC-16, channel field, randomizer and payload of
                                  every frame; uncounted sets carry only the channel
Set numbers                       Every counted or cut set is later than the previous one, so a cut
                                  set's number is never reused
Session                           Every counted set carries the session register
New CQs                           Placed in index order from the oldest open slot with CQs left
Rewrites                          On channel (failing channel + offset) mod 16, no earlier than
                                  the failing set + distance, attempt raised by one
Rewrite order                     Per target channel in the order of the fails; an eligible rewrite
                                  among the 16 oldest takes its slot before a new CQ or an empty
                                  slot (only where its position in the queue is certain)
Empty slots                       None while an open slot has CQs to fetch and fewer than 200
                                  units are held
Cut sets                          Placed again first, with the same CQs, attempts and slot order,
                                  but a CQ of a slot closed since the cut may be left out
Write errors                      Only for a third failure, and always within 5 us of it
Releases                          Only when all 512 CQs of the slot's generation verified, and
                                  within 600 ns of the sampling of the last pass plus 8 core
                                  cycles for each fail of its partition that can be ahead of it
                                  (see "Release 1.2 bench")
Release latency                   Never sooner than the pipeline allows, and within the bound of
                                  *Interface*, "Release latency", when the last result met no
                                  contention (see below)
No CQ lost                        At the end every CQ is verified, a write error, or dropped with
                                  its slot, and the rewrite queue is empty
Ingress                           ``ig_ready`` low in core reset, high exactly 3 cycles after
                                  ``rst_n`` rises, low at most 36 cycles for an open; requests
                                  name no identity in an empty half; ``st_proto_err`` only after
                                  a malformed beat
Write domain                      ``ws_sym`` is 0 during a write stop or core reset and
                                  ``st_wclk_up`` low during a stop. After a stop, ``st_wclk_up``
                                  falls and rises and the first sync mark leaves inside the
                                  windows of *Interface*, "Return from a stop", where too early
                                  fails as well as too late. After a reset the first sync mark
                                  comes within 16 wclk cycles
Read groups                       ``st_rclk_up`` drops for every signal loss. After a loss it
                                  falls and rises inside the windows of *Interface*, "Return from
                                  a stop", and otherwise rises within 16 rclk cycles of the
                                  release. After a core reset it rises within 16 rclk cycles of
                                  the rise of ``rst_n`` unless a loss holds the group. Frames
                                  that start more than 17 rclk cycles after the
                                  fall of ``sig_lost`` (or 23 core cycles after its rise, if
                                  later) give results
Scan mode                         With ``scan_mode`` high and ``scan_en`` low, ``rst_n`` low and
                                  ``write_stop`` and every ``sig_lost`` high at the design change
                                  nothing: ``st_wclk_up`` and every ``st_rclk_up`` stay high, and
                                  the frames, the model and the ingress checks go on as before
Status                            ``st_open`` agrees with the model whenever it has settled;
                                  ``st_queue`` stays within 256
================================= ==================================================================

The return windows are judged for every stop that finds its domain in service
and sees neither a core reset nor scan mode before its release, which *Interface*
gives as their condition. The bench counts core_clk and wclk edges from the
edges of the design's own inputs, and an input that changes in the time step of
a core edge takes that edge as its first, so the second edge of each window
covers either order. A stop that starts during a flush or a reset, or that a
reset interrupts, keeps only the bounds above. Each run prints how many stops it
judged and how many it did not. With seed 1 the twelve runs judge 30 write stops
with their first sync marks and 57 signal losses, and leave out 2 write stops
and 8 signal losses, those of the resets together and of the scan phase in
``reset_read``.

The scan phase drives ``rst_n``, ``write_stop`` and ``sig_lost`` into the design
alone, while the buffer manager, the PHYs and the model see their own copies
stay inactive. Any reset or stop that reached the design would therefore show as
a cut frame, a lost slot or a ready stall besides the check on the status
outputs.

The bound of 8 core cycles from the result FIFO to the bitmap cannot be seen at
the ports, so it is asserted in the RTL, and the bench checks the whole path from
the read-back port to ``dr_valid`` against the figure it leads to.

Release latency
---------------

``cqp_tb_latency`` decodes the four read-back ports as the verify unit does and
keeps every result that the block will take (right CRC, full bit, channel
field), with the rclk edge that sampled its fourth status symbol. For each
release it asks the reference model for the last pass that completed the slot,
which is the latest first pass of the slot's 512 CQs at the ports, and measures
from that edge to the core_clk edge that drove ``dr_valid``. The core period is
measured at core_clk, and the rclk part is the third rclk edge after the symbol
as the port shows it, so the check follows the clock periods of each run.

Every release whose last pass the model decided must come more than 10 core
cycles after that third rclk edge, because contention only adds. A release whose
last result met no contention must come within 11 core cycles of it. The model
may leave a CQ of the slot undecided (see above), and the release is then not
judged. Contention is taken from the ports with a margin:

=================================== ====================================================
Contention                          Seen at the ports as
=================================== ====================================================
a result ahead in staging           another result of the group still waiting for the
                                    staging register, which takes one a cycle
a result ahead at the FIFO head     the group's results taken in order, each holding
                                    the head for 4 core cycles, and 16 more when it may
                                    fail (C1 above a threshold that the ingress port
                                    wrote or held within 2 us of it)
a pass of another partition         another group's result that may pass, sampled no
                                    later than this one or written into its FIFO less
                                    than a core cycle after it, whose pass can come
                                    later than one cycle before this one (same word:
                                    later than this one)
a fail being taken                  ``st_queue`` changes or ``st_err_valid`` from 40 core
                                    cycles before the FIFO write to 20 after
a written set being logged          the first sync symbol of a set on channel 0 from 40
                                    core cycles before the FIFO write to 12 after
the clears of an open               a bit of ``st_open`` rising within 50 core cycles
                                    after the FIFO write
=================================== ====================================================

Each release prints one line that starts with ``latency:`` and gives the time
from the last read-back symbol, and the limit when the release is judged or the
reason when it is not. A release over the limit prints ``BENCH FAIL``.

With seed 1 (``make bench``) the runs release 14 data sets, and 8 are judged:

================ ========= ======= ============================================
Run              Releases  Judged  Judged latency (limit 146.7 ns)
================ ========= ======= ============================================
``workload``     1         1       145.4 ns
``rewrite``      1         1       143.2 ns
``errors``       1         0       a result staged ahead
``aging``        1         1       143.6 ns
``bitmap``       1         0       a result staged ahead
``config``       1         1       140.0 ns
``reset_core``   1         1       145.0 ns
``reset_write``  3         1       144.3 ns, two with a result at the head
``reset_read``   1         0       a result at the head
``tape_stop``    1         1       144.1 ns
``late``         1         1       141.3 ns
``stop_restart`` 1         0       a CQ left undecided by the model
================ ========= ======= ============================================

The bench binary was also run with ``+seed=1`` to ``+seed=40`` for each of the
twelve runs, and all 480 runs passed. They released 588 data sets and judged
261 of them, the slowest at 146.7 ns, which is the limit itself when a core_clk
edge falls on the third rclk edge. Of the others, 95 had a result staged ahead,
118 a result at the FIFO head, 83 a pass of another group at the grant, and 31 a
CQ left undecided by the model. ``aging`` judged all 40 of its releases,
``workload`` 13 of 40 and ``bitmap`` none.

The check was seen to fail on a copy of the repository outside the work tree,
with one more register on the release (``dr_valid``, ``dr_slot`` and ``dr_gen``
taken through one more flop in the top), then with one more stage between the
bitmap write and the slots' verified count, and then with the result FIFO's
write pointer synchronized through one flop instead of two. The first two make
8 of the 12 runs fail, each on its judged release, for example::

    FAIL  workload  (1503 ms): BENCH FAIL 123861.150 ns: latency: slot 0 released 152.570 ns after its last read-back symbol (channel 0) with no contention, limit 3 rclk + 11 core cycles = 146.700 ns

The runs ``errors``, ``bitmap``, ``reset_read`` and ``stop_restart`` still pass,
because none of their releases is judged. The shorter synchronizer fails the
same 8 runs on the lower bound::

    FAIL  workload  (912 ms): BENCH FAIL 123846.870 ns: latency: slot 0 released 9.82 core cycles after the third rclk edge of its last read-back symbol (channel 0), the pipeline needs more than 10

============================== ====================== ===================
Change                         Bench before the check With the check
============================== ====================== ===================
one more release register      12 passed              4 passed, 8 failed
one more stage to the slots    12 passed              4 passed, 8 failed
one-flop write synchronizer    12 passed              4 passed, 8 failed
============================== ====================== ===================

Assertions
----------

``make bench`` builds the bench with Verilator's ``--assert``, so the RTL's
assertions run in every run, and one that fails stops the run, which then
fails. The four-state runs keep assertions on too, and such a run passes only
when the simulator also exits with status 0, because the simulator reports a
failed assertion and still runs on to ``BENCH PASS``. With the residency's
latency constant raised from 3 to 4 in the scratch copy, which changes only its
assertion, all 12 runs of ``make bench`` fail on it::

    FAIL  rewrite  (213 ms): [21438000] %Error: cqp_residency.sv:350: Assertion failed in cqp_tb.dut.u_residency.unnamedblk9: 'assert' failed.

and both four-state runs fail with exit status 1 and the simulator's report of
the failed assertion, where the four-state target had passed them before. The
sign-off command builds its bench without assertions, which is why the latency
check is written in the bench and not as an assertion.

Runs
----

Each run is started with ``+test=NAME`` and an optional ``+seed=N``. Design review
cases are named by their number in the design review.

================ ======================================================================= ====================
Run              Drives and checks                                                       Covers
================ ======================================================================= ====================
``workload``     Every slot of every set full at 44 MHz wclk and rclk, two slots open    Sustained write,
                 and reopened on release. Prints ``FIGURE write_symbols_permille``       ingress budget
                 over 30 sets (must be 1000) and ``FIGURE ingress_busy_permille``
                 (must be at most 625). Its activity is the one used for power
``rewrite``      High C1, bad CRC and skipped frames at random, a whole set failing,     R1, R2, R5
                 one corrupted set field with a bad CRC, offset 5 and distance 3;
                 the last rewrites leave empty slots between CQs on a channel
``errors``       Slot 5 alone. Two CQs fail every attempt: third failure, write error,   R14, write errors,
                 close of the slot and an open that waits for its old generation, then   log entries
                 a full data set of the new generation. That generation is made even:
                 from an even first generation the slot is closed with CQs outstanding
                 and opened once more before the victims. Then, in slots 1 to 3, every
                 frame of channel 14 fails with offset 0 and distance 16, so the
                 channel carries 16 sets each of attempts 0, 1 and 2, and a third
                 attempt fails from every entry of its log. Each must be a write
                 error and never a rewrite
``aging``        Read-back 18 sets behind for 22 sets: entries age out of full logs,     Log overflow,
                 units run short and new CQs stop. Then 16 sets (``LOG_DEPTH``) behind   aging, units
                 for 6 sets, where every result comes half a set before its entry
                 ages and must still verify, then read-back returns to 3 sets
``bitmap``       Four read groups at different rclk periods with no payload or idle      R3
                 symbols, so the passes of one bitmap word from all groups drift
                 through every distance. A second data set pairs the groups on one
                 set (read-back 3, 3, 4 and 4 sets behind) at other periods, so that
                 passes of two partitions also meet on a word 4 cycles apart
``config``       Offset, distance and threshold changed while fails are injected,        Configuration
                 then a write to an unknown register, an unknown beat type and an        registers, protocol
                 open of an open slot, each with ``st_proto_err``, and core resets       errors
                 that clear it
``reset_core``   ``rst_n`` alone in mid-traffic, then six 10 ns pulses across the        Resets, session
                 boundary of a set, each followed by a session write in the first
                 cycle. Frames of earlier sessions are read back with high C1 and
                 must be dropped by session. The first reset is 10 ns long from
                 the simulator's start state
``reset_write``  ``write_stop`` alone with wclk stopped (300 and 50 core cycles), and    R8, R9, R11, R13,
                 for 300 core cycles with wclk running, when ``ws_sym`` must stay 0
                 10 ns pulses just before and one edge after the edge that counts a      50-cycle stop,
                 set, 5 and 10 ns pulses in each of eight core cycles after a set        cut frame read back
                 boundary, and a stop with pair answers and requests in flight.
                 Read-back at 2 sets plays the cut frames back
``reset_read``   ``sig_lost`` alone with rclk stopped for each group, pulses at each     Signal loss,
                 2 ns step across the rclk edge that writes a result, and all six        resets together,
                 resets together at 10 ns. Then scan mode in mid-traffic: for 60 core    scan mode
                 cycles ``rst_n`` is low and ``write_stop`` and every ``sig_lost`` high
                 at the design only
``tape_stop``    All read groups lost for 22 sets with distance 40, so every log fills   R12, R15, full queue
                 and ages into the queue until it holds 256, then a tape stop of 400
                 core cycles, then the groups return
``late``         ``ig_valid`` pausing 700 cycles after header beats, then shorter        Late payload, R10
                 pauses at random, then a write stop whose first answers come 300
                 cycles late
``stop_restart`` 40,000 core cycles of the workload with wclk and each rclk stopping     Stop-restart
                 at random for 50 to 2,000 core cycles with their reset asserted         simulation
================ ======================================================================= ====================

Every run but ``workload`` ends by draining: no new slots are opened and every
open slot must be released. ``config`` then goes on to its protocol errors.
``errors`` first closes the three slots of its last phase, which hold the write
errors of channel 14, and then checks that the rewrite queue is empty.
``workload`` ends by closing its slots, after which their CQs count as dropped.

Residency unit testbench
------------------------

``cqp_unit_residency`` holds ``cqp_residency`` and ``cqp_slots``, wired as in
the top, with the bitmap macro's model. It plays the four partition heads (a
head pops at the edge after its grant and can show the next pass one edge
later), the buffer manager's commands and the placement's takes, so every grant
and every command lands in the cycle that a case needs. Unlike the top-level
bench it looks inside its design. It follows every bitmap operation from S1 to
its port B write and checks the word, the latency of 3 edges from the pop, the
written data against its own image of the bitmap, forwarding from exactly the
operations one and two ahead on the word, and the bits that the count receives.
A clear must write zero to its own word, no pass may be granted with a clear,
and only passes of one word may merge. The slot's verified count is checked
after every count and at every open. The bench also keeps its own count of each
slot's outstanding CQs, one up for every take and one down for every pass of the
slot's generation at the count, and compares the slots' outstanding count with
it at every edge, two edges after the take or count that changed it. A pass that
would take its own count below zero is a fault of the bench's stimulus. The
cases run in one simulation, each from the slot state that the one before
leaves:

============================ ============================================== ==============================================
Case                         Stimulus                                       Checked
============================ ============================================== ==============================================
Forwarding distance          a data set as 256 pairs of passes, one pair    each pair at its distance, forwarding from one
                             on a word at a time from two partitions,       ahead at 1 and from two ahead at 2, every
                             granted together (51 pairs) and 1, 2, 3 and 4  word ``ffff``, count 512, one release of the
                             cycles apart (52, 52, 51, 50)                  slot's generation
Close behind the last pass   510 passes, then the last two granted          last word ``ffff``, count 510, no release;
                             together and the close taken at the next edge, after the reopen the next generation, count
                             then a reopen                                  0 and every word clear
Pass during the clears       a bit in every word, close, open, and from the granted exactly 35 cycles after the open is
                             edge after the open is taken a pass of the old taken, slot open after 34, every word clear,
                             generation for word 16 at a head               count 0
First pass after an open     CQs 496 to 511 but 505 verified, close, open,  granted 35 cycles after the open is taken, its
                             and from the edge after the open is taken a    read at the write of the clear of word 31, the
                             pass of the new generation for CQ 505, whose   word holds bit 9 alone, count 1
                             take comes as the slot opens
Pass after the close         one CQ taken, close, then its pass             its word unchanged, outstanding count 0, the
                                                                            next open carried out
Duplicate pass at full count 511 passes, then the last CQ's pass and, one   one release, count 512, outstanding count 0
                             cycle behind it, a second pass of that CQ      up to the second pass
============================ ============================================== ==============================================

``make unit-residency`` builds it with Verilator's ``--assert``, so the latency
assertion of ``cqp_residency`` is checked as well, runs it and passes when the
last line is ``BENCH PASS``. Each case prints its number of errors. The log is
``build/unit/residency.log``. Build and run take about 13 s, so the target is
one of the landing checks. All six cases pass with no error.

Running
-------

``make bench`` builds the bench with Verilator and runs its thirteen runs (the
sign-off's twelve and ``read_return``) with seed 1, ``make bench-NAME`` runs one, and ``make stop-restart`` runs
``stop_restart`` for the seeds in ``tests/cases/stop_restart_seeds.txt`` and writes
``build/bench/stop_restart/stop_restart.rst``. Logs are in ``build/bench/``.
``+trace`` prints every counted set and every rewrite, and ``+limit_ns=N`` moves
the watchdog from its default of 700 us.

The twelve runs take about 20 s together when they pass, the longest
(``reset_write``, ``errors`` and ``bitmap``) about 2.5 to 3 s. The sign-off
command builds and runs the same bench, with core_clk at 7.14 ns in the
configurations of both grades. The bench also runs in the four-state simulator
(see ``tools/``) with the same file list, and there it also checks that no
control output and no write symbol is unknown after reset. The runs with
core_clk at 6.25 ns have targets of their own, described next.

Runs at the 160 MHz grade
-------------------------

The bench is locked, and ``tb/`` is the same for both grades. It takes its core
period from ``+period_ns`` and holds wclk at 22.72 ns whatever the period, so
the 160 MHz grade is simulated with core_clk at 6.25 ns beside the same write
and read clocks as before. These targets repeat the 7.14 ns runs at
``GRADE_PERIOD_NS`` (6.25 ns). They reuse the bench builds of the 7.14 ns runs
and keep their logs apart, under ``build/bench/period_6.25`` and
``build/bench_checks/period_6.25``:

======================== ====================================================== ======================
Target                   Runs                                                   At 6.25 ns
======================== ====================================================== ======================
``bench-grade``          the thirteen runs of ``make bench``                    13 passed
``stop-restart-grade``   ``stop_restart`` for the seeds of                      5 of 5 seeds passed
                         ``tests/cases/stop_restart_seeds.txt``, with its
                         report
``wrap-grade``           ``set_wrap``                                           passed
``wrap-probes-grade``    ``set_wrap`` on the copy without the modulus and on    each caught
                         every probe, each of which it must catch
``depths-grade``         ``make depths`` at LOG_DEPTH 12, 16 and 24             22 of 22 runs at each
                                                                                depth
======================== ====================================================== ======================

The results are those of the commit that added the targets, when the package
still held LOG_DEPTH 13, and the release run's are in *Releases*, "Release
3.0". ``make signoff`` runs all five beside the 7.14 ns runs, which stay as
they were.

A shorter core period changes two things that the bench sees. A write or read
cycle holds more core cycles (3.64 at 6.25 ns against 3.18 at 7.14 ns), and the
bench's own times in ns, such as the 10 ns reset pulses, the read PHY's 3 ns
drive delay and the model's windows, span more core cycles. The runs show that
every check holds with both. They do not run the grade's fastest write and
read clocks: wclk stays at 22.72 ns and rclk at 22.72 ns (22.4 to 25.0 ns in
``bitmap``), so 50 MHz is never simulated. The grade's tightest ratio, 3.2 core
cycles a write cycle at 50 MHz, is covered by the 7.14 ns runs instead, whose
3.18 is no easier. That is why the sign-off configurations of both grades run
their bench at 7.14 ns, and only the 160 MHz grade's power run takes core_clk
at 6.25 ns.

The bench's ``tb/stop_restart.py`` passes ``+period_ns=7.14`` whatever make
gives it, and ``tb/`` is locked, so ``stop-restart-grade`` runs the seeds
through a step of our own, ``scripts/stop_restart_period.py``. It imports the
bench script, keeps its seed reading, runs and report, and swaps only the
period on each run's command line. It stops when the bench script no longer
passes ``+period_ns=7.14``, states the core period and the bench's 22.72 ns
wclk in the report, and fails a seed whose log has no model summary, which the
bench script alone would pass. It was seen to fail on a bench that exits with
1, one that prints only ``BENCH PASS``, a missing bench and a missing seed
file. ``depths-grade`` runs its seeds through the same step, and
``scripts/log_depths.py`` refuses a depth whose seeds would run at another
period than its other runs, and states the period in its summary. The hand-off
carries the stop-restart reports of both periods.

Release 3.1 keeps ``tb/`` as release 2.0 left it. Its sign-off draws, at
LOG_DEPTH 14, are in *Releases*, "Release 3.1".

Release 1.1 bench
-----------------

Release 1.1 kept ``tb/`` as released and applied its test changes as patches
to a copy of the tree. Release 2.0 holds them in ``tb/`` itself. The
return patch added the run ``read_return``, whose cases (``return_44mhz``,
``return_20mhz``, ``loss_in_release``, ``stop_after_return``,
``reset_in_stop`` and ``scan_loss``) each cover all four read groups. It checks
the rise of ``st_rclk_up[p]`` at both edges of its window (*Interface*,
"Return from a stop"), and starts a frame at the first rclk edge that sees
``st_rclk_up[p]`` high, whose results are judged exactly. Results from frames
that start at or after that edge are no longer undecided, so the weakness
below about the first frames after ``st_rclk_up`` rises holds for release 1.0
only. The sign-off's bench takes at most twelve runs, so there ``reset_read``
ends with these cases.

The wrap patch adds the run ``set_wrap``: the sustained workload to set 1,645,
with faults and rewrites around every multiple of 256, entries aged and
skipped across the wrap at 1,024, a write stop at set 1,021 and a signal loss
at set 1,027. It takes about 45 s and runs in ``make wrap`` (in CI too). In
release 1.1 it also ran on release 1.0's RTL, where only the return checks
failed. A copy with the held-rewrite eligibility compared without the modulus
fails it (``make wrap-nomod``, run by ``make wrap-probes``). The aging, matching and skip compares were not
broken one by one, so they are judged across the wrap by the run but no
mutation of them was tried. Run records are in ``runs/eco-bench.rst``.

The sign-off's mutant draws follow the patched RTL. In the release run
rel-1.1 the partition's draw caught 28 of 30 and 20 of 20, leaving partition 2
and 12 of the table under "Surviving mutants", and the top's caught 28 of 30
and 18 of 20, leaving top 28, 30 and 108 of that table and one new survivor:

================================================ ============================================
Mutant                                           Reason
================================================ ============================================
log match ``compared`` stuck at 1 (top 107, in   Equivalent, proved from a core reset by the
``u_part3.u_log_match``)                         equivalence check of the mutated module
                                                 against the original (see "Release 1.2
                                                 bench"). ``compared`` enters only
                                                 ``result_free``, and each use of that (drop,
                                                 pass, fail and skip loads) is also gated by
                                                 ``compared_drop``, ``compared_pass``,
                                                 ``compared_fail`` or ``compared_skip``, which
                                                 are loaded with ``result_valid`` in the same
                                                 cycle as ``compared`` and so are 0 whenever
                                                 it would have been 0
================================================ ============================================

Partition 2 (bit 8 of the set number stuck at 0 in the log match's order test)
no longer stands for want of a run: ``set_wrap`` catches it (``make
wrap-probes``, with the mutant as ``tests/cases/set_wrap_probes``), with
``ch 10 set 267 holds a new CQ although rewrite of 1.4.449 ... was queued``.
It survives the sign-off's draw because ``set_wrap`` is not among the twelve
runs of the sign-off's bench. In that probe release 1.1's model then stopped on
a null handle (``entry_passed`` on a CQ that it had already forgotten), after
the fails were printed. Release 1.2's model counts such a pass as a failure
(see "Release 1.2 bench").

The patched bench of release 1.1 judged the late edge of the rise window only
for stops that began while the group was in service, allowed a release 20 us
after its last pass when a fail was taken in the 2 us before it, and had no
check of the slots' outstanding count in the unit testbench. "Release 1.2
bench" gives what is judged now. After a core reset the early edge is the 5th
core edge after ``rst_n`` rises and then the running flag, a bound that
*Interface* does not state as a window. The model forgets verified CQs at their
release, and ended CQs once their slot's generation number comes back after 16
opens.

Release 1.2 bench
-----------------

Release 1.2 added its bench changes as patches in the same way, and release
2.0 holds them in ``tb/``. They close the
limits of release 1.1's bench listed above, either with a check or, where
*Interface* gives no rule, with the reason why none can be made.

Slot commands and write errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At LOG_DEPTH 12, ``set_wrap`` failed with seeds 1, 2 and 4 on release 1.1's
RTL and bench (``new CQ 1.1.0 placed from a slot that is not open`` at
3,419,599 ns). Two faults lay behind it. The fail arbiter reported a write
error for a third failure whose slot had been closed, and the buffer manager of
the bench closed that slot a second time while its open waited. The model then
counted the slot as open as soon as the open arrived, so that close took effect
in the model but not in the design ("Slot not open: no change"), and the next
open raised the model's generation a second time. Release 1.2 reports a write
error only for a live fail, and the model follows *Interface*, "Collisions and
their outcome":

* An open of a closed slot waits in the model until the design carries it out,
  which the model sees as the rise of ``st_open``.
* A close while the open waits changes nothing, and a second open joins the
  waiting one, so the generation rises once.
* A write error of a slot that is not open, or of an old generation, fails the
  run.

With the fixed model and release 1.1's RTL the same ``set_wrap`` stops on the
fault alone, with 1 error in place of 10,343::

    BENCH FAIL 3313727.550 ns: write error for CQ 1.0.52, slot 1 is not open

The directed case ``reopen_wait`` drives these meetings at LOG_DEPTH 16 on
slot 5: a write error, a close and a reopen that waits while CQs of the old
generation are outstanding, a third failure of the old generation while the
open waits, and then a close and an open while it still waits. It checks the
outcome of each step and fails with its own message where it cannot reach one.
It runs alone (``+test=reopen_wait``) and at the end of ``errors``, after a
core reset, as ``read_return`` runs inside ``reset_read``, so the sign-off's
twelve runs include it. It adds 75 us of simulated time to ``errors``, under a
second of wall time.

======================= ======================= ===========================================
RTL                     Model                   ``reopen_wait``
======================= ======================= ===========================================
release 1.2             release 1.2             passes (seeds 1 to 5, and at LOG_DEPTH 12)
release 1.1             release 1.2             fails with 2 errors, the first
                                                ``case reopen_wait: write error for 5.1.80,
                                                whose slot 5 is not open``
release 1.1             release 1.1             fails with 34 errors
release 1.2             release 1.1             fails with 33 errors, so the model fault
                                                alone is caught
======================= ======================= ===========================================

Release 1.2's ``make eco12-bench-1.1-catches`` ran the twelve runs and
``read_return`` of its bench on release 1.1's RTL. It passed only when
``errors`` failed, on write errors alone with ``reopen_wait``'s first, and
every other run passed; on release 1.2's RTL it failed, as it must. It needs
release 1.1's RTL beside the bench and stays at commits 07cc3c1 and dd6ed17
(README, "Rebuilding a release").

The case leaves these points open. A write error reported within 300 ns of the
close of its generation is accepted, since a close can be held behind an open's
bitmap clear; the design takes 3 cycles. The model's waiting open assumes that
a command reaches the slots 2 cycles after its beat, which a command held
behind a clearing open could break, though no run does so. A close or an open
during the bitmap clear of a waiting open that has just started is not driven
(*Protocol models*, "Cases for the testbench").

Empty slots at a full queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check that no slot stays empty while an open data set has CQs to fetch is
skipped while the queue's units are above 200, since a new CQ is then held back
(*Interface*, "Placement"). It read the model's units when it judged the set,
about two sets after the set was placed. In ``set_wrap`` with seed 6 a close of
slot 1 dropped the CQs that had held the queue at 256 units between the two, so
a set that was rightly empty failed (``ch 0 set 16 empty while slot 0 has CQs
left (next 0)``). The model now keeps the units of each set as it counts as
written and judges set n + 2 with those. Seeds 1 to 6 of ``set_wrap`` then
pass, and a copy of the RTL that caps the queue at 40 units still fails
``workload`` (``ch 1 set 4 empty while slot 0 has CQs left (next 40)``).

Release bound
~~~~~~~~~~~~~

The last pass of a data set can wait at the head of its result FIFO while the
fails of its own partition are taken (*Interface*, "Release latency"). Each
fail costs at most 7 core cycles there: one to load it, one for the arbiter to
register its take, up to three more while the arbiter serves the other
partitions in turn, one for the pop and one to compare the head again before
the next fail is loaded. We allow 8 so that a written set logged in between is
covered too. A partition holds at most one fail per log entry, 4 x LOG_DEPTH =
64 of them, so every fail that arose more than 64 x 8 core cycles (3.66 us)
before the last pass has been taken by then.

The model therefore expects the release within 600 ns of the sampling of the
last pass, plus 8 core cycles (57.1 ns) for every fail and every undecided
result of that pass's partition in the 3.66 us before it. The bound is 4.3 us
at most, where release 1.1 allowed 20 us after any fail in the block. For
example, a last pass with four undecided results of its partition ahead must
be released within 828.5 ns. The note of each release gives the bound and the
fails it allowed for.

Seeds 1 to 6 of the thirteen runs and ``set_wrap`` released 423 data sets, all
within 248.2 ns of their last pass. 21 of them had fails ahead, at most four.
A probe of the log match in a scratch copy of the bench saw a result wait 56
core cycles behind 13 skipped entries of its channel, about 3.4 cycles a fail,
so the allowance of 8 holds with a margin. With the release taken through 100
more flops in a scratch copy of the top, ``workload``, ``read_return`` and
``reset_read`` fail, first on ``st_open`` and then on this bound, for example
in ``reset_read``::

    BENCH FAIL 349113.870 ns: return: ... slot 0: all 512 CQs verified but no release within 828.5 ns of the last pass (4 fails of its partition ahead)

Read group returns
~~~~~~~~~~~~~~~~~~

Every return of a read group now has a late bound:

================================================ =============================================
Return                                           Late bound
================================================ =============================================
loss that begins in service, no core reset or    late edge of its window in *Interface*,
scan mode before its release                     "Return from a stop" (as in release 1.1)
core reset with no loss at the rise of ``rst_n`` 16 rclk cycles after ``rst_n`` rises (new)
loss that begins while the group is out of       16 rclk cycles after ``sig_lost`` falls, or
service, or that spans a core reset              after 23 core cycles from its rise if later
================================================ =============================================

The bound after a core reset is the one that *Interface*, "Resets", gives for
every rclk domain, and the bench measures it to the core_clk edge that shows
``st_rclk_up[p]`` high, with 3 core cycles for the status flop and its
sampling. A loss that rises before the group is back takes the return over.
With seed 1 the check judges each group after 8 resets in ``reset_core``, 4 in
``reset_read``, 3 in ``config``, 2 in ``read_return`` and after the first
reset of every other run. A read stop that stays closed after a core reset
until the next loss, in a scratch copy of the RTL, fails ``reset_core`` at
once::

    BENCH FAIL 396.270 ns: return: st_rclk_up[0] still low 386.2 ns after rst_n rose, expected within 16 rclk cycles (384.9 ns)

Without the check, that copy failed 9 of the 13 runs only through what follows
from it, first as ``ch 6 set 53 empty while slot 0 has CQs left``.

A loss that begins while the group is out of service cannot be judged at a
window, because *Interface* states the windows only for a stop that begins
while ``st_rclk_up[p]`` is high. Its flush is tied to the stop flag that a loss
sets, and a loss that rises before the release of an earlier one finds the flag
still set. Its release then depends on how far the earlier flush has gone,
which no port shows, and it can come after the late edge of the window that
the loss would have had in service. These returns keep the early edge and the
bound of 16 rclk cycles. We judged them against the in-service window in a
scratch copy of the bench, and all 16 such losses of ``reset_read`` and
``read_return`` fell inside it, but *Interface* does not promise that.

Passes of ended CQs
~~~~~~~~~~~~~~~~~~~

A pass, an undecided result or a logged entry of a CQ that the model has
already ended is now a ``BENCH FAIL`` line, and the run goes on to its summary.
With the partition's set-order mutant (``tests/cases/set_wrap_probes``)
``set_wrap`` ends normally with 28,347 counted errors, 16 of them passes of
ended CQs such as ``model: log entry 0.6.251 of ch 3 set 420 passed after its
CQ ended``. The first line is still ``ch 10 set 267 holds a new CQ although
rewrite of 1.4.449 ... was queued``.

Outstanding count of the slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The duplicate case of release 1.1's unit testbench took the slot's outstanding
count from 0 to 1023, and the next open did not clear it. The testbench was
wrong there, not the design. A pass is the verification of one log entry
(*Interface*, "Partition ports"), a channel logs a CQ once for each set in which
it is written (*Interface*, "Write and read timing"), and a CQ is placed again
only as the rewrite of an entry that failed. A placed CQ is outstanding until
it verifies (*Interface*, "Data-set slots"), so a verified CQ is never placed
again, and a second pass of one CQ never reaches the slots. The sentence of
*Interface*, "Results, fails and the bitmap", that a second pass of one CQ
changes nothing is about the verified count, and the design keeps that count
at 512 with one release. The slots count a resolution for every pass of the
slot's generation, set bit or not, because a pass that arrives after its slot
closed sets no bit and must still resolve its CQ so that the slot drains.

The unit testbench now checks the outstanding count at every edge (see
"Residency unit testbench"). The first pass after an open is taken before it
is counted, as placement would, and the new case "Pass after the close" gives a
slot one outstanding CQ, closes it and passes that CQ. The duplicate case stays
because it is the only case in which a lost forward shows in the count. Its
second pass resolves a CQ that was never taken, so the count is judged up to
that pass and not after it, the log says so, and the case runs last.

==================================== =============== =========================================
Change in a scratch copy             Release 1.1     Release 1.2 unit testbench
==================================== =============== =========================================
a take counted in every slot         all cases pass  forwarding distance, 7 errors: ``slot 0
                                                     outstanding count 1, expected 0``
passes resolved by the bits they set all cases pass  pass after the close, 2 errors: ``open
                                                     after the pass of a closed slot not
                                                     carried out within 200 cycles``
take after the count (release 1.1)   not checked     first pass after an open, 1 error: ``the
                                                     bench resolved more CQs than it took``
==================================== =============== =========================================

Mutants 107 and 8
~~~~~~~~~~~~~~~~~

``make equiv-mutants`` proves each mutant of ``tests/cases/equiv_mutants``
against the module it changes, with the equivalence check of ``tools/``. The
mutated module is synthesized alone and compared with the unchanged module of
the patched RTL from one cycle of ``core_rst_n`` low, with registers free to
differ. A patch in ``equivalent/`` passes only when it is proved equal and one
in ``different/`` only when it is found different, and no answer fails the
target. It is one of the landing checks.

========================== =============================== ========== ==================
Patch                      Change                          Expected   Result
========================== =============================== ========== ==================
log_match_compared_1       ``compared`` stuck at 1 (107)   equal      proved equivalent
log_match_compared_noreset ``compared`` never reset (8)    equal      proved equivalent
log_match_compared_0       ``compared`` stuck at 0         different  found different
log_match_stale_noreset    ``stale`` never reset           different  found different
========================== =============================== ========== ==================

The proof holds from a core reset, which every instance sees before use. A
proof from any start state gave no answer, because the original keeps a
register that the mutant has lost, so nothing is claimed there.

The top's draw of release 1.2 (runs rel-1.2 and rel-1.2b) leaves one new
survivor, 8: ``u_part0.u_log_match.compared`` is never reset. ``compared``
enters only ``result_free``, and every use of that is gated by a ``compared_*`` flag that
is reset to 0 and loaded with ``result_valid`` at the same edge as
``compared``, so the value that the mutant keeps through a reset is never
seen. The patch ``log_match_compared_noreset`` proves it equal. A patch whose
name ends in ``_noreset`` is compared under two more assumptions (tools/
gives the keys): an edge of core_clk does not count as the clear ends, which
holds because the core reset is released in step with core_clk by the top's
synchronizer and the sign-off times its recovery and removal; and the rule
that pairs each register's controls is off, since the mutant's register has
no clear to pair, so glitches on the reset are not looked for in this proof
(the sign-off's crossing and timing checks judge the real reset). Without the
first assumption the check reported a difference at ``result_pop`` with a
witness marked incomplete, in which the core reset falls a second time. The
control ``log_match_stale_noreset`` takes ``stale`` off its reset, so that a
written set can be taken in the first cycle after a reset, and is found
different under the same assumptions. The sign-off's own draw still counts 8
as a survivor: its own proof, which starts from zeros, did not replace it.

Open points
~~~~~~~~~~~

``set_wrap`` with seed 6 failed at 3.31 ms with ``ch 0 set 16 empty while slot 0
has CQs left (next 0)``, on release 1.1's bench as well. The empty set was
right, and the check is mended (see "Empty slots at a full queue"). Seeds 1 to
6 pass.

Bench of release 2.0
--------------------

Release 2.0 keeps release 1.2's bench as it stands: ``tb/`` is release 1.0's
bench with the bench patches of releases 1.1 and 1.2 applied in order
(``bench-return``, ``bench-set-wrap``, ``bench-runs``, ``bench-1.2-collisions``,
``bench-1.2-depths`` and ``bench-1.2-weaknesses``), and nothing in it changes.
The sign-off's bench is still the twelve runs of the design descriptions, and
``set_wrap``, the log depths and the stop-restart seeds run beside it in
``make signoff``. A survivor that the bench does not catch is listed, not
tested away.

At LOG_DEPTH 13 the sign-off's draw (run rel-2.0) catches 28 of 30 mutants and
19 of 20 in control logic at the top, leaving 28, 30 and 108, and 28 of 30 and
20 of 20 in the partition, leaving 2 and 12. These are survivors of the table
under "Surviving mutants", with the reasons given there. The top's 8 and 13 of
earlier draws were not drawn again or were set aside as equivalent by the
sign-off's own proof.

The checks that this release adds stand outside ``tb/``, and each was seen to
fail on a bad input: the reset release against 5 ns of partition insertion
(``make removal-5ns``, whose bad input clocks the core synchronizer from the
core_clk port), the spare flip-flops in the scan shift (``make
test-scan-spare``, whose bad input clocks one), and the cell count by stage
and class (``make test-census``, on a small level and four broken copies).

Clear register
--------------

The clear register (*Interface*, "Configuration registers") came with release
2.1 as a metal-only ECO and is part of ``rtl/`` from release 3.0. It has a
directed case of its own, ``tests/clear/cqp_clear_tb.sv`` (top
``cqp_clear_tb``), since ``tb/`` stays equal to the locked bench and the
sign-off's bench already holds its twelve runs. The case reuses the bench's
package, model, buffer manager, PHYs and latency monitor unchanged, and looks
only at the design's ports. It runs in three parts:

* With no slot open it drives the ingress itself and compares
  ``st_proto_err`` with the value that *Interface* gives at every edge (279
  edges): writes to unknown addresses (0x07, 0x06, 0x00, 0x85), clears with
  values 1, 0xFF and 0xFFFFFFFF, writes with bit 0 clear or only reserved bits
  set, unknown beat types and a pair packet with no request, and every meeting
  of the table at its edge.
* ``rst_n`` during and after clears and errors.
* A workload on slot 0 from the bench's buffer manager and PHYs, with C1
  faults and one set forced to fail, so that some of the 22 clears meet a
  queued rewrite, answers with a wrong pair number or identity right after a
  clear, and refused opens before and after one. The model runs to the end:
  512 CQs verified, every fail rewritten, the slot released, writes at 1000
  per mille and every domain in service throughout.

============================== =========================================================
Target                         Runs
============================== =========================================================
``clear-rtl``                  the case on ``rtl/``, in Verilator
``clear-mutants``              the case on four mutants of the register's lines, each
                               of which it must fail
``clear-netlist``              the case on the routed top with the partition's routed
                               netlist and the kit's cell models, in the simulator, from
                               X and without timing
============================== =========================================================

``clear-rtl`` and ``clear-mutants`` are landing checks, and ``make signoff``
runs all three. In the sign-off configurations of both tops, at either grade,
the case is an ``[[extra_bench]]`` (seeds 1 and 2): it counts for coverage and
mutants, but not at ``--release``, and the sign-off runs it on the RTL alone,
so ``make signoff`` runs the netlist target. At ``--release`` only the locked
bench judges the mutants, and it never writes 0x05, so a mutant of the
register's lines would survive there.

The four hand-written mutants of ``tests/cases/clear_mutants`` (bit 0 ignored,
0x05 still a format error, bit 1 in place of bit 0, and a clear that wins over
a format error) are the case's bad input, since no build without the register
is left to fail it. Each must make the case fail on a step of the clear, with
the unknown-address step passed and no failed assertion, crash or time-out,
and a patch that changes only a comment is reported as missed.

The case has limits. A pair packet with a wrong pair number or identity is
made by changing the buffer manager's own answer in place, which assumes that
such a packet still answers the oldest request. A refused open is judged
only against the bounds that *Interface* gives, since it gives no exact edge.
``rst_n`` falls a quarter cycle after the edge before the clear's edge, not at
it. The case runs with core_clk at 7.14 ns only.

Answers owed across write stops
-------------------------------

The buffer manager holds up to 16 unanswered fetch requests (integration
notes, "Resets and stops"), and the answers that the block drops after a stop
count among them. The locked bench's manager holds any number, so it cannot
see the limit. ``tests/owed/cqp_owed_tb.sv`` (top ``cqp_owed_tb``) drives
``cqp_top`` with the bench's package, PHYs, model and latency monitor and a
buffer manager of its own, which takes the first beat of each answer a fixed
number of core cycles after its request and answers back to back. A monitor at
the ports counts a request as unanswered from ``fr_valid`` until the first
beat of its answer is taken. A count above 16, ``st_proto_err`` rising, a CQ
on tape with another CQ's data, or a failed read-back fails the run. Each case
runs with core_clk at 7.14 ns and wclk at 22.72 ns:

================= ================================================================
Case              Stimulus
================= ================================================================
``one_stop``      all eight slots, answers 2 cycles late; a 77-cycle stop while
                  5 answers of the last set are still to come
``one_stop_slow`` the same with answers 140 cycles late
``stops_in_row``  slots 0 and 1, 64 stops of 50 cycles, each 20 to 80 cycles
                  after ``st_wclk_up`` rises, with no counted set between them
``late_answers``  answers 1400 cycles late; a stop with 8 answers owed, after
                  which a new set, not a cut one, must wait for room
================= ================================================================

On the RTL before the limit was kept, the first three cases reached 18
unanswered requests, and ``stops_in_row`` raised ``st_proto_err`` at its 57th
stop and then wrote a CQ with another CQ's payload. ``make owed-rtl`` runs the
four cases on ``rtl/``. ``make owed-mutants`` applies each of five
hand-written mutants in ``tests/cases/owed_mutants`` (the limit taken out, the
room figure one too large, no wait for cut sets, no wait for new sets, the
discard count left out of the answers owed), and each must make a case fail.
Only ``late_answers`` catches the mutant without a wait for new sets, because
without a stop a set record is freed only once its answers are all in. Both
targets are landing checks and run in ``make signoff``, and both tops' sign-off
configurations list the bench as an extra bench, one run per case.

The mutant runs let the ingress's own assertion on the answers owed fail
without stopping, since it fires one edge after the monitor. The manager
answers only at the full beat rate after its delay, and the wclk phase at the
start does not follow the seed. The reference model requires a set's session
to equal the register's when the set is written, which is stricter than
*Interface*, so ``late_answers`` writes the session before the first set is
placed.

Bench at every log depth
------------------------

``LOG_DEPTH`` may be anything from 12 to 24 (the plan, "Summary"), and the bench
must judge each of those logs as it stands. The model takes the depth from
``cqp_pkg``, so it ages entries where the RTL does. What must follow the depth
is the stimulus that makes entries age, a read-back that trails the write head
by more than ``LOG_DEPTH`` sets. Release 1.1's bench fixed that distance at 18,
which ages nothing in a log of 24, so ``aging`` and ``set_wrap`` would pass
there without judging aging at all.

Release 1.2's bench makes the distance ``LOG_DEPTH + 2`` for a log deeper
than 16 and keeps 18 otherwise. We keep 18 below 16 because at 12 it
reads 6 sets past the log and ages more entries at once, which is harder on
the fail path than 14 would be. The counts that hang on the distance grow with
it (b is the set boundary, 1,024 for the aging phase of ``set_wrap``):

============= ========================================== ============== ============
Run           Count                                      LOG_DEPTH 12   LOG_DEPTH 24
                                                         and 16
============= ========================================== ============== ============
``aging``     read-back distance, sets                   18             26
``aging``     sets at that distance                      22             30
``set_wrap``  read-back distance from b - 6, sets        18             26
``set_wrap``  read-back back at 3 sets from set          b + 14         b + 22
``set_wrap``  faults at 40 per mille until set           b + 16         b + 24
``set_wrap``  ``wrap:`` line from b - 14 to set          b + 24         b + 32
``tape_stop`` sets of signal loss on every group         22             30
``tape_stop`` rewrite distance                           40             48
``errors``    distance on channel 14, and sets of each   16             24
              attempt there
============= ========================================== ============== ============

So the stimulus at 12 and 16 is the released one. At 24 the aging phase still
ages entries, ``tape_stop`` still fills the queue to 256 (240 with a distance
of 40), and channel 14 carries 24 sets of each attempt, so that a third attempt
fails from each of the 24 entries of its log.

Every run ends with a line of the model's counts:

.. code-block:: text

   counts: passes 512 fails 308 aged 132 skipped 176 write_errors 0

``aged`` counts the entries that a full log pushes out, also those whose result
comes so close that the model leaves them undecided. ``skipped`` counts entries
older than a matched result, ``fails`` every fail (aged and skipped ones among
them) and ``write_errors`` the reports on ``st_err_valid``. The total of a run
does not show that its aging phase aged anything, because the drain at the end
of ``aging`` ages entries too (80 at LOG_DEPTH 24 with the distance fixed at
18, where the phase aged none). So ``aging`` also prints the phase's own counts,
in the form of the ``wrap:`` lines of ``set_wrap``:

.. code-block:: text

   aging: 30 sets read back 26 behind: 0 passes, 116 fails (116 aged, 0 skipped)

``make depths`` runs the bench at every depth of ``DEPTHS``. For each depth
it copies ``rtl/`` of the RTL tree and changes the package's ``LOG_DEPTH`` line
with sed, which must change exactly one line, copies ``tb/`` of the bench tree,
and builds the bench. It then runs the thirteen runs of ``BENCH_RUNS``,
``set_wrap`` with seeds 1 to 4 and ``+limit_ns=9000000``, and the seeds of
``tests/cases/stop_restart_seeds.txt`` through ``tb/stop_restart.py``. A depth
fails if a run fails or has no counts line, or if the ``aging:`` line or the
``wrap:`` line across set 1,024 shows no aged entry. The table of all depths is
written to ``build/bench_checks/depths/summary.rst``, with each run's log beside it in
``DEPTH/run``.

======================== ======================================= =====================================
Variable                 Default                                 Use
======================== ======================================= =====================================
``DEPTHS``               12 16 24                                depths to run
``DEPTH_RTL_TREE``       the tree itself                         folder whose ``rtl/`` is copied
``DEPTH_BENCH_TREE``     the tree itself                         folder whose ``tb/`` is the bench
``DEPTH_RUNS``           ``BENCH_RUNS``                          runs at seed 1
``DEPTH_WRAP_SEEDS``     1 2 3 4                                 seeds of ``set_wrap``
``DEPTH_STOP_SEEDS``     the stop-restart seed file              seeds of the stop-restart run
``DEPTH_STOP_SCRIPT``    the copy's ``tb/stop_restart.py``       script that runs those seeds
``DEPTH_STOP_PERIOD_NS`` none                                    core period of those seeds, for a
                                                                 script that takes one
``DEPTH_PARALLEL``       3                                       depths side by side
``DEPTH_JOBS``           4                                       simulations at once in a depth
``DEPTH_DIR``            ``build/bench_checks/depths``           copies, logs and summary
======================== ======================================= =====================================

A bench build takes 4 threads and a simulation one, so the default holds 12
threads and all three depths take about 4 minutes. ``make depths-short`` is
CI's form: LOG_DEPTH 12 and 24 (``DEPTHS_SHORT``) with one seed each of
``set_wrap`` and the stop-restart run. ``make depths-fixed``, also in CI, applies
``tests/cases/log_depths/fixed_read_distance.patch`` to a copy of the bench,
which puts the distance back at 18, and runs ``aging`` and ``set_wrap`` seed 1
at LOG_DEPTH 24. It passes only when that depth fails on the aged-entry check of
both runs and on nothing else. The runs are recorded in *Log depth runs*.

Limits
------

- The position of a rewrite in the queue is only known for fails of one channel.
  Fails of several channels that arise within 800 ns of each other are ordered by
  arbitration, so the check that an eligible rewrite takes its slot is made only
  when the rewrite is certainly among the oldest 12.
- ``st_queue`` is checked only against its bound and for 0 at the end.
- A start from random flip-flop and memory state is not part of these runs. The
  sign-off command's gate-level runs start from random states, and the bench
  judges no output before a reset has acted. ``reset_core`` applies its first reset
  at its minimum length of 10 ns straight from the start state.
- The sign-off command's bench build leaves the RTL's assertions out. They run
  in ``make bench``, ``make stop-restart``, their runs at 6.25 ns and the
  four-state runs.
- The release latency is judged only where the last result met no contention,
  which is told from the ports with a margin, so some releases that met none
  are not judged. The ``bitmap`` run, which makes passes of all groups meet on
  purpose, judges none. Every run but ``bitmap`` keeps rclk at 22.72 ns, and
  ``bitmap`` uses 22.4 to 25.0 ns, so the rclk part is not exercised near 20 MHz.
  A zero-delay simulation never shows the synchronizer's extra cycle, so the
  silicon bound of *Interface* is one core cycle above what the bench checks.
- No run drives wclk or rclk faster than 44 MHz, also with core_clk at
  6.25 ns, so the 160 MHz grade's 50 MHz write and read clocks are not
  simulated. With core_clk at 6.25 ns a write cycle holds 3.64 core cycles,
  so a ratio as tight as the grade's 3.2 is reached only in the runs at
  7.14 ns, with 3.18 (see "Runs at the 160 MHz grade").
- The last pass of a data set is the reference model's, so the latency check
  rests on the model's view of which results pass. A hold-up that the margins
  above miss, such as the fail of a skipped entry of a closed slot, which
  changes no status output, would fail a judged release with the RTL right.
- Set numbers stay below 256 in every run, whose longest writes about 120 sets,
  so bits 8 and 9 of a set number and the wrap at 1024 are never seen at the
  ports. Reaching them takes 256 sets after a reset, about 0.8 ms of simulated
  time at 44 MHz, which is beyond the bench's time budget.
- The return windows after ``rst_n`` are not judged exactly, only the bound of
  16 cycles. Scan shift is not simulated here; the scan phase checks only the
  bypass of resets and stops with ``scan_en`` low.
- Results from frames that start in the first 17 rclk cycles after a signal
  loss are treated as undecided, so the bench does not check whether the first
  frames after ``st_rclk_up`` rises give results (see *Interface*, "Return from
  a stop").
- A bit that a faulty merge drops from the bitmap shows at the ports only when
  its CQ passes a second time, because the count adds the bits that the
  operation sees change and not what the word then holds. A CQ never passes
  twice at the ports, so all twelve runs pass with either forwarding compare
  removed, and only the unit testbench finds such a fault.
- The distances at which passes meet on a word cannot be seen at the ports.
  Measured with a version of the bench that probed the grants inside the
  design, ``bitmap`` with seed 1 brings passes of two partitions to one word
  178 times together and 116, 186, 113 and 5 times 1, 2, 3 and 4 cycles apart.
  Seeds 2 to 7 give 3 to 8 pairs 4 cycles apart, and the first data set alone
  gave 1 with seed 1 and none with seed 5, which is why the run has a second
  one. Passes 4 cycles apart are rare because a partition's own next pass on
  the word usually lies between.
- A close right behind the last passes of a data set and a pass that waits at
  its head through the clears of an open are not caught in the runs, which all
  pass with the count's open check removed and with grants not held during the
  clears. Those cases are tested in the unit testbench alone.
- The unit testbench has no placement, logs or arbiter. Its takes and passes
  stand in for them, and the slots' resolve and drop inputs stay low, so the
  outstanding count is judged only for takes and passes. After the second
  pass of the duplicate case it is not judged (see "Release 1.2 bench").
- At LOG_DEPTH 12, ``set_wrap`` fails on release 1.1's RTL and model with
  seeds 1, 2 and 4 (``new CQ 1.1.0 placed from a slot that is not open`` at
  3,419,599 ns, after the wrap window at set 1,024). Release 1.1's bench fails
  the same way there, so the derived distances did not cause it. The write
  error fix and the model's slot state of release 1.2 mend it (see "Release
  1.2 bench").
- At LOG_DEPTH 12 the logs and stores hold 16 x 14 = 224 CQs, fewer than the
  queue, so the unit rule may not bind in ``aging`` there (``st_queue`` peaks
  at 144, against 172 at 16 and 24). The ports do not show whether new CQs
  stopped. ``tape_stop`` fills the queue to 256 at every depth.

Surviving mutants
-----------------

Release 3.1's draw (LOG_DEPTH 14, the same in the configurations of both
grades, release run rel-3.1, with the clear register's case and the
answers-owed bench as extra benches) catches 28 of 30 mutants of the top over
all modules and 19 of 20 in control logic, and 28 of 30 and 20 of 20 of the
partition. The sign-off proved mutants 1, 7 and 13 of the top equivalent, and
103, 107 and 111 in control logic, and set one aside by its rule. The top's
survivors are 28 and 30, and 108 in control logic; the partition's are 2 and
12. They are the ones in the table below. The paragraphs that follow give the
earlier draws.

The sign-off mutant draw of the top catches 27 of 30 mutants over all modules
and 19 of 20 in control logic, against bars of 26 and 14. That of the
partition catches 28 of 30 and 19 of 20, since the ``LOG_DEPTH`` phase of
``aging`` now catches an age limit that loads in every cycle. Both draws were
run with ``signoff run ... --only bench,mutants``. After the second data set of
``bitmap`` the top's draw was run again (``--only coverage,mutants``) and left
the same four survivors (13, 28, 30 and 108). The partition's draw was not run
again.

Three rounds of work went into the top's bar over all modules:

======= ================================================================ ==============
Round   Change                                                           Top, caught
======= ================================================================ ==============
1       ``errors`` moved to slot 5, closes and reopens it with CQs       26 of 30 on an
        outstanding and fails every frame of one channel through all     earlier RTL's
        three attempts; ``reset_write`` holds ``write_stop`` with wclk   draw
        running
2       No new test. Survivors 9, 13 and 108 of the present draw were    25 of 30,
        analysed as changing nothing that the specification then bounded 19 of 20
        at the ports
3       The return windows of *Interface*, "Return from a stop", judged  27 of 30,
        at both edges; the scan phase of ``reset_read``; the             19 of 20
        ``LOG_DEPTH`` phase of ``aging``
======= ================================================================ ==============

The third round catches survivor 9 (read-group flush wait shortened) in
``reset_read``, where a 10 ns signal loss brings ``st_rclk_up[0]`` back 12
core cycles after the rise instead of 14, and survivor 16 (write stop flag
cleared while ``write_stop`` is high) in ``late``, where ``st_wclk_up`` is still
low 9 core cycles after the fall. The mutants that still survive in either
draw, and why no test at the ports catches them:

================================================ ============================================
Mutant                                           Reason
================================================ ============================================
placement gap count not cleared at the end of    Equivalent in functional mode. The gap count
a set (top 13)                                   leaves the gap at 0 after its four cycles
                                                 and only a reset or the gap changes it, so
                                                 the clear never changes its value. Only a
                                                 scan load could leave another value
read-group clear pulse of 1 cycle instead of 2   The clear acts asynchronously on both sides
(top 108)                                        of the result FIFO while the read domain is
                                                 in reset, so one cycle clears the same
                                                 flip-flops. The length matters only for the
                                                 pulse-width limit of the cells
formatter payload read compare, bit 5 stuck      Changes the compare only for positions 160 to
(top 28)                                         165, which a 140-symbol set never reaches
entry writes a descriptor before its answer      The descriptor words reach the FIFO earlier,
(top 30)                                         but the CQ is committed only after its last
                                                 data beat, so a set starts with the same
                                                 FIFO content and the frames are the same
log match set order, bit 8 of the result's set   Changes the order test only for a result
stuck at 0 (partition 2)                         whose set number has bit 8 set, so the first
                                                 256 sets after a reset are untouched. No run
                                                 writes that many sets (see Limits)
scan_mode in the partition's write-side clear    Matters only when a write flush pulses
(partition 12)                                   ``wclk_clear_n`` inside scan mode, that is
                                                 when scan mode starts during a stop, which
                                                 *Interface*, "Scan mode", rules out. The scan
                                                 phase starts it with every domain in service
write FIFO take inverted (partition 99)          The taken count then steps on every wclk edge
                                                 but the one of a take. A false ready of
                                                 channel 2 is masked by channel 3, whose CQ
                                                 commits in the same cycle, because a set is
                                                 counted only when all FIFOs are ready. A false
                                                 not-ready leaves a set uncounted, which
                                                 *Interface* allows. Only the sustained
                                                 throughput of ``workload`` is specified, and
                                                 there the free-running count never meets the
                                                 CQ count at a set boundary
================================================ ============================================

The take mutant does show at the ports as lost sets. With the take inverted in
channel 2 of every partition, in a scratch copy of the RTL, every run still
passes, and ``workload`` writes its 44 counted sets as before, but ``reset_write``
writes 56 filler sets instead of 15, ``late`` 31 instead of 20 and
``stop_restart`` 21 instead of 15. A check that catches it needs a rule for when a
set must be counted after a restart, which *Interface* does not give.

Each new check was seen to fail once on a scratch copy of the RTL, built with
``make bench-build`` and ``BENCH_RTL`` set to the copy, in a build folder of its
own, and not kept:

================================================ ============================================
Change in the copy                               Result
================================================ ============================================
read flush wait loaded with 1 instead of 3       ``reset_read`` fails at every short signal
                                                 loss: ``st_rclk_up[0] rose 12 core cycles
                                                 after its stop rose and 11 after it fell,
                                                 expected 14 or 15 after the rise or 7 or 8
                                                 after the fall, whichever is later``
write stop flag cleared in HOLD whatever the     ``reset_write``, ``late``, ``tape_stop`` and
synchronized ``write_stop`` shows                ``stop_restart`` fail: ``st_wclk_up still low
                                                 9 core cycles after its stop fell`` and ``no
                                                 sync mark 5 wclk edges after the latest
                                                 release of a write stop``
write stop flag set without ``scan_mode``        ``reset_read`` fails in its scan phase: ``in
                                                 scan mode a reset or stop reached the
                                                 design``, then with wrong payload bytes
age limit loaded in every cycle                  ``aging`` fails in its ``LOG_DEPTH`` phase: a
                                                 verified CQ is placed again as a rewrite
================================================ ============================================

The residency checks were seen to fail on four scratch copies of the RTL, each
with one change, run with ``make bench`` (``BENCH_RTL`` set to the copy) and
``make unit-residency`` (``UNIT_RTL`` set to the copy's folder), each in a build
folder of its own, and not kept:

=============================== ======================== ==================================================
Change in the copy              ``make bench``           ``make unit-residency``, errors per case
=============================== ======================== ==================================================
compare with the operation one  all twelve runs pass     forwarding distance 416, duplicate pass 2
ahead removed
compare with the operation two  all twelve runs pass     forwarding distance 406, first pass after an open 3
ahead removed
count without the open check    all twelve runs pass     close behind the last pass 4, duplicate pass 1
grants not held during the      all twelve runs pass     pass during the clears 4, first pass after an open
clears                                                   6, then the watchdog in the duplicate pass
=============================== ======================== ==================================================

The first lines of each failure in the unit testbench:

.. code-block:: text

   one ahead:   word 96: forwarding from one ahead 0 and two ahead 0, expected 1 and 0
                word 96 written as 000b, expected 000f, granted at edge 571
                count event 1 slot 3 passes 1 matched 1 set bits 1, expected slot 3 with 1, 1 and 0
   two ahead:   word 127 written as ffff, expected 0200, granted at edge 4091
                last word holds ffff, expected only bit 9
   open check:  slot 3 verified count 512, expected 510
                release of slot 3 at a count of 510
                2 releases of the full data set, expected one of generation 6
   grant hold:  partition 2 granted in the S1 cycle of the clear of word 96
                clear of word 96 written to word 112
                old pass granted 2 cycles after the open was taken, expected 35
                pass during the clears: word 0 of slot 3 holds 0001, expected 0000

The top-level bench finds none of the four, as Limits explains for the
forwarding and the model's table marks the other two for the unit.

Checks of the layouts
---------------------

Beside the sign-off command, ``make own-checks`` judges the routed layouts at
the 160 MHz grade, and ``make signoff`` runs flat timing and the clock report
again at 140 MHz (``GRADE=140``, with logs in ``build/checks/grade-140``). The
constraints take their periods from ``GRADE``, and each report names the grade
that it judged. Each check has a bad input that it must fail:

========================== ================================================ ============================================
Target                     Checks                                           Bad input
========================== ================================================ ============================================
``flat-timing``            setup, hold, recovery and removal of the top     the top's hold cells made plain buffers, a
                           flat with its four partitions, at the slow and   fault of the sign-off configuration
                           fast corners in both modes
``clock-report``           insertion, skew and clock-tree slew at the       two wclk trunks behind delay cells, a fault
                           three corners against the grade's targets        of the sign-off configuration
``removal-5ns``            the core reset's release with 5 ns of core_clk   ``test-removal-5ns``: the core synchronizer
                           insertion in the partitions, fast corner         clocked from the core_clk port
``sram-reads``             every SRAM read port at both grades              ``test-sram-reads``: a capture register of
                                                                            the bitmap clocked from the core_clk port
``scan-shift-LEVEL``       a pattern through every chain of the routed      ``test-scan-shift`` (two flops swapped in
                           netlist, chains read from the placed one         the chain list), ``test-scan-spare``
``check-floorplan-LEVEL``  the floorplan rules on the placed level, with    ``test-check-floorplan``;
                           the partition's Metal5 straps over each band     ``test-check-floorplan-grid``: the placed
                           and column, each joined to TopMetal1             partition with its Metal5 straps moved to
                                                                            Metal4
``fourstate``              ``workload`` and ``reset_core`` from X, with     a fault of the sign-off configuration
                           core_clk at 7.14 ns
========================== ================================================ ============================================

The clock targets are insertion and skew in ns:

============= ================ ================
Clock         160 MHz          140 MHz
============= ================ ================
core_clk      4.4 / 0.7        5.1 / 0.8
wclk          4.4 / 0.7        5.1 / 0.8
rclk p        2.6 / 0.5        3.0 / 0.6
============= ================ ================

At 140 MHz they are the specification's, and at 160 MHz they take the same
share of the shorter periods (*CQ rewrite placement unit: plan*, "Clock trees
at 160 MHz"). The clock-tree slew is judged against the lowest
``set_max_transition`` of the constraints, which is 1.0 ns in both grades.

``make sram-reads`` times every SRAM read port flat, at the top with its
partitions and at the partition alone, at both grades and the slow corner:
port A of the bitmap and of the rewrite queue on core_clk, and port B of each
write FIFO on wclk. For each port it reports the worst capture register, the
cells between DOUT and that register, the clock-to-DOUT delay at the pin's load
and slew, the clock's arrival at the macro and at the register, and the slack.
A core_clk read keeps about 0.4 ns of setup margin at the slow corner after the
derates, so a capture register may see its clock at most 0.2 ns before the
macro does. The wclk reads have the whole period and no such budget. The check
fails a core_clk read with a register over the budget, an SRAM that its list of
reads leaves out, and a DOUT with loads but no timed path. Its bad input must
fail the bitmap's read and name the planted register as the worst. In the
layout every capture register sits straight behind DOUT, with no cell between,
and the core_clk reads keep about 0.3 to 0.4 ns of slack at 6.25 ns. ``make
sram-reads-placed`` reports the same paths on the placed levels, with ideal
clocks and so without skew, to show that they exist before the trees are built.
