Closure at 160 MHz, by violation class
======================================

Release 2.1's flow, with the clear register folded in and the constraints at
6.25 ns and a 1.0 ns transition limit, met setup and hold at both levels in
the layouts' own timing on its first run: partition +0.601 ns, top +0.461 ns
after the routed ECO round. The partition also passed the sign-off's slack,
electrical and clock checks at once (setup +0.686 ns at 6.25 ns, +0.835 ns at
7.14 ns). Everything below is the top's, in the order found. Each row is a run
of ``signoff run signoff/cqp_top_g160.toml --only slack,electrical`` on the
layout of the commit named, in the working build, at LOG_DEPTH 13 unless said
otherwise.

Transition
----------

The first top had 52 pins over 1.0 ns at the slow corner, in function and in
shift alike:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 52 pins over; worst u_part0/wclk_rst_n 1.834 ns (at most 0.9998)
   u_frame_timer.frame_counted$_DFFE_PP0P_/RESET_B    1.000000    1.460028   -0.460028 (VIOLATED)
   u_part2/scan_en                         0.847160    1.093467   -0.246307 (VIOLATED)
   u_residency.s1_id[56]$_DFF_P_/SCE       1.000000    1.090409   -0.090409 (VIOLATED)

Every one sat on a net that the flow plans or holds itself: the reset and scan
enable trees, whose branches were held against repair so that it would not
chain buffers on them, the trunks from the configuration registers to the
partitions' pins, and the scan ports' nets. The flow's log had warned of the
first (``planned_reset_1_0_0/X`` still over its slew limit) but could not act,
since the nets were held. The causes, one by one:

* ``planned_reset_1_0_0`` was a buf_2 leaf that held the frame timer's flops and
  two partitions' ``wclk_rst_n`` pins 1.8 mm apart. The grouping halves a box
  of loads until each part holds at most eight, however long the part.
* The scan enable branches (``SCE`` pins) were a few percent over, out of
  reach of repair.
* ``u_partN/scan_en`` and ``scan_mode`` carry the partition pins' own limit of
  0.847 ns. Case analysis holds those ports constant in the flow, so the
  timer gave their nets no transition at all (0.016 ns in the flow's session
  against 1.017 ns in the sign-off's) and repair passed them by.
* Where the flow saw 0.94 ns the sign-off read 1.04 ns on the same routes
  (``u_part3/fail_data[8]``): its extraction reads these long nets 11% slower,
  more than the repair's 10% margin, and the routed ECO round counts misses
  against the limit itself, so it found nothing to do.
* A tie group ran from the rewrite queue's BIST pins at the strip's west end
  to the bitmap's at its east end, 2.2 mm, and reached 0.413 ns at the fast
  corner, where the SRAM pins allow 0.38 ns.

================================================ ================== ============== ==============
Step                                             Slow (pins over)   Fast           Slack check
================================================ ================== ============== ==============
first layout (commit 7f75f67)             52                 0              fail, see below
trees freed after the clock tree, shift hold     15                 5              pass
scan ports freed for repair, flow at 0.85 ns     2 (shift)          1              pass
tie groups within 200 um, trunks freed           0                  0              pass
(daeb9d9)
================================================ ================== ============== ==============

The fixes are in commits daeb9d9 and 45a68be (the row before last is the
state just before 45a68be's leaf span and trunks). Raising the repair margin to 20%
and giving a tie four loads instead of eight were tried on the way and
dropped: neither reached the scan port nets or the long tie group, which were
the causes.

Hold
----

Three ``ws_sym`` outputs of ``u_part1`` missed output hold in shift at the fast
corner:

.. code-block:: text

   fail output_hold/shift/fast_1p32V_m40C: -0.018705 ns (at least 0), u_part1/ws_sym[7] to ws_sym[43]; 3 of 258 endpoints miss

In function the write symbols are timed at the clock pin, in shift from the
mean clock arrival of wclk at the registers, which is later, so the same
-1.0 ns budget is harder there. The flow repaired hold in function only. The
top's route stage now repairs hold in shift as well, with the shift SDC read
for that step alone, and the slack check passes in both modes.

Reset recovery
--------------

Freeing the reset trees as well as the scan enable trees let repair string
buffers in series on the core reset: 14 cells from the synchronizer to
``u_config.offset[0]``, 1.77 ns at the fast corner. ``make removal-5ns``, which
slows the trunk into each partition until its latest register sees its clock
5.0 ns late, then failed recovery at the top's own registers:

.. code-block:: text

   FAIL core_clk recovery in cqp_top: -0.181 ns, from u_core_reset.stage2$_DFF_PP0_ to u_config.offset[0]$_DFFE_PP0P_/RESET_B

The reset trees stay held again, and their leaves keep within 200 um like the
others. ``make removal-5ns`` then passes with recovery +0.784 ns and removal
+0.388 ns at the fast corner (45a68be, LOG_DEPTH 14).

Antenna
-------

With the partition's abstract carrying antenna values (commit 9362ce7), the
top's antenna repair counts the gates and metal behind each
partition pin, and the 823 diodes that the top placed by rule beside the
partitions' north pins and the gates that they drive were taken out. The top
now places 6 diodes, the router's antenna check reads 0 after route, and the
stricter deck passes on the top's GDS (the release run's figures are in
runs/rel-3.0.rst).

Not run here
------------

These steps ran ``--only slack,electrical`` and the own checks named; the
full sign-off of each layout is the release run's.
