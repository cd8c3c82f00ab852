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
