Release 1.0
===========

Release 1.0 of the CQ rewrite placement unit is built from commit 87ccd6d.
``make signoff`` in a clean checkout of that commit rebuilt both levels from
the RTL to GDS, ran the sign-off command on each, the project's own checks,
the stop-restart simulation and ``make handoff`` (run rel-1.0, recorded in
``runs/release-1.0.rst``). ``signoff run --release`` was run on both levels in
a second clean checkout of the same commit. Both levels are signed off.

Contents
--------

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
--------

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
-------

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
----------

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
