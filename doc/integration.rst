Integration notes
=================

These notes are for the chip team that places the CQ rewrite placement unit in
the formatter. The block ``cqp_top`` contains four placements of the hardened
channel partition ``cqp_part`` and the shared logic above them. It connects on
its north edge to the data-set buffer manager and the formatter's clock and
reset, and on its south edge to the 16 write channels and the four read groups.
The ports and their behaviour are given in *Interface*, and the design and its
budgets in *CQ rewrite placement unit: plan*. The figures below come from the
release run named in *Releases*, "Release 2.0".

Views delivered
---------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
databases, with a manifest (``MANIFEST.txt``) that gives each file's size,
checksum, the make target and the commit that made it.

=================================== ========= ===================================================
File                                Level     Content
=================================== ========= ===================================================
``cqp_part.gds``                    cqp_part  the hardened partition
``cqp_part.lef``                    cqp_part  abstract: pins, blockages on Metal1 to Metal5,
                                              supply pins on TopMetal1
``cqp_part_slow.lib``, ``_typ``,    cqp_part  timing model per corner, each written in a session
``_fast``                                     with that corner alone
``cqp_part.v``                      cqp_part  routed gate netlist
``cqp_part_slow.spef``, ...         cqp_part  extracted parasitics, one file per corner
``cqp_part.func.sdc``, ``.shift``   cqp_part  constraints per mode
``cqp_top.gds``                     cqp_top   the whole block, partitions merged
``cqp_top.v``                       cqp_top   routed gate netlist, partitions as instances
``cqp_top_slow.spef``, ...          cqp_top   extracted parasitics of the top, one per corner
``cqp_top.func.sdc``, ``.shift``    cqp_top   constraints per mode
``stop_restart_report.rst``         cqp_top   the stop-restart simulation of five seeds
=================================== ========= ===================================================

Each SDC is written by the timer from the routed database after the project's
constraints are read, so it sources no other file and holds the resolved clock
references. It was read back alone on the netlist beside it with no warning.
Its ``set_driving_cell`` lines name the slow standard-cell library, so a
session that reads it must load that library. The kit has one extraction rule
set, so the three SPEF files of a level hold the same extraction, and the
corner changes only the cells' delays.

Outline and placement
---------------------

================================ ===================================================
Item                             Value
================================ ===================================================
block outline                    3,080 x 1,925 um (5.929 mm2), 1.6 to 1
partition outline                750 x 1,648.08 um (1.236 mm2)
partitions                       ``u_part0`` to ``u_part3`` at x = 10, 780, 1,550 and
                                 2,320 um, y = 18.9 um, R0, 20 um channels
north strip                      y = 1,667 to 1,917 um, the top's logic and its two
                                 SRAMs
rewrite queue SRAM               x = 10.1 to 426.7 um at the strip's north edge
bitmap SRAM                      x = 2,649.6 to 3,069.6 um at the strip's north edge
================================ ===================================================

Release 1.2's block was 3,140 x 1,962.5 um (6.162 mm2) with partitions of 765
x 1,693.44 um. Inside a partition the four write FIFOs stand turned in one row
across its middle, between a north and a south band, as the plan's *Partition
bands* shows. The picture in the README shows the routed block.

Spare cells
-----------

Each partition and the top's north strip hold spare cells for metal-only ECOs.
They stand in groups of eleven, one each of ``sg13g2_nand2_1``, ``nand2_2``,
``nor2_1``, ``nor2_2``, ``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``,
``mux2_1``, ``mux2_2`` and ``dfrbp_1``, side by side in one row with their tie
cells. Their number is 1.25% of the standard cells that stand at their
insertion, before repair and the clock trees, about 1% of the routed count,
and the last group is cut short to meet it. The groups are spread evenly over
the logic rows: the north and south bands and the two columns of a partition,
and the rows of the strip outside the SRAM keep-outs.

A spare cell is named ``spare_G_CELL``, with G its group and CELL the kit's name
without ``sg13g2_``. Every input is on a tie cell of its own group, which serves
at most eight inputs: ``spare_tie_G_low_K`` drives the flop's D, CLK and RESET_B,
so the flop is held in reset with a still clock, and ``spare_tie_G_high_K``
drives every input of the gates. The ties' nets are ``spare_G_low_K`` and
``spare_G_high_K``. Every output is open. The spare flops are on no scan chain
and no clock tree.

Each layout stage from placement on writes a list of the spare cells,
``build/LEVEL/layout/STAGE.spare_cells.txt``, with the master, the lower-left
corner in um and the orientation of each; ``final.spare_cells.txt`` is that of
the routed level. A partition's list is in the partition's own coordinates.

Release 2.1 uses seven of the top's spares for its clear register (see
*Releases*): of group 6 both NAND2, both NOR2 and both MUX2, and
``spare_19_nand2_1``. Their ties stay, and ``spare_6_high_0`` and
``spare_6_high_2`` now drive no input. The top's spares after release 2.1:

============ ===== ==== ==== ======================================================
Master       Total Used Left Groups with none left
============ ===== ==== ==== ======================================================
nand2_1      21    2    19   6, 19
nand2_2      21    1    20   6
nor2_1       20    1    19   6
nor2_2       20    1    19   6
mux2_1       20    1    19   6
mux2_2       20    1    19   6
inv_1        20    0    20
inv_4        20    0    20
buf_1        20    0    20
buf_4        20    0    20
dfrbp_1      20    0    20
============ ===== ==== ==== ======================================================

The top has 21 groups (0 to 20). Group 20 holds only a NAND2 of each drive,
and every group other than 6 and 19 is whole. Group 6 keeps its inverters,
buffers and flip-flop, and group 19 all but ``nand2_1``. The partitions' spares
are all unused.

Pins and layers
---------------

======================== ====== =============================================================
Edge                     Pins   Signals and layers
======================== ====== =============================================================
north                    212    core_clk, wclk, rst_n, write_stop, ig_*, fr_*, dr_*, st_*,
                                scan_*, on Metal2 (153) and Metal4 (59), between the two SRAMs
south, under partition p 82     rclk p, sig_lost[p], ws_sym of channels 4p to 4p+3 (36),
                                rb p symbols (44), on Metal2 and Metal4, within partition p's
                                width
======================== ====== =============================================================

``core_clk`` enters on Metal4 240 um west of the north edge's middle and
``wclk`` 480 um east of it. The PHYs should stand south of the block in channel
order from west to east. The block routes signals on Metal2 to TopMetal1 and
leaves TopMetal2 to the chip's supply. Over the partitions the top uses only
TopMetal1, for its straps. No chip signal may cross the block on Metal1 to
TopMetal1.

Power
-----

The block has one supply, VDD and VSS. The SRAMs' array supply is joined to
VDD inside. The block's supply pins are horizontal TopMetal2 straps over the
whole width, x = 9.6 to 3,070.1 um:

========= ======================================================================
Net       Straps
========= ======================================================================
VDD       25 straps 5 um wide at y = 62.86 + 75.6 k um (k = 0 to 24), and a 2 um
          strap at y = 9 to 11 um
VSS       25 straps 5 um wide at y = 25.06 + 75.6 k um (k = 0 to 24), and a 2 um
          strap at y = 13 to 15 um
========= ======================================================================

TopMetal2 is the kit's top metal, so the chip's TopMetal2 grid joins these
straps where they reach the block's west and east edges, at the same pitch and
offsets, or runs its own straps over the block on exactly these tracks. Below
them the top has TopMetal1 straps in the strip and in the channels, and each
partition has its own grid of TopMetal1 straps (its supply pins), Metal5
straps over its bands, and stacked vias down to its turned SRAMs' Metal4
supply pins.

The specification limits the static drop to 3% of the supply on each rail,
2% within a partition and 1% in the top's grid. The sign-off runs found
0.054% in a partition and 0.103% at the top, with ideal supplies on every
TopMetal1 pin of the partition and every TopMetal2 strap of the top. The drop
of the chip's grid up to the straps is outside these figures.

Clocks
------

============= ===================================== ================ =====================================
Pin           Source                                Frequency        Notes
============= ===================================== ================ =====================================
core_clk      formatter clock generator             140 MHz          runs whenever the block is used
wclk          write-channel synthesizer             20 to 44 MHz     one pin feeds all four partitions,
                                                                     tracks tape speed, stops at tape
                                                                     stops
rclk0..rclk3  recovered clock of read group 0 to 3  20 to 44 MHz     each stops on its own signal loss
============= ===================================== ================ =====================================

All clocks are asynchronous to each other, and the block synchronizes every
crossing itself. In scan shift every clock pin runs at 25 MHz.

The clock trees were measured on the routed block by ``make clock-report``,
from each pin to every register clock pin, the partitions' included. Insertion
is the latest arrival, skew the spread of arrivals.

============= ======= =============== =============== =============== =============
Clock         Sinks   Slow            Typical         Fast            Limit
============= ======= =============== =============== =============== =============
core_clk      12,430  1.884 / 0.571   1.183 / 0.340   0.801 / 0.228   5.1 / 0.8 ns
wclk          1,509   1.783 / 0.467   1.132 / 0.274   0.754 / 0.165   5.1 / 0.8 ns
rclk p        823     1.006 / 0.142   0.643 / 0.092   0.435 / 0.062   3.0 / 0.6 ns
============= ======= =============== =============== =============== =============

Each entry is insertion / skew in ns. The four read groups have the same
figures, since each rclk tree lies inside its partition.

A wclk or rclk may stop and start again at any time while its stop input
(``write_stop`` or ``sig_lost[p]``) is high, because its domain is then held in
reset. It must be free of runt pulses at all times, and within 20 to 44 MHz
whenever its stop input is low. A clock that stops with its stop input low
stalls its domain without losing anything, but it leaves the write or read
PHY in mid-frame.

Resets and stops
----------------

``rst_n``, ``write_stop`` and ``sig_lost[3:0]`` are asynchronous and need no
timing relation to any clock. Each must be glitch-free, because even a short
pulse is taken as a full reset or stop. The minimum pulse is 10 ns for each.
The stop flag that a pulse sets holds the domain in reset until the core has
finished its flush, so a pulse of 10 ns and one of any length end the same
way.

======================= ============================================== ==========================================
Input                   What the block does                            Back in service
======================= ============================================== ==========================================
``rst_n`` low           resets everything, slots become free, all      ``ig_ready`` high 3 core cycles after
                        data sets in flight are lost                   ``rst_n`` rises, the wclk and rclk domains
                                                                       within 16 of their own cycles
``write_stop`` high     cuts the set being written and every placed    first sync mark on the 4th or 5th wclk
                        set not yet written, clears the write FIFOs,   edge after the release, which comes 3 or
                        keeps logs, queue and slots                    4 core cycles after the fall, or 11 or 12
                                                                       after the rise if later
``sig_lost[p]`` high    drops the unresolved results of read group p,  verify units take symbols from the 3rd or
                        keeps its logs                                 4th rclk edge after the release
======================= ============================================== ==========================================

*Interface*, "Return from a stop", gives each edge of these sequences, with
the synchronizers' uncertainty. Note that ``st_rclk_up[p]`` rises before the
read group's own reset synchronizer has released it, by up to 200 ns at a
20 MHz rclk, so a frame that starts in that time can be missed and is then
rewritten.

The resets may overlap in any order. Where a core reset comes before a stop's
release, the domain is back within 16 of its cycles after the last release,
as for ``rst_n``. ``scan_mode`` bypasses every reset and stop flag and must
rise only while every domain is in service.

The buffer manager has these duties:

* After every ``rst_n`` it forgets all requests issued before the reset and
  sends no answer for them, because the block then has none outstanding and
  flags an unexpected answer on ``st_proto_err``.
* After every ``rst_n`` it writes a new session number (register 0x04) before
  it opens the first slot. The number must differ from that of any frame that
  may still be read back. Stepping through the eight values in turn is enough.
  The reset value is 0.
* It answers every fetch request, in the order of the requests, with exactly
  one pair packet of 33 beats carrying the requested identities. This holds
  across a write stop too. The answers to requests issued before a stop are
  taken and dropped by the block with ``ig_ready`` high.
* Fetch requests have no back-pressure. The buffer manager must take a request
  in any cycle and hold up to 16 unanswered ones.
* From release 2.1, once it has logged a protocol error it can clear
  ``st_proto_err`` by writing 0x01 to the clear register (0x05) and go on,
  with the data sets in flight kept. A format error that the block takes at
  the clear's edge still sets the flag (*Interface*, "Configuration
  registers"), so the flag is read again after a clear. Release 2.0 takes a
  write to 0x05 as a format error.
* To keep the 704 MB/s rate, the answers to one set's requests must all be in
  within about 425 core cycles of its first request (the plan, "Sustained
  write and ingress"). A set that is late is written as filler, which costs
  bandwidth but nothing else.
* It keeps every CQ of a data set until the release (``dr_valid``), because a
  rewrite or a set placed again after a stop fetches the same CQ again.
* On a write error (``st_err_valid``) it closes the slot named in
  ``st_err_id``. Its data set is never released.

A write error only names a CQ of the current generation of an open slot. A
fail whose slot has been closed, or whose generation is old, is dropped with
no write error. The buffer manager should still compare the generation in
``st_err_id`` (bits 12 to 9) with the generation of the data set it holds in
that slot before it acts, so that an error can never close a later data set.
It learns that generation from the identities of the slot's fetch requests, or
by counting: the generation rises by one, modulo 16, each time the slot's
``st_open`` rises, and not with each open command, since an open can fold into
another.

An open of a slot that was just closed may wait until every CQ of the old
generation has resolved. The plan (*CQ rewrite placement unit: plan*, "Open
wait") derives the longest wait, 16.2 sets or 51.6 us at 44 MHz and LOG_DEPTH
13 while the tape runs, and a write stop adds its length. Until ``st_open``
rises the slot shows nothing of the wait: a close is ignored, and a second open
either folds into the waiting one or sets ``st_proto_err`` if the wait has just
ended. So the buffer manager sends one open, waits for ``st_open`` before it
sends another command for that slot, and bases any time-out on that bound. For
example, a data set aborted by a write error in slot 3 at generation 6 is
closed, and the open that follows at once gives generation 7 only after the
last CQ of generation 6 has been read back, failed or aged.

A verify result reaches the residency bitmap within 8 core cycles of leaving
its partition's result FIFO, as the buffer manager's credit accounting
assumes. *Interface* gives the bound that this sets at the ports.

Timing at the pins
------------------

The north ports are timed on core_clk from the mean arrival of the clock at
the block's port registers, which lies between the tree's earliest and latest
arrival (1.31 and 1.88 ns after the pin at the slow corner). The hand-off SDC
names the register clock pin that each port's delay counts from. The chip team
should balance the buffer manager's clock to that arrival. The
south ports are timed against the clock at the block's own pin.

=============================== ========= ===============================================
Ports                           Clock     Budget outside the block
=============================== ========= ===============================================
ig_valid, ig_data               core_clk  input delay 0 to 3.2 ns
ig_ready, fr_*, dr_*, st_*      core_clk  output delay 0 to 2.9 ns, every output from a
                                          flip-flop
ws_sym                          wclk      9.1 ns setup and 1.0 ns hold at the write PHY's
                                          wclk edge, counted from the block's wclk pin
rb0_sym to rb3_sym              rclk p    valid from 2.0 to 11.4 ns after rclk p at the
                                          block's pin
rst_n, write_stop, sig_lost     none      asynchronous, 10 ns minimum pulse
=============================== ========= ===============================================

The write PHY's wclk edge is assumed to coincide with wclk at the block's pin,
so any difference between the two must be taken from the 9.1 and 1.0 ns. The
read-back inputs rely on the short rclk tree inside the block (1.0 ns at the
slow corner): data that changes earlier than 2.0 ns after the rclk pin fails
hold.

The partition's constraints take their budgets from the top's:

=============================== ================== ==================================================
Partition ports                 Budget             Derivation
=============================== ================== ==================================================
north core inputs, grants       input 0 to 2.5 ns  the top launches each from a flip-flop: 0.6 ns of
                                                   clock to output, up to 1.5 mm of buffered route
                                                   and 0.5 ns of margin
results, store_ready, rclk_up   output 0 to 4.0 ns leaves 3.1 ns at the top for its grant decision
                                                   across the four partitions
frame inputs (wclk)             input 0 to 4.0 ns  from the top's frame timer
fifo_ready (wclk)               output 0 to 8.0 ns synchronized at the top
ws_sym                          -1.0 to 12.4 ns    the top's 9.1 ns setup grows by the wclk trunk
                                against the pin    (at most 3.1 ns) and 0.2 ns of route; the 1.0 ns
                                                   hold stays
rb_sym                          1.8 to 11.7 ns     the top's 2.0 to 11.4 ns widens by 0.3 ns of
                                against the pin    data route and 0.2 ns of rclk route
scan_in, scan_out               0 to 2.0 ns        on the chain's clock
=============================== ================== ==================================================

Scan
----

The block has 27 scan chains, and no chain mixes clocks.

================== ========== ============ ==============
Chains             Clock      Where        Flops
================== ========== ============ ==============
0, 1               core_clk   top          1,874, 1,873
2                  wclk       top          17
3 + 6p to 6 + 6p   core_clk   partition p  542, 542, 542, 540
7 + 6p             wclk       partition p  369
8 + 6p             rclk p     partition p  823
================== ========== ============ ==============

In the ``shift`` mode every clock pin runs at 25 MHz and ``scan_en`` and
``scan_mode`` are 1. ``scan_mode`` holds every reset and stop flag inactive,
also during capture, and the clock gates take ``scan_en`` as their test
enable, so ``scan_en`` must be low outside shift. The SRAMs are not on the
chains, and their BIST inputs are tied off inside the block, so the memories
have no test access from outside. ``make own-checks`` shifts a pattern through
every chain of the routed netlists. Test patterns are not part of the
delivery.

Signed off, and what was not checked
------------------------------------

The sign-off command judged both levels at the slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C) corners in the ``func`` and ``shift``
modes, with extracted parasitics and 5% on-chip variation, and ran DRC and LVS
on the GDS with the kit's decks. The project's own checks add flat timing of
the top with its four partitions, the clock trees, the scan shift and the
four-state runs, the reset release against 5 ns of partition insertion and
the stricter antenna deck. The release's verdicts and figures are in
*Releases*, "Release 2.0".

These were not checked, or rest on a model that is less than the silicon:

* The static drop is computed with ideal supplies on the block's straps. No
  bump or chip-grid model was given, so the figures hold only up to the
  straps.
* The SRAMs are the kit's. DRC and LVS take them as black boxes, and their
  timing comes from the kit's Liberty at each corner.
* The three SPEF files of a level hold one extraction; the kit gives no RC
  corners, and the sign-off scales the capacitance itself.
* Power (48.1 mW for the block, 8.26 mW in each partition) comes from a
  workload run without cell delays, so glitch power is left out. It is an
  estimate.
* Antenna diodes were checked by the router and the sign-off's antenna check.
  A stricter copy of the kit's antenna deck, which forgives a ratio only
  where the metals up to that layer already reach a diode, runs on the whole
  top GDS with its four partitions (``make antenna-strict-cqp_top``), and
  ``make test-antenna-strict-cqp_top`` must see it fail on a copy without the
  antenna diodes. The figures are in *Releases*, "Release 2.0".
* Each turned FIFO of a partition takes its supply through two TopMetal1
  straps of each net; its static drop is in the sign-off figure above, and no
  electromigration or dynamic analysis of it was made.
* Dynamic drop, electromigration of the signal wires and crosstalk were not
  analysed.
