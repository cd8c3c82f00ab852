Layout runs of release 2.0
==========================

Release 2.0 lays both levels out again from the RTL of release 1.2, folded into
the tree. Every run here is a whole layout of both levels (floorplan to GDS, the
partition first, eight threads), made in a scratch build folder of its own and
judged from its stage reports, its logs and ``make census``. The commits name
the flow each run used.

Base: release 1.2's flow on the folded RTL (run base-2.0)
---------------------------------------------------------

At commit 49b0471, LOG_DEPTH 16. The partition placed 16,629 cells after the
ECO stage and the top 21,931, 88,447 for the block against the planned 78,000.
The census (runs/census-2.0.rst) showed where the cells came from: 1,016 tie
cells and 576 buffers behind one tie net in the partition, 1,464 clock buffers
whose leaves drove 3.3 sinks on average, 2,663 buffers that placement put on
its timed nets, and at the top 796 antenna diodes and 372 buffers behind the
partitions' outputs.

Planned fan-out (runs trees-1 and trees-2)
------------------------------------------

At commits 6d38dd4 and 085c5a2: the reset, scan enable and tie nets held through
the first placement and then built as trees and tie groups, the clock leaves
aimed at 150 ps over 100 um, the configuration registers driven per partition,
and the partition's outputs on sg13g2_buf_4.

=============== ========== ========== ========== ==========
Run             Partition  Top        Part setup Top setup
=============== ========== ========== ========== ==========
base-2.0        16,629     21,931     +0.906 ns  +0.716 ns
trees-1         14,852     21,323     +0.725 ns  +0.931 ns
trees-2         14,918     21,195     +0.635 ns  +1.210 ns
=============== ========== ========== ========== ==========

Hold stayed between +0.07 and +0.10 ns at the fast corner. Placement at a
density of 0.65 then packed the partition's north band into a ring with an
empty centre. At 0.5 (run dens-0.5, commit 40262c4) the band filled evenly,
global-route overflow fell from 998 to 391 tracks and setup rose to +0.855 ns,
for 9% more wire and 341 more cells. Placement without its timed repair (run
untimed) gave 574 more cells after routing than with it, and was not
kept.

Log depth (runs depth-12 to depth-16)
-------------------------------------

With the fan-out planned, placed cells after the ECO stage:

========= ========= ========= ========= =================== ===========
Run       LOG_DEPTH Partition Top       All levels          Growth
========= ========= ========= ========= =================== ===========
depth-12  12        13,743    20,380    75,352 (-3.4%)      10%
depth-13  13        14,123    20,769    77,261 (-0.9%)      8%
depth-14  14        14,693    20,850    79,622 (+2.1%)      8%
depth-16  16        15,259    20,646    81,682 (+4.7%)      10%
========= ========= ========= ========= =================== ===========

Growth is the placement growth that the partition's outline counted. LOG_DEPTH
13 lies nearest 78,000 and was taken (commit 178a448). The bench passed at 13
and 14 with every run, ``set_wrap`` and five stop-restart seeds. The sign-off's
draws at 13 caught 28 of 30 and 19 of 20 at the top and 28 of 30 and 20 of 20
in the partition. At 16 the partition placed at 55.4% against the 56% target
with 10% of growth counted, and with the measured 8% at 55.9%.

Reset removal against 5 ns of insertion (runs removal-1 and removal-2)
------------------------------------------------------------------------

``make removal-5ns`` on the layout of commit 085c5a2 (run removal-1):

.. code-block:: text

   worst core_clk removal, -3.223 ns, to u_part1/u_log1.head_valid$_DFF_PN0_/RESET_B
   worst wclk removal, -3.101 ns, to u_part3/fifo_ready$_DFF_PN0_/RESET_B

The synchronizers took their clock from a leaf of the top's own tree, so a
longer insertion into the partitions moved the capture edge but not the
release. A delay on the synchronizer's clock large enough for 5 ns at the fast
corner would break recovery at the slow one. Commit d61f23f clocks both
synchronizers from the trunk's net into the nearest partition's clock pin, and
the check slows the trunk's last cell (run removal-2):

.. code-block:: text

   worst core_clk removal, 0.690 ns, to u_part0/u_fifo2.write_addr[2]$_DFFE_PN0P_/RESET_B
   worst wclk removal, 0.577 ns, to u_part3/fifo_ready$_DFF_PN0_/RESET_B
   removal_5ns: PASS (cqp_top func fast, partition insertion 5.0 ns)

With the synchronizer clocked at the root (``make test-removal-5ns``) removal
fails by -3.960 ns. The flat timing of the next layouts showed the top's core
reset through 10 of its planned buffers in series, which repair had rebuilt as
it does any net. Commit d0abe2a holds the trees' branch nets, and the release
then passes the scan-mode gate, 3 top levels, the partition's input buffer and
2 partition levels to a reset pin, 2.7 ns at the slow corner.

Configuration drive (run cfg)
-----------------------------

On the layout of commit 5401f0c the slowest edge at a partition's
configuration pin was 1.00 ns at the slow corner (``u_part0/cfg_session[1]``),
against 0.86 ns in release 1.2's top, read with OpenSTA on the routed netlist
and its extraction. Repair had sized the planned trunk and pin buffers down to
buf_2 and buf_1, since the paths had room, and ``u_config.threshold[3]``, which
resets to 1, drives its pins through the inverter that synthesis put behind it,
so the planned drive missed it. Commit 2ebb0e5 starts the drive from that
inverter's output too and holds the planned buffers' sizes (run cfg, the top
alone on the same partition): 11 nets planned, the worst configuration pin
0.22 ns, top setup +1.078 ns and hold +0.083 ns at the router's extraction.

The slowest signal edge of each level, read the same way, is 1.28 ns in the
partition (1.21 ns in release 1.2) and 1.69 ns at the top (1.45 ns), both on
gates of the logs and the rewrite queue and within the kit's limits, which the
sign-off's electrical check holds every pin to.

Outline (runs outline)
----------------------

With the upright FIFO column a partition of 745 um failed global routing with
1,442 tracks of overflow, since the 31 um strips beside the FIFOs carry the
100 to 180 nets that pass each one. With the FIFOs turned into one row it
routed with 6 tracks and met timing, and so did the top at 1.6 to 1 once the
partition's cells had come down. At LOG_DEPTH 13 the floorplan counts 302,813
um² of cells, and the widths that the die's area balance allows gave:

========== ============ ================== ========== =========== ==============
Width      Partition    Die                Strip      Top setup   Top overflow
========== ============ ================== ========== =========== ==============
765 um     upright      3,140 x 1,962.5 um 317.5 um   +1.180 ns   8 tracks
750 um     turned row   3,080 x 1,925 um   249.5 um   +1.211 ns   16 tracks
745 um     turned row   3,060 x 1,912.5 um 223.0 um   +0.403 ns   31 tracks
========== ============ ================== ========== =========== ==============

Top setup is core_clk's flat setup at the slow corner. 750 um was taken (commit
5401f0c). The first sign-off of the turned partition failed DRC with 13 Metal2
spacing faults (M2.b) at the pin edges of the R90 FIFOs, which sat 0.31 um off
the track grid and left 0.01 um steps between the macro's pins and the router's
wires; the router's own check found none. The floorplan now puts each pin edge
on a track, and the next run passed DRC. Against the upright partition at the
same commit, the turned one cut the partition's global-route overflow from 331
to 5 tracks, its wire from 1.209 to 1.062 m and its placed cells from 14,104 to
13,429, and the partition's wclk at its four read ports from 0.86 to 0.65 ns.
Sign-off's static drop in the partition moved from 0.056% to 0.073% on VDD and
from 0.064% to 0.052% on VSS.

Not checked: a dynamic drop or electromigration of the turned FIFOs' supply,
which reaches each through two TopMetal1 straps of each net; the top at 745 um
was not signed off.
