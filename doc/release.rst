Releases
========

Release 3.1
-----------

Release 3.1 is a new layout of release 3.0 for two repairs, at the same two
speed grades and on the same floorplan, outline and pins.

* Fetch answers owed across write stops. At a stop the ingress turns every
  outstanding fetch request into its discard count, and the placement engine
  placed the cut sets again, and issued their requests, as soon as the write
  domain ran. One stop at full rate could leave 18 requests
  unanswered, past the 16 that the buffer manager holds (integration notes,
  "Resets and stops"), and stops in a row wrapped the 7-bit discard count, so
  that answers were steered to the wrong requests and a CQ could be written
  with another CQ's payload. The engine now starts a set, new or cut, only
  while at most 8 answers are owed, so no more than 16 ever are, and the
  discard count has 5 bits. The release of a stop does not wait; only the
  next placement does (*Interface*, "Fetch requests"). The answers-owed bench
  (``tests/owed``) holds the block to 16 in four cases of stops and late
  answers, and fails on the RTL of release 3.0 and on five mutants of the
  mend.
* The partition's grid has the Metal5 straps that the specification asks for:
  1.2 um wide at a 75.6 um pitch, in the middle of a row, over the north and
  south bands and across the columns between the FIFOs, each joined to the
  TopMetal1 straps of its net (plan, "Routing and power"). The floorplan check
  requires them, and ``make test-check-floorplan-grid`` sees it fail on the
  placed partition with its straps moved to Metal4.

The new layout needed three changes of the flow, each found at sign-off:

* Setup repair after the partition's clock trees took out the buffer of one
  input port, which the sign-off's electrical check refuses. Each port's own
  buffer is now dont_touch from placement on.
* The reset synchronizers' clocks were delayed until every path from the
  synchronizer held 0.1 ns at the fast corner, the scan chain's hop into the
  next flop included. That hop set the count at 15 buffers, and core_clk's skew
  at 160 MHz was then 0.731 ns against 0.7 ns. The delay now serves the
  release alone and keeps the synchronizer's edge no earlier than the top's
  other registers of its clock (plan, "Core reset release").
* A 1.75 mm branch of ``scan_mode`` on a small inverter read 0.70 ns of
  transition in the flow and 1.18 ns at the sign-off. The top's repairs now
  keep every wire under 1.5 mm between repeaters.

The release run rel-3.1 (runs/rel-3.1.rst) was one ``make signoff`` in a
clean checkout of commit 5a57ada with an empty build folder. It built both
levels from the RTL and gave SIGNOFF PASS on the four configurations on the
same GDS: ``cqp_part-g160`` (31 checks) and ``cqp_top-g160`` (32) at 160 MHz,
``cqp_part`` (31) and ``cqp_top`` (32) at 140 MHz. Every own check passed at both grades
(flat timing, removal against 5 ns, the clock report, the SRAM reads, scan
shift, the floorplan with its Metal5 strap rule and four-state, each bad input
failing as it must), with the stricter antenna deck on the top's GDS (0
items), the bench (13 of 13), ``set_wrap``, its probes and the depth range (22
of 22 runs at 12, 16 and 24) with core_clk at 6.25 ns, the stop-restart seeds
(5 of 5 at 7.14 ns and at 6.25 ns), the clear register's case on the RTL and
the routed top (52 steps) with its 4 mutants caught, the answers-owed bench (4
of 4 cases, at most 16 owed) with its 5 mutants caught, the partition's
equivalence proof and its bad input, the mutant proofs and the hand-off (22
views).
``signoff run --release`` on both 160 MHz configurations in the same checkout
then gave SIGNOFF PASS on both (31 and 32 checks).

The main figures, at 160 MHz unless marked:

================================== ============================== ==============================
Figure                             Partition                      Top
================================== ============================== ==============================
setup, slow (sign-off)             +0.522 ns                      +0.428 ns (+1.318 ns at 140)
hold, fast (sign-off)              +0.038 ns                      +0.090 ns
flat setup, hold                   \-                             +0.420 ns, +0.030 ns
                                                                  (+1.310 ns setup at 140)
SRAM reads, core_clk               \-                             bitmap +0.549 ns, rewrite
                                                                  queue +0.404 ns
removal against 5 ns insertion     \-                             removal +0.338 ns,
                                                                  recovery +0.901 ns
clock insertion / skew, slow       \-                             core_clk 1.947 / 0.564 ns,
                                                                  wclk 1.805 / 0.516 ns,
                                                                  rclk 1.069 / 0.075 ns
placed cells                       14,520                         21,212 (79,292 for the block)
antenna diodes                     2                              23
Metal5 straps                      26 over the bands, 36 over     \-
                                   the columns
static drop                        0.098%                         0.096%
power (workload, estimate)         9.15 mW                        53.8 mW for the block
mutants (all, control)             28 of 30, 20 of 20             28 of 30, 19 of 20
================================== ============================== ==============================

Open points of release 3.1:

* The partition's setup slack at placement is -0.493 ns (release 3.0:
  -0.260 ns), outside the 5% of the period by which the plan judges a
  placement. The clock tree stage recovers it.
* pdngen drops every Metal5 strap that would cross the FIFO row, so the
  columns' straps are drawn by a database loop with pdngen's own via. Only
  their static drop was analysed.
* The sign-off's extraction read one 1.75 mm net 69% slower than the router's,
  which the top's wire length limit now covers; other long nets read up to
  11% slower.
* The answers-owed bench answers at the full beat rate once its delay has
  passed, and its wclk phase does not follow the seed. The locked bench's
  model requires a set's session to equal the register's when the set is
  written, which is stricter than *Interface*.
* Release 3.0's points on 50 MHz simulation, the rewrite queue's read, the
  antenna values and the 0.85 ns that the top's flow holds stand. The top's
  global routing now ends 10 tracks over the adjusted capacity (26 in
  release 3.0), the partition's 5.

Release 3.0
-----------

Release 3.0 lays both levels out again from the RTL for a 160 MHz speed grade:
core_clk at 6.25 ns and wclk and every rclk at up to 50 MHz (20 ns), 3.2 core
cycles a write cycle and 800 MB/s over the 16 channels. The units, memories,
ports and function are release 2.1's, and the same GDS is also signed off at
140 MHz against the specification's mission limits, so one layout serves both
grades (plan, "Speed grade").

What changed:

* The clear register of release 2.1 is in the RTL, which now holds one design.
  Release 2.1's rebuild from patches has left the tree; it stays buildable from
  its commit. The metal-only step, the start reference and the spare check stay,
  for either level.
* ``LOG_DEPTH`` is 14, which places the block nearer its planned 78,000 cells
  (plan, "Sizing"). It is the one RTL change, and no count of cycles changed,
  since none gives less time at 160 MHz than *Interface* promises (*Interface*,
  "Speed grades and time figures").
* One set of constraints serves both grades (``GRADE``), with a 1.0 ns
  transition limit on every net in every mode and the port budgets unchanged.
* The partition's abstract gives each pin its antenna values, and the top no
  longer places a diode by rule at the partitions' pins.
* The top's flow meets the transition limit (runs/closure-3.0.rst): tree leaves
  and tie groups keep their loads within 200 um, the scan enable branches and
  the trunks to the partitions are freed for repair once the clock trees stand,
  the scan ports' nets are repaired with their case analysis lifted, the flow
  holds nets to 0.85 ns, and hold is also repaired in shift.
* New checks: the SRAM read paths (``make sram-reads``), the clock report's
  targets for 160 MHz, and the bench, ``set_wrap``, its probes, the depth range
  and the stop-restart seeds with core_clk at 6.25 ns.

The release run rel-3.0b (runs/rel-3.0.rst) was one ``make signoff`` in a
clean checkout of commit c91666b with an empty build folder. It built both
levels from the RTL and gave SIGNOFF PASS on the four configurations on the
same GDS: ``cqp_part-g160`` (31 checks) and ``cqp_top-g160`` (32) at 160 MHz,
``cqp_part`` (31) and ``cqp_top`` (32) at 140 MHz. Every own check passed at both grades
(flat timing, removal against 5 ns, the clock report, the SRAM reads, scan
shift, the floorplan and four-state, each bad input failing as it must), with
the stricter antenna deck on the top's GDS (0 items), the bench (13 of 13),
``set_wrap``, its probes and the depth range (22 of 22 runs at 12, 16 and 24)
with core_clk at 6.25 ns, the stop-restart seeds (5 of 5 at 7.14 ns and at
6.25 ns), the clear register's case on the RTL and the routed top (52 steps)
with its 4 mutants caught, the partition's equivalence proof and its bad
input, the mutant proofs and the hand-off (22 views).
``signoff run --release`` on both 160 MHz configurations in the same checkout
then gave SIGNOFF PASS on both (31 and 32 checks). The first run, rel-3.0 at commit 94cc367, gave the
same figures and failed only the bad input of the stricter antenna deck: with
its 7 diodes taken out the top's GDS still passed the deck, so the bad input is
now a cell of its own with a long wire on its input.

The main figures, at 160 MHz unless marked:

================================== ============================== ==============================
Figure                             Partition                      Top
================================== ============================== ==============================
setup, slow (sign-off)             +0.358 ns                      +0.279 ns (+1.169 ns at 140)
hold, fast (sign-off)              +0.052 ns                      +0.103 ns
flat setup, hold                   \-                             +0.321 ns, +0.045 ns
                                                                  (+1.211 ns setup at 140)
SRAM reads, core_clk               \-                             bitmap +0.377 ns, rewrite
                                                                  queue +0.251 ns
removal against 5 ns insertion     \-                             removal +0.388 ns,
                                                                  recovery +0.784 ns
clock insertion / skew, slow       \-                             core_clk 1.989 / 0.445 ns,
                                                                  wclk 1.754 / 0.507 ns,
                                                                  rclk 1.015 / 0.130 ns
placed cells                       14,393                         20,956 (78,528 for the block)
antenna diodes                     1                              6 (855 in release 2.0)
static drop                        0.102%                         0.094%
power (workload, estimate)         9.12 mW                        53.5 mW for the block
================================== ============================== ==============================


Open points of release 3.0:

* No simulation runs wclk or rclk at 50 MHz. The locked bench holds wclk at
  22.72 ns, so its runs with core_clk at 6.25 ns have 3.64 core cycles a write
  cycle, and the grade's 3.2 is covered only by the 7.14 ns runs (3.18). The
  grade's power run counts the write and read domains at 44 MHz.
* The rewrite queue's read keeps +0.251 ns at 160 MHz. A faster grade needs
  reads over two cycles, which is a pipeline change.
* The top's global routing ends 26 tracks over the adjusted capacity on 18
  edges that all have free tracks (9 in release 2.0), and routes with no DRC
  fault.
* The antenna values of the abstract come from a script of our own; the
  stricter deck on the whole GDS stays the check of the nets across the
  partitions' edges.
* The top's flow holds every net to 0.85 ns, because the sign-off's extraction
  reads long nets up to 11% slower than the router's.
* Release 2.0's findings are closed: every net meets 1.0 ns (the slowest edges
  were 1.69 ns at the top and 1.28 ns in the partition), the abstract gives
  antenna values, and LOG_DEPTH 14 was laid out on the turned floorplan and
  taken. Release 2.1's point on metal-only changes above Metal3 stands for the
  next ECO.



Release 2.1
-----------

Release 2.1 adds one register, ``clear`` at 0x05: a write with bit 0 set
clears ``st_proto_err``, so that a buffer manager that has logged a protocol
error can clear the flag and go on without ``rst_n``, which would also end the
data sets in flight (*Interface*, "Configuration registers", with the edge at
which a clear takes effect and its meetings with other events). Nothing else
in the design changes.

It is a metal-only ECO of release 2.0's routed top, made as on a block that is
already in the chip's mask set: the same cells in the same places, fill
included, and new wiring from spare cells that stood in the rows. The
partition is release 2.0's, its netlist, DEF, LEF and Liberty equal by
checksum and its GDS by content. The tree's ``rtl/``, ``tb/`` and layout
scripts stay at release 2.0, so that make rebuilds its databases:

* ``flow/release.sha256``, the start reference, holds release 2.0's views as
  the release run rel-2.0b built them, and ``make eco-start`` checks the
  rebuilt start against it before any ECO step reads it.
* ``eco/rtl-2.1-clear.patch`` changes ``cqp_config``, ``cqp_ingress`` and
  ``cqp_top``, none of which the partition compiles. ``make eco-tree`` applies
  it to a copy of the tree, and the patched top is synthesized again only as
  the reference of the equivalence check.
* ``eco/clear-2.1.map`` maps the function by hand onto seven spares of groups
  6 and 19 and names the net of every pin. ``flow/metal_eco.tcl`` wires them,
  holds every other net as special wiring, routes only the 20 nets whose pins
  change and splices the routes into the released DEF. It keeps every tie and
  fill cell, runs no repair and checks the used spares against the mapping.
* The masks of release 2.1 are Metal1 to Metal5 and Via1 to Via4. TopVia1,
  TopMetal1, TopVia2, TopMetal2 and the grid are as released. The new nets
  use Metal1 to Metal3 alone; four nets of release 2.0 that gain a pin, two of
  which run on Metal4 and Metal5, took their branches there, because the
  router rips up a net whose wires reach above its top layer.
* ``tests/clear/cqp_clear_tb.sv`` is the register's directed case, an extra
  bench of the 2.1 configuration, also run on release 2.0's RTL and netlist,
  where it must fail, and on release 2.1's routed netlist.

Run ``eco-2.1`` (``runs/eco-2.1.rst``) gives the cone, the mapping, the groups
and their distances, the layers, the new nets' lengths and the timing of the
new paths.

Verdicts of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

The release run rel-2.1 (``runs/rel-2.1.rst``) ran ``make signoff`` in a
clean checkout of commit 5521db1 with an empty build folder, from 20:25 to
21:32 UTC, and exited 0:

===================================================== =======================================
Run                                                   Verdict
===================================================== =======================================
``signoff run signoff/cqp_part.toml``                 SIGNOFF PASS, 31 checks
``make eco-start``                                    0 of 10 files differ from release 2.0
``signoff run signoff/cqp_top_eco21.toml``            SIGNOFF PASS, 33 checks
``make eco-own-checks``                               pass (flat timing, removal against 5 ns
                                                      and its bad input, clock report, scan
                                                      shift of both levels, floorplan of both
                                                      levels, four state)
``make antenna-strict-cqp_top`` (release 2.1's GDS)   0 items; 210 without the diodes
``make eco-stop-restart``                             5 of 5 seeds
``make eco-wrap``, ``eco-wrap-probes``                pass; both probes caught
``make eco-depths``                                   12, 16 and 24 pass, 22 of 22 runs each
``make clear-rtl``, ``clear-netlist``                 the case passes on the patched RTL and on
                                                      release 2.1's routed top
``make clear-rtl-2.0``, ``clear-netlist-2.0``         the case fails on release 2.0, as it must
``make equiv-cqp_part``, ``test-equiv-cqp_part``      EQUIVALENT; the bad input NOT-EQUIVALENT
``make equiv-mutants``                                the two equivalent mutants proved, their
                                                      controls found different
``make eco-handoff``                                  19 views; the partition's equal to the
                                                      start reference
``signoff run signoff/cqp_top_eco21.toml --release``  SIGNOFF PASS, 33 checks
===================================================== =======================================

On the same build afterwards ``make clear-mutants`` caught all four mutants of
the patch's lines, and ``signoff lock`` passed. The sign-off's draw of mutants
holds none in the patch's lines, at ``--release`` as without it, so the
survivors are release 2.0's (28, 30, 108).

Frozen figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's frozen table keeps ports, placement, base layers, clock tree, pins,
pin order and outline against release 2.0's routed top, and holds TopVia1,
TopMetal1, TopVia2 and TopMetal2. It has no ``except`` entry. The goals bound
the figures:

=================== ===== ================================================
Figure              Value Goal
=================== ===== ================================================
cells_added         0     at most 0
cells_removed       0     at most 0
cells_moved         0     at most 0
cells_resized       0     at most 0
nets_rerouted       20    at most 20: 7 new nets, 9 nets of release 2.0
                          that gain or lose a pin, 4 tie nets that lose
                          loads
=================== ===== ================================================

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The partition is release 2.0's, with its figures. The top's, from the sign-off
and the own checks of rel-2.1, against rel-2.0b:

================================ ============== ============== =================
Figure                           Release 2.0    Release 2.1    Limit
================================ ============== ============== =================
setup slack, slow corner         +1.019 ns      +1.019 ns      >= 0
hold slack, fast corner          +0.083 ns      +0.083 ns      >= 0
flat setup and hold              +1.078, +0.048 +1.078, +0.048 >= 0
removal against 5 ns             +0.570, +0.611 +0.564, +0.621 >= 0
new paths, setup and hold        -              +3.087, +0.426 >= 0
placed cells                     20,538         20,538
cell area                        399,625 um2    399,625 um2
power (workload, estimate)       48.12 mW       48.12 mW
mutants, all and control         28/30, 19/20   28/30, 19/20   26/30 and 14/20
coverage, lines and branches     99.4%, 99.2%   99.2%, 99.0%   90%
================================ ============== ============== =================

The removal figures are core_clk's and wclk's; the new paths' are their worst
setup at slow and hold at fast on the sign-off's extraction. The worst setup
and hold paths of the top are release 2.0's
(``signoff/reports/cqp_top_eco21_setup.txt``, ``cqp_top_eco21_hold.txt``).
Coverage counts the patched RTL with the directed case.

For integration
~~~~~~~~~~~~~~~

The block's outline, pins, supplies, partition views and timing budgets are
release 2.0's. The new register is written like the others, and release 2.0
takes a write to 0x05 as a format error, so a buffer manager that may meet
either release writes it only to clear a flag that is already set. The spare
inventory after release 2.1 is in *Integration notes*, "Spare cells".

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Metal4, Metal5, Via3 and Via4 change for the branches of four nets of
  release 2.0 (config_value[0] and ``st_proto_err`` run on Metal4 and Metal5
  there). A step that joins a new pin to the lower wires of its net would
  keep those four masks.
* Slow edges, for the next layout: the slowest signal edges are 1.69 ns at
  the top (``u_rewrite_queue._09412_/B``) and 1.28 ns in the partition at the
  slow corner, within the kit's 2.5 ns, and the design sets no transition
  limit of its own. The top's worst setup path ends at the enable of
  ``u_rewrite_queue.g_entry[26].u_gate`` with a 0.95 ns edge, from an
  a21o_1 that drives 150 fF behind three buf_1 fan-out buffers
  (``signoff/reports/cqp_top_eco21_setup.txt``). A metal-only ECO changes no
  cell, so both wait for the next layout.
* Log depth, for the next layout: LOG_DEPTH 13 was chosen on the upright
  floorplan, and depth 14 was not laid out on the turned one, where the block
  lies 4.8% under 78,000 placed cells.
* The directed case is an extra bench, so the sign-off judges it on the RTL
  alone and not at ``--release``; ``make signoff`` runs it on the routed
  netlist. It assumes that a pair packet with a wrong pair number or identity
  still answers the oldest request, judges a refused open only against the
  bounds that *Interface* gives, and drops ``rst_n`` a quarter cycle after an
  edge rather than at it.
* The metal step's own timing uses the router's extraction; sign-off judges
  the layout on its own.
* The groups were chosen by their distance from the centre of the cone;
  ``spare_19_nand2_1`` is 208 um from config_value[0] and 216 um from
  config_write.
* The partition's SPEF has no entry in the start reference, and its SDC files
  in the hand-off are written again from release 2.0's database.
* Release 2.0's open points below stand.

Release 2.0
-----------

Release 2.0 is the block's first derivative: both levels laid out again from
the RTL at the planned size, with the bench held as it was. Its RTL is release
1.2's, folded into ``rtl/`` and ``tb/`` from the patches of releases 1.1 and
1.2 (``diff -r`` against the patched tree found no difference), with one
change: LOG_DEPTH is 13, set by the plan's sizing rule. The bench is release
1.2's bench, unchanged. What changed is the layout:

* The cells that layout adds were counted by stage and class and cut at their
  causes (*CQ rewrite placement unit: plan*, "Cells that layout adds"): tie
  cells in groups of 8 by place, planned buffer trees for the reset and scan
  enable nets, the configuration driven per partition, clock leaves of up to 8
  sinks, and the partition's outputs on strong buffers.
* The core and write reset synchronizers take their clock from the trunk into
  the nearest partition, so that removal holds against 5 ns of partition
  insertion (plan, "Core reset release"), checked by ``make removal-5ns``.
* Spare cells at both levels for metal-only ECOs (plan, "Spare cells").
* The partition's FIFOs stand turned in one row, and the partition is 750 um
  wide, so the die shrinks by 3.8% (plan, "Outline" and "Partition bands").
* The partition's logic is placed at a density of 0.5, which ends the ring
  with an empty centre in its north band.
* The machinery that rebuilt releases 1.0 to 1.2 from patches left the tree.
  The tools that the next ECO uses stay, for either level (``flow/eco.mk``).

The tree rebuilt
~~~~~~~~~~~~~~~~

``rtl/`` took ``eco/rtl-rclk-up.patch`` and ``eco/rtl-write-error.patch``,
and ``tb/`` the six bench patches of release 1.2 in order, and both were shown
equal to the tree that ``make eco12-tree`` wrote before anything else
changed (commit cf654ec). ``eco/`` and the ``_eco`` and ``_eco12``
configurations then left the tree; releases 1.0 to 1.2 stay buildable from
their commits (README, "Rebuilding a release").

Verdicts of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The release run rel-2.0b (``runs/rel-2.0b.rst``) ran ``make signoff`` in a
clean checkout of commit e317730 with an empty build folder, from 14:32 to 15:44
UTC on 2026-12-25. It exited 0:

=============================================== ========================================
Run                                             Verdict
=============================================== ========================================
``signoff run signoff/cqp_part.toml``           SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``            SIGNOFF PASS, 32 checks
``make own-checks``                             pass: flat timing, removal against 5 ns
                                                and its bad input, the clock report,
                                                scan shift of both levels with its two
                                                bad inputs, the floorplan of both levels
                                                (57 and 27 checks) and its bad input,
                                                four state
``make antenna-strict-cqp_top``                 0 items on the whole top GDS (31 rules);
                                                without the antenna diodes 210 items
``make stop-restart``                           5 of 5 seeds
``make wrap``, ``wrap-probes``                  pass; both probes caught
``make depths``                                 every depth passes: 12, 16 and 24, 22 of
                                                22 runs each
``make equiv-cqp_part`` (routed netlist)        proved equivalent (exit 0)
``make test-equiv-cqp_part``                    its bad input found different (exit 1)
``make equiv-mutants``                          the two equivalent mutants proved, their
                                                controls found different
``make handoff``                                19 views
``signoff run signoff/cqp_part.toml --release`` SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml --release``  SIGNOFF PASS, 32 checks
=============================================== ========================================

The ``--release`` runs ran in the same checkout after it, each with its own
``--out``, the partition's from 15:55 to 16:02 and the top's from 16:02 to 16:14
UTC. The routed DEF and netlist of each level equal those of the first release
run, rel-2.0 (``runs/rel-2.0.rst``, commit f405291, 12:50 to 14:14 UTC, whose
``--release`` runs also passed), byte for byte, and its GDS by content; the
documents' figures come from rel-2.0 and from the working build, which equals
it. rel-2.0's CI gave no answer on the equivalence proof of the placed
partition netlist at LOG_DEPTH 13; the job was mended (README, "Equivalence of
the partition"), rel-2.0b holds the proof of the routed netlist, and
signoff/pending is empty.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Against release 1.2, from each level's sign-off run and its cell count. Release
1.2's cell classes are those of release 1.0's layout (runs/census-2.0.rst has
release 2.0's), which its ECOs changed by 5 cells in the partition and 61 at
the top.

=============================== ========== ========== ========== ==========
Figure                          Partition  Partition  Top        Top
                                1.2        2.0        1.2        2.0
=============================== ========== ========== ========== ==========
placed cells                    16,434     13,429     21,627     20,538
  logic                         6,612      6,316      10,794     10,748
  flip-flops and clock gates    3,779      3,430      3,815      3,815
  clock buffers                 1,354      774        1,196      878
  reset, configuration and      957        595        897        762
  enable buffers
  data buffers                  1,684      1,554      2,801      2,810
  buffers behind tie cells      580        0          572        0
  hold and delay cells          442        262        440        285
  tie cells                     1,018      497        254        385
  antenna diodes                3          1          797        855
spare cells and their ties      -          204        -          303
LOG_DEPTH                       16         13         16         13
die area                        1.296 mm2  1.236 mm2  6.162 mm2  5.929 mm2
utilization (sign-off)          57.9%      57.3%      93.7%      93.3%
wire length                     1.165 m    1.049 m    1.628 m    1.626 m
power, without the clock trees  6.18 mW    5.87 mW    47.7 mW    43.7 mW
power of the clock trees        3.07 mW    2.39 mW    4.81 mW    4.40 mW
setup slack, slow corner        +0.396 ns  +1.354 ns  +0.646 ns  +1.019 ns
hold slack, fast corner         +0.078 ns  +0.032 ns  +0.048 ns  +0.083 ns
insertion, own registers        1.501 ns   1.135 ns   2.282 ns   1.708 ns
skew, own registers             0.109 ns   0.136 ns   0.206 ns   0.323 ns
static drop                     0.058%     0.054%     0.093%     0.103%
=============================== ========== ========== ========== ==========

The top's power covers the whole block, each partition by its own run. Across
the block, ``make clock-report`` gives core_clk 1.884 ns of insertion and
0.571 ns of skew at the slow corner (release 1.2: 2.304 and 0.577), wclk 1.783
and 0.467 (1.769 and 0.453) and rclk 1.006 and 0.142 (1.016 and 0.079). The
slowest edge at a partition's configuration pin is 0.22 ns at the slow corner,
against 0.86 ns in release 1.2, read with OpenSTA on the routed top. The
slowest signal edge of each level is 1.28 ns in the partition (release 1.2:
1.21 ns) and 1.69 ns at the top (1.45 ns), within the kit's limits, which
sign-off's electrical check holds every pin to; the pin nearest its limit is
an SRAM input at each level (0.26 of 0.60 ns in the partition, 0.42 of 0.60 ns
at the top).

The worst paths are in ``signoff/reports``: the partition's setup path
(``cqp_part_setup.txt``) and hold path (``cqp_part_hold.txt``), and the top's
(``cqp_top_setup.txt``, ``cqp_top_hold.txt``). doc/figures/cqp_part.png and
cqp_top.png show the routed levels.

For integration
~~~~~~~~~~~~~~~

The block is 3,080 x 1,925 um and a partition 750 x 1,648.08 um. The pins keep
their names, edges and layers, the partitions stand 20 um apart from x = 10 um,
and the block's TopMetal2 straps keep their pitch and offsets over the new
width (*Integration notes*). The hand-off views are the same set as release
1.2's, and the partition's LEF and Liberty describe the turned FIFOs.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's abstract carries no antenna values, so the top puts an
  antenna diode beside each partition pin and each gate that a partition
  output drives (855). The stricter antenna deck judges the whole GDS.
* The SRAM inputs keep their hold delay cells (*CQ rewrite placement unit:
  plan*, "SRAM hold").
* The block places 74,254 cells, 4.8% under the planned 78,000. LOG_DEPTH was
  chosen on the upright floorplan, and the turned FIFOs then saved about 700
  cells a partition; a deeper log would need a wider partition and give the
  die back (plan, "Sizing").
* Each turned FIFO takes its supply through two TopMetal1 straps of each net.
  Only the static drop was analysed. The top at 745 um routed but was not
  signed off.
* ``make removal-5ns`` raises the insertion of the trunk into each partition,
  which the synchronizers follow. A longer tree inside a partition is judged by
  sign-off on that partition's views, not by this check.
* The partition's equivalence job takes an x of the reference as a
  don't-care. At LOG_DEPTH 13 the reference reads each 13-entry log ring at
  indexes 13 to 15 as x, which only a start state that no reset reaches
  selects; with x taken as a free value the job gave no answer (exit 2), and
  stood in signoff/pending until it was mended after the first release run,
  rel-2.0. A
  netlist may give any value at those reads and at the verify units'
  unselected case defaults.
* The census sorts the flow's buffers by the net they drive, and its enable
  class counts the scan enable's tree and the few clock gate and SRAM enable
  nets; a mux select net is counted as data.
* Release 1.2's open points stand, but for the top's ECO, which this release
  does not have: ``reopen_wait``'s 300 ns window and its command during a clear,
  the release bound's 8 cycles a fail, mutants 107 and 8 proved from a core
  reset, ``aging`` at LOG_DEPTH 12, ``set_wrap`` outside the sign-off's bench,
  and the survivors (top 28, 30, 108; partition 2, 12).

Release 1.2
-----------

Release 1.2 is a functional ECO of the top on the routed databases of release
1.1. It changes one thing in the design: the fail arbiter reports a write error
(``st_err_valid``, ``st_err_id``) only for a fail whose slot is open and whose
generation is current, as *Interface* ("Results, fails and the bitmap") drops
every other fail. In release 1.1 a third failure of a CQ whose slot had just
been closed was reported, and a buffer manager that closes the slot named by
``st_err_id`` then closed it again while its open waited (review case B1). The
bench's model had a fault of its own there, and the bench is made right across
the accepted range of ``LOG_DEPTH`` before a later job holds it fixed.

As in release 1.1, the RTL and the layout scripts of release 1.0 stay as they
are. ``make eco12-start`` holds release 1.1, as make rebuilds it, to the
checksums in ``eco/release-1.1.sha256`` (written by
``scripts/release_reference.py``, as release 1.0's reference was) before any
step of release 1.2 reads it. Release 1.2's patches follow release 1.1's, in
this order, on a copy of ``rtl/`` and ``tb/`` under ``build/eco12``:

=================================== ============================================================
Patch                               Change
=================================== ============================================================
``eco/bench-return.patch``,         release 1.1's bench patches
``eco/bench-set-wrap.patch``,
``eco/bench-runs.patch``
``eco/bench-1.2-collisions.patch``  the model holds an open of a closed slot until the design
                                    carries it out, ignores a close and folds a second open
                                    while it waits, and fails a write error of a slot that is
                                    not open; the directed case ``reopen_wait``, also run at
                                    the end of ``errors``
``eco/bench-1.2-depths.patch``      distances past the log derived from ``LOG_DEPTH``; a
                                    ``counts:`` line at the end of every run
``eco/bench-1.2-weaknesses.patch``  release 1.1's bench limits mended (*Verification plan*,
                                    "Release 1.2 bench")
``eco/rtl-rclk-up.patch``           release 1.1's RTL patch (partition)
``eco/rtl-write-error.patch``       the write error of a live fail only (top)
=================================== ============================================================

The bench of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The bench that signs off release 1.2 is ``tb/`` with the six bench patches of
the table applied in that order, ``eco/bench.mk``, ``tb/bench.mk`` and the
bench lists in ``designs/cqp_part_eco12.json`` and
``designs/cqp_top_eco12.json``. The patches apply cleanly, in order, to release
1.0's ``tb/``. ``make eco12-tree`` writes the patched tree, and ``make
eco12-depths DEPTH_RTL_TREE=FOLDER`` builds and runs this bench against any
folder that holds an ``rtl/`` tree (``DEPTH_BENCH_TREE`` names another bench),
at every depth of ``DEPTHS`` (*Verification plan*, "Bench at every log depth").

Layout
~~~~~~

The partition's RTL files are those of release 1.1, so ``make eco12-part``
checks that they are equal and carries release 1.1's synthesis, routed database
and views over. The top's patched RTL is synthesized only as the source of the
new cells, against the partition views that release 1.0's top was synthesized
with, so that only the 17 changed registers (``st_err_valid`` and
``st_err_id``) differ. ``scripts/eco_cones.py`` copies their cones into release
1.1's routed top, taking over only gates that the routed netlist holds and
copying no buffer, and ``eco/functional.tcl``, the layout step of release 1.1's
partition, places the new cells with every start cell locked, removes the dead
gates, repairs the new nets and routes the touched nets incrementally. The top
is neither placed nor floorplanned again. Run ``eco-1.2`` (``runs/``) has the
details.

Frozen figures
~~~~~~~~~~~~~~

===================== ============ ==================================================
Figure                cqp_part     cqp_top
===================== ============ ==================================================
cells added           0            98: 75 cone cells, 10 buffers on their wide
                                   nets, 13 hold buffers
cells removed         0            37: the old enable and write error gates and
                                   three buffers that only they loaded
cells resized, moved  0, 0         0, 0
nets rerouted         0            284 (236 in the router's count)
===================== ============ ==================================================

The partition's frozen table keeps everything, every layer included, against
release 1.1's routed partition, written as a database by ``make eco12-layout``
since the check refuses a start DEF equal to the final DEF. The top's keeps
ports, netlist, pins, pin order, outline, placement and clock tree against
release 1.1's routed top, and lists every new cell, removed gate and added
buffer, and the 44 start cells whose inputs now come through them, under
``except`` with the reason.

Verdicts of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The release run rel-1.2b (``runs/rel-1.2b.rst``) ran ``make signoff`` in a
clean checkout of commit 07cc3c1. It rebuilt releases 1.0 and 1.1, which
passed as before, and then release 1.2:

===================================================== =======================================
Run                                                   Verdict
===================================================== =======================================
``make eco12-start``                                  0 of 10 files differ from release 1.1
``signoff run signoff/cqp_part_eco12.toml``           SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco12.toml``            SIGNOFF PASS, 33 checks
``make eco12-own-checks``                             pass (flat timing, clock report, scan
                                                      shift of both levels, floorplan, four
                                                      state)
``make eco12-bench-1.1-catches``                      release 1.1 fails ``errors`` on write
                                                      errors alone
``make eco12-depths``                                 every depth passes (22 of 22 runs each)
``make equiv-mutants``                                107 proved equivalent, its control not
``make eco12-handoff``                                19 views, 5 of 5 stop-restart seeds
``signoff run signoff/cqp_part_eco12.toml --release`` SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco12.toml --release``  SIGNOFF PASS, 33 checks
===================================================== =======================================

Its layouts equal those of the first release run, rel-1.2 (``runs/rel-1.2.rst``),
which had stopped on a make fault that left the partition's start database
unbuilt (mended in commit 217d415). Three later commits add checks that
``make signoff`` now runs; each ran by itself on rel-1.2b's build after that
run, not inside it: ``make equiv-mutants`` proves the top's survivor 8
equal and finds its control different, ``make eco12-antenna-strict`` finds no
item with the stricter copy of the kit's antenna deck on the top's GDS, and
``make test-eco12-antenna-strict`` fails, as it must, on a copy without the
antenna diodes (338 items).

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The partition is release 1.1's, with its figures. The top's, from its sign-off
run, against release 1.1:

================================ ============== ============== =================
Figure                           Release 1.1    Release 1.2    Limit
================================ ============== ============== =================
setup slack, slow corner         +1.036 ns      +0.646 ns      >= 0
hold slack, fast corner          +0.048 ns      +0.048 ns      >= 0
cells (without fill)             21,566         21,627
cell area                        405,088 um2    405,709 um2
power (workload, estimate)       52.50 mW       52.51 mW
mutants, all and control         28/30, 18/20   26/30, 19/20   26/30 and 14/20
================================ ============== ============== =================

The top's worst setup path now runs through the new cone, from
``u_fail_arbiter.fail[13]`` to ``st_err_id[4]``
(``signoff/reports/cqp_top_eco12_setup.txt``); its worst hold path is as in
release 1.1 (``signoff/reports/cqp_top_eco12_hold.txt``).

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``reopen_wait`` accepts a write error reported within 300 ns of the close of
  its generation, and does not drive a close or an open during the bitmap clear
  of a waiting open that has just started (*Verification plan*, "Slot commands
  and write errors"; *Protocol models*, "Cases for the testbench").
* The release bound allows 8 core cycles for each fail of the last pass's
  partition, a figure read from the RTL and one probe; no release in the runs
  had more than four fails ahead of it.
* Mutant 107 is proved equal to its module only from a core reset; from any
  start state the equivalence check gave no answer. The top's draw leaves a
  new survivor, 8 (the log match's ``compared`` never reset). It was first
  taken as equivalent by reading, since the check reported a difference with
  an incomplete witness; after the release run, ``make equiv-mutants`` proves
  it equal with an edge of core_clk not counted as the reset's clear ends and
  with the control rule off, and finds the control (``stale`` never reset)
  different under the same assumptions (*Verification plan*, "Mutants 107
  and 8"). The sign-off's draw still counts 8 as a survivor.
* At LOG_DEPTH 12 the logs hold fewer CQs than the queue, so ``aging`` may not
  bind the queue's unit rule there.
* The top's ECO took the whole fill out for repair and placed it again, and
  hold repair put 13 buffers on paths that the new loads and estimated wires
  took under the margin; they are listed in the top's frozen table.
* The points of release 1.1 below stand, but for the bench limits, the null
  handle and mutant 107, which release 1.2 mends.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed databases of release 1.0. It
changes one thing: ``st_rclk_up[p]`` (and the partition's ``rclk_up``, which
also holds result resolution) now rises only once the read group's own clock
domain is out of reset, so that status never says the group is in service while
its verify units are still held (*Interface*, "Return from a stop"; review case
E1). In release 1.0 a frame that started in that time, up to 200 ns at a 20 MHz
rclk, was lost and rewritten.

The change was made as a late fix is made on a signed-off block. The RTL and
the layout scripts of release 1.0 stay as they are, so that make rebuilds its
databases, and ``make eco-start`` holds the rebuild to the checksums in
``eco/release-1.0.sha256`` before any ECO step reads it. The patches in
``eco/`` are applied to a copy of ``rtl/`` and ``tb/`` under ``build/eco``:

=============================== ================================================================
Patch                           Change
=============================== ================================================================
``eco/bench-return.patch``      the return checks of the read groups (run ``read_return``)
``eco/bench-set-wrap.patch``    the run ``set_wrap`` to set 1,645, past the wrap at 1,024
``eco/bench-runs.patch``        ``reset_read`` also runs the return cases, since the sign-off
                                bench takes twelve runs
``eco/rtl-rclk-up.patch``       the running flag of the read clock domain and its synchronizer
=============================== ================================================================

The patched partition is synthesized again, and ``scripts/eco_cones.py``
copies the changed registers' cones into the routed partition
(``eco/functional.tcl``, named ``eco/cqp_part.tcl`` at bd772cb). The top is not synthesized or placed again. Its routed
database is read with the new partition views, timed, extracted and merged
again (``eco/cqp_top.tcl``).

Frozen figures
~~~~~~~~~~~~~~

===================== ========================================== =========
Figure                cqp_part                                   cqp_top
===================== ========================================== =========
cells added           6: three flops, a tie cell, two gates      0
cells removed         1: ``u_read_stop._074_``, the old D gate   0
cells resized, moved  0, 0                                       0, 0
nets rerouted         21 (17 in the router's count)              0
clock buffers added   0                                          0
===================== ========================================== =========

The rclk flop joined the leaf ``clknet_leaf_33_rclk``, which had 4 of its 8
sinks, and the two synchronizer flops the core_clk leaf of ``rclk_up``. The new
flops are kept off the scan chains, since they are a synchronizer and its
source flag, and the chain lists of both levels stay as released. The
partition's LEF differs from release 1.0's only in the antenna areas of pin
``ws_sym[18]``, whose wire the router moved aside. Pins, shapes and outline are
the same. Runs ``eco-part-1``, ``eco-1.1`` and ``rel-1.1`` (``runs/``) give the
details, and ``doc/figures/cqp_part_eco.png`` shows the routed partition of
release 1.1.

The partition's frozen table keeps ports, pins, pin order, outline, placement
and clock tree against release 1.0's routed partition, with the removed gate
and the three new clock sinks under ``except``, and goals on the figures above.
The top's table keeps ports, netlist, placement, base layers, pins, pin order,
outline, clock tree and every routing and via layer. Its start is release
1.0's routed top read with release 1.0's partition abstract, written as a
database by ``make eco-layout`` (``eco/cqp_top_start.tcl`` run by the open
OpenROAD), since the check refuses a start DEF equal to the final DEF and
reads no database of the router's schema. All 21 items show no change.

Verdicts of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built from commit bd772cb. ``make signoff`` in a clean
checkout of that commit rebuilt release 1.0 and judged it, then made and
judged release 1.1 (run rel-1.1, recorded in ``runs/rel-1.1.rst``), and
``signoff run --release`` passed on both ECO configurations in the same
checkout afterwards. Both levels of release 1.1 are signed off.

=================================================== ====================================
Run                                                 Verdict
=================================================== ====================================
``signoff run signoff/cqp_part.toml``               SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``                SIGNOFF PASS, 32 checks
``make own-checks``, ``make stop-restart``,         pass, 5 of 5 seeds, 19 views
``make handoff`` (release 1.0)
``make eco-start``                                  0 of 10 files differ from release 1.0
``signoff run signoff/cqp_part_eco.toml``           SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco.toml``            SIGNOFF PASS, 33 checks
``make eco-own-checks``                             pass (flat timing, clock report, scan
                                                    shift of both levels, floorplan, four
                                                    state)
``make eco-bench-1.0-catches``                      release 1.0 fails only the return checks
``make eco-wrap``                                   set_wrap passes to set 1,645
``make eco-stop-restart``                           5 of 5 seeds pass
``make eco-handoff``                                19 views and their manifest
``signoff run signoff/cqp_part_eco.toml --release`` SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco.toml --release``  SIGNOFF PASS, 33 checks
=================================================== ====================================

Commits after bd772cb change no design, layout or configuration figure, and
no whole ``make signoff`` was run on them. ``make eco-wrap-probes``, which
shows ``set_wrap`` catching the partition's surviving mutant 2, was added to
``make signoff`` and was run by itself; the top's frozen start database is now
written by ``eco/cqp_top_start.tcl``, and the frozen check alone passed on it
again (``runs/rel-1.1.rst``, "After the run" and "The top's frozen table").
``make eco-bench`` (13 of 13 runs) and ``make eco-wrap-nomod`` (the
no-modulus copy fails ``set_wrap``, as it must) were run in run eco-1.1 and
are not part of ``make signoff``; the sign-off's bench check runs the twelve
runs of the patched bench.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

================================ ============== ============== =================
Figure                           cqp_part       cqp_top        Limit
================================ ============== ============== =================
setup slack, slow corner         +0.396 ns      +1.036 ns      >= 0
hold slack, fast corner          +0.078 ns      +0.048 ns      >= 0
flat setup, slow corner                         +1.380 ns      >= 0
flat hold, fast corner                          +0.074 ns      >= 0
flat recovery and removal                       +1.225 ns,     >= 0
                                                +0.336 ns
core_clk insertion and skew                     2.304, 0.577   5.1 and 0.8 ns
wclk insertion and skew                         1.769, 0.453   5.1 and 0.8 ns
rclk insertion and skew          1.016, 0.079                  3.0 and 0.6 ns
static IR drop                   0.058%         0.093%         2% and 1%
power (workload, estimate)       9.24 mW        52.50 mW
mutants, all and control         28/30, 20/20   28/30, 18/20   26/30 and 14/20
================================ ============== ============== =================

The partition's worst hold path is the new synchronizer's, from
``u_running_sync.stage1`` to ``q`` (``signoff/reports/cqp_part_eco_hold.txt``).

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

No check is open; signoff/pending is empty. These points are known and were
left:

* The bench's limits of release 1.1 (*Verification plan*, "Release 1.1 bench"):
  the late edge of the rise window is judged only for stops that begin in
  service, and the release bound after a fail is 20 us.
* ``set_wrap`` runs in ``make eco-wrap`` and CI, not in the sign-off's bench,
  which takes twelve runs. Only the held-rewrite compare (without the
  modulus) and the log match's order test (the partition's mutant 2) were
  broken to show that it catches them; the other compares across the wrap
  were not mutated.
* The top's new surviving mutant 107 (the log match's ``compared`` stuck at 1)
  is taken as equivalent by reading the RTL; no proof was run.
* With the partition's mutant 2, the bench's model stopped on a null handle
  after printing the fails: a wrong pass of a CQ that the model has released
  crashes it instead of counting as a fail.
* The top's control mutants are 18 of 20 (release 1.0: 19 of 20; bar 14);
  the draw follows the patched RTL.
* The ``--release`` runs of release 1.1 ran in the checkout of the release
  run, after ``make signoff`` had ended, not in a second checkout as for
  release 1.0.
* ``eco/cqp_top.tcl`` has a repair branch, never taken since the top needed no
  repair, that locks the start cells with its own loops, a twin of
  ``hold_start_cells`` in ``eco/functional.tcl``.
* The points of release 1.0 below stand, but for the first (the rise of
  ``st_rclk_up[p]``), which release 1.1 mends, and the set numbers below 256,
  which ``set_wrap`` passes.

Release 1.0
-----------

Release 1.0 of the CQ rewrite placement unit is built from commit 87ccd6d.
``make signoff`` in a clean checkout of that commit rebuilt both levels from
the RTL to GDS, ran the sign-off command on each, the project's own checks,
the stop-restart simulation and ``make handoff`` (run rel-1.0, recorded in
``runs/release-1.0.rst``). ``signoff run --release`` was run on both levels in
a second clean checkout of the same commit. Both levels are signed off.

The tree still builds release 1.0: ``make gds-cqp_part views-cqp_part
gds-cqp_top`` (in that order, as ``make signoff`` runs it) rebuilds its
databases, ``make eco-check-start`` compares them with the reference, and
``signoff/cqp_part.toml`` and ``signoff/cqp_top.toml`` judge them.

Contents
~~~~~~~~

``make handoff`` writes the delivery into ``build/handoff/`` with a manifest
of every file's checksum and the commit that made it:

* the partition ``cqp_part``: GDS, LEF, Liberty at the slow, typical and fast
  corners, gate netlist, SPEF per corner and SDC for the ``func`` and
  ``shift`` modes,
* the top ``cqp_top``: GDS with the partitions merged, gate netlist with the
  partitions as instances, SPEF per corner and SDC per mode,
* the stop-restart report of five seeds.

The RTL, the testbench, the constraints, the synthesis, layout and ECO
scripts, the sign-off configurations and the documents are the repository at
that commit. *Integration notes* tells the chip team how to place and close
the block.

Verdicts
~~~~~~~~

=============================================== ==================================
Run                                             Verdict
=============================================== ==================================
``signoff run signoff/cqp_part.toml``           SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``            SIGNOFF PASS, 32 checks
``make own-checks``                             pass
``make stop-restart``                           5 of 5 seeds pass
``signoff run signoff/cqp_part.toml --release`` SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml --release``  SIGNOFF PASS, 32 checks
=============================================== ==================================

Figures
~~~~~~~

============================== ============= ============= ======================
Figure                         cqp_part      cqp_top       Limit
============================== ============= ============= ======================
setup slack, slow corner       +0.395 ns     +1.036 ns     >= 0
hold slack, fast corner        +0.083 ns     +0.048 ns     >= 0
flat setup, slow corner                      +1.380 ns     >= 0
flat hold, fast corner                       +0.075 ns     >= 0
core_clk insertion and skew                  2.304, 0.577  5.1 and 0.8 ns
wclk insertion and skew                      1.769, 0.453  5.1 and 0.8 ns
rclk insertion and skew        1.016, 0.079                3.0 and 0.6 ns
static IR drop                 0.058%        0.093%        2% and 1%
power (workload, estimate)     9.22 mW       52.41 mW
placed cells                   16,429        21,566        about 78,000 in all
die area                       1.296 mm2     6.162 mm2     1.30 and 6.23 mm2
coverage, lines and branches   98.7%, 98.6%  99.4%, 99.2%  90%
mutants, all and control       28/30, 19/20  27/30, 19/20  26/30 and 14/20
============================== ============= ============= ======================

Flat timing is that of the top with its four partitions. Insertion and skew
are at the slow corner, in ns. The block holds 87,282 placed cells with its
four partitions. The workload writes 1000 per mille of the write symbols at
44 MHz with the ingress busy 592 per mille of the core cycles.

Open items
~~~~~~~~~~

No check of the sign-off command and no own check is open at this release.
These points are known and were left:

* ``st_rclk_up[p]`` rises 4 core cycles after the read group's release,
  before the group's own reset synchronizer has let its verify units go (up to
  200 ns later at a 20 MHz rclk). A frame whose sync symbols all come in that
  time is missed and its CQ is rewritten (*Interface*, "Return from a stop").
* A second pass of a CQ right behind the pass that completes its data set,
  which the protocol never sends and which only the unit testbench of the
  residency pipeline produces, takes the slot's outstanding count below zero,
  and the next open does not reset it (*Verification plan*).
* Global routing of the top ends with 14 tracks over capacity, single tracks
  on 11 gcell edges beside the TopMetal1 strap vias, which detailed routing
  closes with no violation (``runs/top-4.rst``).
* The static drop assumes ideal supplies on the block's straps, and power
  leaves out glitches. Both are estimates up to the chip grid.
* The kit has one extraction rule set, so the three SPEF files of a level are
  the same extraction. The hand-off SDC names the slow library in its driving
  cells.
* Mutants that survive: top 13, 28, 30 and 108, partition 2, 12 and 99, each
  with its reason in *Verification plan*, "Surviving mutants".
* The release latency at the ports is judged only for releases that met no
  contention, about 44% of them, and never at a 20 MHz rclk. Set numbers stay
  below 256 in every run.
* In the release commit the top's netlist depended on the partition's views
  only when they existed as make started, so ``make gds-cqp_top`` from an empty
  build folder synthesized another top. ``make signoff`` lays out the
  partition first and gives the released top. Commit 8093ead, after the
  release, makes the dependency hold in every order.
* The layout steps repeat exactly only at their pinned eight threads.
* The sign-off command's own bench build has no assertions. ``make bench``,
  ``make stop-restart`` and the four-state runs build them in.
