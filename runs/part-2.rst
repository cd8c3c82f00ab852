part-2: the partition to routing and its first whole sign-off run
=================================================================

With the registered handshake the partition placed at -0.236 ns, which is
within the 5% of the period (0.36 ns) that the trial netlist had to reach. The
clock tree, the repairs at both corners and routing then gave +0.939 ns on
core_clk in the flow's own report, with hold met at the fast corner by
0.054 ns, 16,398 cells at 57.9% and no detailed-routing violation. Global
routing had left 1,864 tracks over capacity, nearly all on Metal2 in the side
channels beside the FIFO macros.

The first whole run of the sign-off command on this layout passed placement,
macros, grid, routing, antenna, DRC, LVS, slack (setup +0.278 ns, hold
+0.068 ns), clocks, electrical, power (9.22 mW) and IR drop (0.056%, with ideal
supplies at the TopMetal1 pins). Its failures were ours:

- ``sdc`` still held ``pass_grant`` and ``fail_ready`` to the old 4.5 ns budget in
  the partition's configuration, so it read the new 2.5 ns as too easy.
- The bench did not build, because the partition's configuration did not name
  the top's two memories that the top's bench needs.
- Rows of the pending list under which nothing failed.

A second run after those fixes failed only gate-level simulation of
``reset_core`` from random and all-ones flops:

    fail synth/test=reset_core: fails from seed1, seed2, seed3, ones:
    BENCH FAIL 460.530 ns: release of slot 1, which is not open

The release was real but came from the unreset design in the first core cycle,
50 ns before the run's first reset, and the bench recorded it. The bench now
judges no output before a reset has acted, and ``reset_core`` applies its
minimum-length reset straight from the start state.
