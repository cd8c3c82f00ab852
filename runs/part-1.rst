part-1: first placement of the partition
========================================

The partition was placed at its full size for the first time at 55.9% with
14,926 cells, and core_clk missed by 0.477 ns at the slow corner (TNS -30.0 ns,
121 endpoints). wclk (+1.909 ns) and rclk (+1.003 ns) were met.

Every failing path started at ``pass_grant`` (41 endpoints) or ``fail_ready`` (80)
and ended in the log heads, the result FIFO or the log match. The top decided
both in the same cycle from the partition's flop outputs, so the partition's
constraints gave them 4.5 ns of input delay and left about 2.4 ns for the pop
and the log head update behind them. No placement setting closes that.

We changed the handshake instead: the top now registers ``pass_grant`` and
``fail_ready`` and skips a partition in the cycle after it granted or took from
it, so both directions are flop-to-flop transfers (*Interface*, "Partition
ports"). The partition's budgets became 2.5 ns in and 4.0 ns out. A pass now
reaches the bitmap 3 cycles after its pop, against the limit of 8.

======================= ========= =========
core_clk, slow corner   part-1    part-2
======================= ========= =========
WNS at placement        -0.477 ns -0.236 ns
TNS at placement        -30.0 ns  -0.303 ns
failing endpoints       121       3
======================= ========= =========

Hold was not repaired at this placement. The top was placed in the same run
(top-1) at +0.273 ns, against the partition's placed views.
