top-4: the SRAMs at the ends of the strip
==========================================

top-3 had placed the rewrite queue SRAM over the channel between partitions 0
and 1 and the bitmap over the one between partitions 2 and 3. Rebuilt on the
part-3 views, its global routing ended with 5,428 tracks over capacity, 4,226
of them on Metal3 and 1,013 on Metal5, all but a few in x 600 to 1,000 um and
y 1,700 to 1,850 um, the rows under the rewrite queue. Its setup fell to
+0.153 ns in the flow's report, on paths inside the rewrite queue.

Each SRAM blocks Metal1 to Metal4 over its width (417 um for the queue,
420 um for the bitmap) and half of the 242 um strip, so an east-west wire that
passes it has only Metal5 over it and the 121 um of rows under it. We counted
with ``make crossings-cqp_top`` on top-3's layout: 333 connections had ends
both west and east of the rewrite queue and 226 of the bitmap. Of those at the
queue, 72 were the queue's own logic, spread on both sides of its macro, 47
the partition 0 copies of buses that the ingress sends to all partitions, and
31 the fail port of partition 0 to the fail arbiter.

The SRAMs now stand at the ends of the strip, the queue flush with partition
0's west edge and the bitmap with partition 3's east edge, pins south. No
connection passes either. The strip's Metal3, which carries the east-west
wires together with Metal5, is derated 25% instead of 50%, and Metal2 50%
instead of 65%. With the SRAMs at the ends and the old derates, the first
global route left 386 tracks; with the new derates it left 14.

=============================== =========== ===========
Top (part-3 views)              channels    ends, top-4
=============================== =========== ===========
connections passing the queue   333         0
connections passing the bitmap  226         0
global-route overflow           5,428       14
of it on Metal3                 4,226       7
detailed-route violations       0           0
detailed route, wall time       15.2 s      2.9 s
global wire length              2,225 mm    2,100 mm
core_clk setup after routing    +0.153 ns   +1.230 ns
fast hold after routing         +0.097 ns   +0.088 ns
placed cells                    22,120      21,566
=============================== =========== ===========

The channels column's wire length and run time come from top-3 on the part-2
views, the rest from the same layout rebuilt on the part-3 views.

The 14 tracks left are single tracks on 11 horizontal gcell edges at x 799,
1,152, 1,188, 1,231, 1,267 and 1,620 um, y 1,714 to 1,807 um (the congestion
report of global routing, ``build/cqp_top/layout/4_groute.congestion.rpt``).
Each edge lies beside a TopMetal1 strap, whose via stacks down to the Metal1
rails take a horizontal track at every row, in the middle of the strip where
the ingress and configuration logic is densest. Each is one track over (two on
one edge) on an edge with capacity for 23 or 24, the router reports free
tracks on all of them, and detailed routing closed with no violation. They
were left.

The ECO stage found nothing to repair (``eco: nothing left to repair``). top-4
is built from commit 62882da. top-4s, the whole run of the sign-off command on
it, passed DRC, LVS, routing, the levels check against part-3s and timing at
every corner with setup +1.036 ns and hold +0.048 ns (top-3s: +0.880 and
+0.078 ns). It failed ``record``, whose figures in ``runs/signoff.csv`` were
still top-3s's, and ``mutants`` stayed open at the bar of the bench of that
commit.
