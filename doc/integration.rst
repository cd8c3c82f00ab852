Integration notes
=================

These notes are for the chip team that places the CQ rewrite placement unit in
the formatter. The block ``cqp_top`` contains four placements of the hardened
channel partition ``cqp_part`` and the shared logic above them. It connects on
its north edge to the data-set buffer manager and the formatter's clock and
reset, and on its south edge to the 16 write channels and the four read groups.
The ports and their behaviour are given in *Interface*, and the design and its
budgets in *CQ rewrite placement unit: plan*. The figures below come from the
release run named in *Releases*, "Release 3.1".

One layout serves two speed grades. The 160 MHz grade writes 800 MB/s over the
16 channels at a 50 MHz wclk, and the 140 MHz grade 704 MB/s at 44 MHz. The
block does the same in clock cycles in both, and *Interface*, "Speed grades and
time figures", gives the times in ns for each.

Views delivered
---------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
databases, with a manifest (``MANIFEST.txt``) that gives each file's size,
checksum, the make target and the commit that made it.

=================================== ========= ===================================================
File                                Level     Content
=================================== ========= ===================================================
``cqp_part.gds``                    cqp_part  the hardened partition
``cqp_part.lef``                    cqp_part  abstract: pins with their antenna values,
                                              blockages on Metal1 to Metal5, supply pins on
                                              TopMetal1
``cqp_part_slow.lib``, ``_typ``,    cqp_part  timing model per corner, each written in a session
``_fast``                                     with that corner alone
``cqp_part.v``                      cqp_part  routed gate netlist
``cqp_part_slow.spef``, ...         cqp_part  extracted parasitics, one file per corner
``cqp_part.func.sdc``,              cqp_part  constraints per mode and grade (see below)
``.func_140``, ``.shift``
``cqp_top.gds``                     cqp_top   the whole block, partitions merged
``cqp_top.v``                       cqp_top   routed gate netlist, partitions as instances
``cqp_top_slow.spef``, ...          cqp_top   extracted parasitics of the top, one per corner
``cqp_top.func.sdc``,               cqp_top   constraints per mode and grade
``.func_140``, ``.shift``
``stop_restart_report_7.14ns.rst``  cqp_top   the stop-restart simulation of five seeds with
                                              core_clk at 7.14 ns
``stop_restart_report_6.25ns.rst``  cqp_top   the same with core_clk at 6.25 ns
=================================== ========= ===================================================

Each level has one SDC for each mode and grade:

======================== ========================= ==========================================
File                     Mode                      Clocks
======================== ========================= ==========================================
``LEVEL.func.sdc``       function, 160 MHz grade   core_clk 6.25 ns, wclk and rclk 20 ns
``LEVEL.func_140.sdc``   function, 140 MHz grade   core_clk 7.14 ns, wclk and rclk 22.72 ns
``LEVEL.shift.sdc``      scan shift, either grade  every clock pin 40 ns (25 MHz)
======================== ========================= ==========================================

The two functional files differ only in their periods. The port delays, the
uncertainties, the 6.0 ns bound on every clock crossing (under one core period
of either grade) and the 1.0 ns transition limit on every net are the same in
both. The uncertainties are 0.21 ns of setup on core_clk, 0.5 ns on wclk and
rclk, and 0.05 ns of hold on every clock. The layout holds every net to
0.85 ns, because the sign-off's extraction reads long nets up to 11% slower
than the router's, but that margin is the layout's own and is not in the SDC.
The SRAM pins have lower limits in their Liberty (0.595 ns at the slow corner,
0.38 ns at the fast), which the timer applies from the library.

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

Release 3.1 keeps the spares of release 2.0 as they were: the same masters,
groups, ties and share of the cells, counted apart from the design's cells.
The layout is new, so every spare of both levels is unused. A metal-only ECO of
release 3.1 starts from the routed views whose checksums the release run writes
to ``flow/release.sha256``, and the ECO steps check them before they read the
start.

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

Antennas
--------

The partition's abstract carries the antenna values of every signal pin, so
that the top's router can judge the nets that cross the partitions' edge. The views step writes the abstract, then a table of each pin's
values taken from the routed database, and puts them into ``cqp_part.lef``:

============================= ==============================================================
Statement                     What it counts
============================= ==============================================================
``ANTENNAGATEAREA``           the gate area of every cell input that an input pin's net
                              reaches inside the partition
``ANTENNADIFFAREA``           the drivers and diodes on the pin's net
``ANTENNAPARTIALMETALAREA``   one per routing layer, all metal joined to the pin: the pin
                              shapes, the wires and the via pads
============================= ==============================================================

The gate and diffusion areas carry no ``LAYER``, so they hold on every layer.
The metal of a layer counts every piece joined to the pin, also through higher
layers. That is more than is joined to the pin when the layer is etched, so
the figure errs on the safe side. The step fails and leaves no LEF when a pin has no row, a row
names no pin, a value is missing or negative, or the abstract and the table
disagree on a pin's direction.

Release 2.0's abstract had no antenna values, so the top placed a diode by rule
beside every north input of a partition and every gate that a north output
drives, 855 in all (the rule would have placed 823 at LOG_DEPTH 14). With the
values, the top's antenna
repair counts the gates and metal behind each partition pin like those of any
other load. No diode stands at the partitions' edge by rule any more, and the
top places about 6 where the repair finds a need. The stricter antenna deck
passes on the top's GDS with its four partitions.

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
straps over its bands and columns, and stacked vias down to its turned SRAMs'
Metal4 supply pins.

The specification limits the static drop to 3% of the supply on each rail,
2% within a partition and 1% in the top's grid. The sign-off runs at
160 MHz (release run rel-3.1) found 0.098% in a partition and
0.096% at the top, with ideal supplies on every
TopMetal1 pin of the partition and every TopMetal2 strap of the top. The drop
of the chip's grid up to the straps is outside these figures.

Clocks
------

============= ===================================== ============= ============= ===================================
Pin           Source                                140 MHz grade 160 MHz grade Notes
============= ===================================== ============= ============= ===================================
core_clk      formatter clock generator             140 MHz       160 MHz       runs whenever the block is used
wclk          write-channel synthesizer             20 to 44 MHz  20 to 50 MHz  one pin feeds all four partitions,
                                                                                tracks tape speed, stops at tape
                                                                                stops
rclk0..rclk3  recovered clock of read group 0 to 3  20 to 44 MHz  20 to 50 MHz  each stops on its own signal loss
============= ===================================== ============= ============= ===================================

All clocks are asynchronous to each other, and the block synchronizes every
crossing itself. In scan shift every clock pin runs at 25 MHz in either grade.

The clock trees were measured on the routed block by ``make clock-report``
(release run rel-3.1),
from each pin to every register clock pin, the partitions' included. Insertion
is the latest arrival, skew the spread of arrivals. The layout is the same for
both grades, so one set of figures is judged against the targets of each:

========= ====== ================ ================ ================ ============= =============
Clock     Sinks  Slow             Typical          Fast             160 MHz       140 MHz
                                                                    targets       targets
========= ====== ================ ================ ================ ============= =============
core_clk  12,877 1.947 / 0.564 ns 1.244 / 0.353 ns 0.839 / 0.232 ns 4.4 / 0.7 ns  5.1 / 0.8 ns
wclk      1,509  1.805 / 0.516 ns 1.151 / 0.306 ns 0.774 / 0.194 ns 4.4 / 0.7 ns  5.1 / 0.8 ns
rclk p    823    1.069 / 0.075 ns 0.683 / 0.052 ns 0.464 / 0.037 ns 2.6 / 0.5 ns  3.0 / 0.6 ns
========= ====== ================ ================ ================ ============= =============

Each entry is insertion / skew in ns. The four read groups have the same
figures, since each rclk tree lies inside its partition. The targets at
140 MHz are the specification's, and those at 160 MHz take the same share of
the shorter periods (*CQ rewrite placement unit: plan*, "Clock trees at
160 MHz").

A wclk or rclk may stop and start again at any time while its stop input
(``write_stop`` or ``sig_lost[p]``) is high, because its domain is then held in
reset. It must be free of runt pulses at all times, and within its grade's
range whenever its stop input is low. A clock that stops with its stop input
low stalls its domain without losing anything, but it leaves the write or read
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
  taken and dropped by the block with ``ig_ready`` high. They count as
  unanswered until their first beat is taken, and the block places the cut
  sets again only as old answers come in, so that no more than 16 are ever
  unanswered.
* Fetch requests have no back-pressure. The buffer manager must take a request
  in any cycle and hold up to 16 unanswered ones.
* From release 2.1, once it has logged a protocol error it can clear
  ``st_proto_err`` by writing 0x01 to the clear register (0x05) and go on,
  with the data sets in flight kept. A format error that the block takes at
  the clear's edge still sets the flag (*Interface*, "Configuration
  registers"), so the flag is read again after a clear. Release 2.0 takes a
  write to 0x05 as a format error.
* To keep the full rate (704 MB/s at 140 MHz, 800 MB/s at 160 MHz), the
  answers to one set's requests must all be in within about 425 core cycles of
  its first request, or 428 in the 160 MHz grade (the plan, "Sustained write
  and ingress"). A set that is late is written as filler, which costs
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
wait") derives the longest wait while the tape runs. At LOG_DEPTH 14 it is
17.2 sets, 54.8 us at a 44 MHz wclk and 48.2 us at 50 MHz, and a write stop
adds its length. Until ``st_open`` rises the slot shows nothing of the wait: a
close is ignored, and a second open either folds into the waiting one or sets
``st_proto_err`` if the wait has just ended. So the buffer manager sends one open, waits for ``st_open`` before it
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
arrival ("Clocks" gives the latest and the spread). The hand-off SDC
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

The budgets are the same in both grades, because they are the buffer
manager's and the PHYs' own times, which do not shrink with the block's clock.
The shorter periods of the 160 MHz grade come out of the block's share. For
example, a north input leaves 6.25 - 3.2 - 0.21 = 2.84 ns inside the block
against 3.73 ns at 140 MHz, and ``ws_sym`` leaves 20 - 9.1 - 0.5 = 10.4 ns for
the wclk insertion, the clock-to-output delay and the wire against 13.1 ns.

The write PHY's wclk edge is assumed to coincide with wclk at the block's pin,
so any difference between the two must be taken from the 9.1 and 1.0 ns. The
read-back inputs rely on the short rclk tree inside the block, which the plan
holds under 1.8 ns at the slow corner. Data that changes earlier than 2.0 ns
after the rclk pin fails hold.

The partition's constraints take their budgets from the top's, and are also
the same in both grades:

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

================== ========== ============ ============================
Chains             Clock      Where        Flops
================== ========== ============ ============================
0, 1               core_clk   top          1,874 and 1,873
2                  wclk       top          17
3 + 6p to 6 + 6p   core_clk   partition p  570, 570, 570 and 568
7 + 6p             wclk       partition p  369
8 + 6p             rclk p     partition p  823
================== ========== ============ ============================

In the ``shift`` mode, which is the same for both grades, every clock pin runs
at 25 MHz and ``scan_en`` and
``scan_mode`` are 1. ``scan_mode`` holds every reset and stop flag inactive,
also during capture, and the clock gates take ``scan_en`` as their test
enable, so ``scan_en`` must be low outside shift. The SRAMs are not on the
chains, and their BIST inputs are tied off inside the block, so the memories
have no test access from outside. ``make own-checks`` shifts a pattern through
every chain of the routed netlists. Test patterns are not part of the
delivery.

Signed off, and what was not checked
------------------------------------

The sign-off command judged both levels at both grades on the one layout, in
four runs: the partition and the top at 160 MHz and at 140 MHz. Each grade's
partition ran before its top, and each top took its partition from the
partition's run at its own grade. Every run judged the slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners in the ``func`` and
``shift`` modes, with extracted parasitics and 5% on-chip variation, and ran
DRC and LVS on the GDS with the kit's decks.

The project's own checks add flat timing of the top with its four partitions,
the clock trees and the SRAM read paths, each at both grades. They also run the
scan shift of both levels, the floorplan rules, the four-state runs and the
reset release against 5 ns of core_clk insertion in the partitions, and the
stricter antenna deck on the top's GDS. The release's verdicts and figures
are in *Releases*, "Release 3.1".

These were not checked, or rest on a model that is less than the silicon:

* The static drop is computed with ideal supplies on the block's straps. No
  bump or chip-grid model was given, so the figures hold only up to the
  straps.
* The SRAMs are the kit's. DRC and LVS take them as black boxes, and their
  timing comes from the kit's Liberty at each corner.
* The three SPEF files of a level hold one extraction; the kit gives no RC
  corners, and the sign-off scales the capacitance itself.
* Power comes from a workload run without cell delays, so glitch power is
  left out. It is an estimate: 53.5 mW for the block and
  9.12 mW in each partition at 160 MHz, 49.3 mW and
  8.52 mW at 140 MHz. The 160 MHz run takes core_clk at 6.25 ns
  but keeps wclk and rclk at the bench's 22.72 ns, so the write and read
  domains are counted at 44 MHz and not at 50 MHz.
* No simulation runs wclk or rclk at 50 MHz. The bench holds wclk at 22.72 ns
  and rclk at 22.4 to 25 ns, also in its runs with core_clk at 6.25 ns, so the
  grade's fastest write and read clocks rest on timing alone.
* The top's router judges the nets that cross the partitions' edge from the
  antenna values in the partition's abstract, which the views step computes
  from the routed partition with a script of our own. A stricter copy of the
  kit's antenna deck, which forgives a ratio only where the metals up to that
  layer already reach a diode, runs on the whole top GDS with its four
  partitions (``make antenna-strict-cqp_top``), and ``make
  test-antenna-strict`` must see it fail on one inverter whose input carries a
  300 um Metal1 wire. The figures are in *Releases*, "Release 3.1".
* Each turned FIFO of a partition takes its supply through two TopMetal1
  straps of each net; its static drop is in the sign-off figure above, and no
  electromigration or dynamic analysis of it was made.
* Dynamic drop, electromigration of the signal wires and crosstalk were not
  analysed.
