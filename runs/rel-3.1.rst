rel-3.1: the release run of release 3.1
=======================================

Release 3.1 lays both levels out again for two repairs: the answers owed to
the buffer manager across write stops, and the partition's Metal5 straps. The
new layout failed the sign-off three times before the release run, and each
failure changed the flow.

Failures before the release run
-------------------------------

Each of these was a sign-off run of the layout at the commit named, in the
working build.

========================== ================================== =====================================
Run, commit                Failed                             Cause and fix
========================== ================================== =====================================
partition at 160 MHz,      electrical, ``port_buffers``:      Setup repair after the tree took the
f6f8f90                    ``cfg_threshold[7]`` meets logic   port's buffer out. Each port's own
                           with no buffer                     buffer is dont_touch from placement
                                                              on (a100b10).
top at 160 MHz, 10b7198    faults: the clean run of           The reset synchronizer's clock delay
                           ``make clock-report`` failed,      counted the scan chain's hop into the
                           core_clk skew 0.731 ns over        next scan input and took 15 buffers.
                           0.7 ns                             The delay now serves the release
                                                              alone and keeps the synchronizer's
                                                              edge no earlier than the top's other
                                                              registers (9c7dd1f). Taking only the
                                                              hop out gave 3 buffers and a skew of
                                                              0.992 ns, the synchronizer then being
                                                              the earliest sink.
top at both grades,        electrical, slew: ``rebuffer15/A`` A 1.75 mm branch of ``scan_mode`` on
9c7dd1f                    1.182 ns and ``rebuffer14/A``      an inverter of size 4 read 0.70 ns in
                           1.041 ns, at most 1.0 ns           the flow. The top's repairs keep
                                                              every wire under 1.5 mm between
                                                              repeaters (122beb3).
========================== ================================== =====================================

The partition's first sign-off also failed its record check, as every run
did until the figures of the new layout were recorded with ``--record``
(5a57ada).

==================================== ============= ============= =============
Figure (160 MHz)                     Release 3.0   9c7dd1f's top release 3.1
==================================== ============= ============= =============
core reset synchronizer buffers      12            13            12
core_clk insertion / skew, slow      1.989 / 0.445 2.148 / 0.549 1.947 / 0.564
top setup, sign-off                  +0.279 ns     +0.362 ns     +0.428 ns
top hold, sign-off                   +0.103 ns     +0.094 ns     +0.090 ns
worst transition at the top          within 1.0 ns 1.182 ns      within 1.0 ns
==================================== ============= ============= =============

The release run
---------------

One ``make signoff`` in a clean checkout of commit 5a57ada beside the
specification's lock, with an empty build folder and eight layout threads,
15:44 to 17:30 UTC on 2026-12-26 (106 minutes, part of it beside a CI run of
the same commit). It laid both levels out from the RTL at 160 MHz, judged the
one layout at both grades, and exited 0 with no failed step. Both levels'
DEFs are byte for byte those of the working build that the figures were
recorded on.

==================================================== ==========================================
Step                                                 Result
==================================================== ==========================================
layout of both levels and the partition's views      both routed with no DRC fault; overflow
                                                     5 in the partition, 10 at the top
``signoff run signoff/cqp_part_g160.toml``           SIGNOFF PASS, 31 checks (record included)
``signoff run signoff/cqp_top_g160.toml``            SIGNOFF PASS, 32 checks; levels read
                                                     ``build/signoff/cqp_part-g160``
``signoff run signoff/cqp_part.toml``                SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``                 SIGNOFF PASS, 32 checks; levels read
                                                     ``build/signoff/cqp_part``
``make own-checks`` (160 MHz)                        pass: flat timing, removal against 5 ns
                                                     (and its bad input failed, as it must),
                                                     clock report, SRAM read paths (and their
                                                     bad input failed), scan shift of both
                                                     levels (and its bad inputs failed),
                                                     floorplan of both levels (65 and 27
                                                     items; both bad inputs failed, the grid
                                                     without Metal5 straps on exactly its 8
                                                     strap rules), four state
flat timing and clock report at 140 MHz              pass
``make census``                                      placed 14,520 a partition, 21,212 top
``make antenna-strict-cqp_top``                      0 items (31 rules)
``make test-antenna-strict``                         the deck fails the bad input with 14
                                                     items, as it must
``make bench-grade`` (6.25 ns)                       13 passed, 0 failed (wclk 22.72 ns)
``make stop-restart``, ``stop-restart-grade``        5 of 5 seeds at 7.14 ns and 5 of 5 at
                                                     6.25 ns
``make wrap-grade``, ``wrap-probes-grade``           pass (highest set 1641); the compare
                                                     without the modulus and the probe caught
``make depths-grade`` (6.25 ns)                      12, 16 and 24 pass, 22 of 22 runs each
``make clear-rtl``, ``clear-mutants``,               52 steps pass on the RTL and on the
``clear-netlist``                                    routed top; the 4 mutants caught
``make owed-rtl``, ``owed-mutants``                  4 of 4 cases, at most 16 answers owed;
                                                     the 5 mutants caught (18, 18, 740 and 24
                                                     owed on the RTL before the mend)
``make equiv-cqp_part`` (routed netlist)             EQUIVALENT (exit 0)
``make test-equiv-cqp_part``                         NOT-EQUIVALENT (exit 1), as it must
``make equiv-mutants``                               the two equivalent mutants proved,
                                                     their controls found different
``make handoff``                                     22 views; the SDC read-back rejected its
                                                     three broken copies
``make release-reference``                           ``flow/release.sha256`` written
==================================================== ==========================================

``signoff run --release`` on both 160 MHz configurations in the same
checkout, started while the own checks ran (``-j 5``, ``--out
build/signoff-release/NAME``), gave SIGNOFF PASS on both (31 and 32 checks).
A second copy of the two ``--release`` runs, which the run's script started
after ``make signoff``, was stopped unfinished as a repeat.

``make sram-reads-signoff`` and ``make sram-reads-placed`` were run by hand in
the same checkout after ``make signoff`` for the plan's table of SRAM reads:
bitmap +0.549 ns, rewrite queue +0.404 ns and the worst write FIFO +12.887 ns
on the sign-off's extraction at 160 MHz (+0.363, +0.310 and +12.807 ns at
placement). The excerpts in ``signoff/reports/`` come from this run.

CI (``.ci/run`` in a fresh clone with an empty HOME): commit 5a57ada, 16:22
to 16:56 UTC, 25 passed, 0 failed; commit 7e0cdc3, which adds only the
release's pictures, excerpts, start reference and documents, 17:37 to 18:18
UTC, 25 passed, 0 failed.

Not checked: the release run's GDS files were not compared with the working
build's, since their headers carry a time stamp; the DEFs of both levels were
compared whole and are equal.

