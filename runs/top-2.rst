top-2: the top's timing in synthesis, its routing and its whole run
===================================================================

The top's first synthesis with the registered handshake and the 32-entry queue
missed core_clk by 1.0 ns before repair (TNS -103 ns). The worst paths ran
through the per-channel take selection of the rewrite queue into the slot heads,
the queue's bubble chains and the ingress skid's data enables. We compare
targets two channels ahead and register the matches one channel ahead, keep the
compaction's thermometer and count in flops, and write the skid entry whenever
``ig_ready`` is high. Synthesis then met 7.14 ns with 0.535 ns to spare, and the
top placed at +0.519 ns and routed at +0.774 ns with 21,834 cells.

The whole run of the sign-off command gave setup +0.582 ns and hold +0.057 ns,
no routing or DRC violation, LVS clean, power 52.6 mW and IR drop 0.10%. It
failed on:

- mutants, 25 of 30 caught over all modules (26 needed);
- electrical, ``u_part0/pass_id[11]`` at 305.6 fF against the 300 fF limit of
  the partition's view;
- gate-level ``reset_core`` from all-ones flops, the same bench fault as in
  part-2, which fired a partition assertion before the first reset;
- levels, since the partition's run had failed.

Flat timing of the top with its four partitions (``make flat-timing``) first
missed core_clk by 1.04 ns at the slow corner, inside the partitions' result
FIFOs: the top's constraints time a partition only through its view, which has
no path between its clocks, so the partition's own rclk crossing bounds were
missing. They are now read for the flat run only, and it passes with +0.774 ns
setup and +0.114 ns hold at the slow corner.

top-3 followed from the same RTL. Repair leaves a net that a block drives as it
is, so each partition output now gets a buffer beside its pin (372 buffers),
which clears the capacitance item. The two SRAMs had stood side by side in the
middle of the strip and crowded the routing under them (12,356 tracks of
overflow at global routing); they now stand over the channels between
partitions 0 and 1 and between 2 and 3, which left 7,593 tracks with no gcell
edge short of tracks, and detailed routing closed with no violation. The GDS
merge had dropped the partition's instances where the partition and the bitmap
memory hold cells of the same name with different content; it now keeps the
partition's names and renames the memory's copies.

============================ ========= =========
top, slow corner             top-2     top-3
============================ ========= =========
core_clk WNS at placement    +0.519 ns +0.332 ns
core_clk WNS after routing   +0.774 ns +1.144 ns
global-route overflow        8,918     7,593
placed cells                 21,834    21,729
============================ ========= =========
