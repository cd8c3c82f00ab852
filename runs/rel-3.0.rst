rel-3.0 and rel-3.0b: the release runs of release 3.0
=====================================================

Two release runs were made, each one ``make signoff`` in a clean checkout
beside the specification's lock, with an empty build folder and eight layout
threads.

rel-3.0, commit 94cc367, 01:03 to 02:23 UTC on 2026-12-26 (80 minutes), passed
every step but one: ``test-antenna-strict-cqp_top`` failed, because with its 7
antenna diodes taken out the top's GDS still passed the stricter deck (0
items), so that copy no longer showed the deck failing. The bad input was
replaced by one inverter whose input carries a 300 um Metal1 wire with no
driver (commit c91666b, ``make test-antenna-strict``, 14 items), and the run
was made again.

rel-3.0b, commit c91666b, 02:29 to 03:38 UTC (69 minutes), is the release
run. It laid both levels out from the RTL at 160 MHz, judged the one layout at
both grades, and exited 0 with no failed step:

==================================================== ==========================================
Step                                                 Result
==================================================== ==========================================
layout of both levels and the partition's views      both routed with no DRC fault; the
                                                     partition's abstract with antenna values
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
                                                     floorplan of both levels (57 and 27
                                                     items), four state
flat timing and clock report at 140 MHz              pass
``make census``                                      placed 14,393 a partition, 20,956 top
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
                                                     routed top; the 4 mutants caught
``clear-netlist``
``make equiv-cqp_part`` (routed netlist)             EQUIVALENT (exit 0)
``make test-equiv-cqp_part``                         NOT-EQUIVALENT (exit 1), as it must
``make equiv-mutants``                               the two equivalent mutants proved,
                                                     their controls found different
``make handoff``                                     22 views: both levels' GDS, netlists and
                                                     SPEF, the partition's LEF with antenna
                                                     values and Liberty, the func SDCs of both
                                                     grades and the shift SDCs, the
                                                     stop-restart reports at 7.14 and 6.25 ns
``make release-reference``                           flow/release.sha256 written (10 views),
                                                     committed after the run
==================================================== ==========================================

The four sign-off runs ran as two chains side by side, each grade's partition
before its top, at seven threads each. ``signoff run --release`` then ran on
both 160 MHz configurations in each run's checkout with their own ``--out``
(``build/signoff-release/``), beside the own checks, each top's levels check
reading the make run's ``cqp_part-g160`` report: ``cqp_part-g160`` SIGNOFF PASS with 31 checks and ``cqp_top-g160`` SIGNOFF PASS with 32 in both runs (``signoff/reports/*_g160_release.txt`` for rel-3.0b).

The routed DEFs of both levels and the partition's LEF of both runs equal
each other and those of the working build at commit 89db47f, byte for byte, whose sign-off runs with
``--record`` wrote runs/signoff.csv (commit d7d0dfd); the record check of
each configuration passed against it.

Figures
-------

Both runs gave the same figures. From signoff/reports/ (``cqp_part_g160.txt``, ``cqp_top_g160.txt``,
``cqp_part.txt``, ``cqp_top.txt``, the path excerpts ``*_g160_setup.txt``,
``*_g160_hold.txt`` and ``cqp_top_g160_sram_read.txt``) and the own checks:

====================================== =============== =============== =============== ===============
Figure                                 Partition,      Top, 160 MHz    Partition,      Top, 140 MHz
                                       160 MHz                         140 MHz
====================================== =============== =============== =============== ===============
setup, slow                            +0.358 ns       +0.279 ns       +0.358 ns       +1.169 ns
hold, fast                             +0.052 ns       +0.103 ns       +0.052 ns       +0.103 ns
power (workload, estimate)             9.12 mW         53.5 mW         8.52 mW         49.3 mW
static drop                            0.102%          0.094%          0.090%          0.089%
coverage, lines and branches           98.8%, 98.6%    99.4%, 99.2%    the same        the same
mutants caught (all, control)          28/30, 20/20    26/30, 19/20    the same        the same
====================================== =============== =============== =============== ===============

Both partitions' and both tops' worst setup paths are recovery of the core
reset (``core_rst_n`` into the partition, ``u_core_reset.stage2`` at the top).
The worst hold paths are ``core_rst_n`` removal in the partition and an
``ig_data`` input into the ingress skid buffer at the top. Flat, with the four
partitions placed, at the slow corner: setup +0.321 ns at 160 MHz and +1.211 ns
at 140 MHz, hold +0.045 ns at the fast corner, recovery +2.560 ns and removal
+0.356 ns (fast). ``make removal-5ns``: core_clk removal +0.388 ns and recovery
+0.784 ns, wclk removal +0.382 ns.

The SRAM reads at 160 MHz on the sign-off's extraction (``make
sram-reads-signoff``): bitmap +0.377 ns, rewrite queue +0.251 ns, write FIFO
+12.975 ns, every capture register clocked 0.11 to 0.19 ns after its macro.

Layout
------

Global routing ended 4 tracks over the adjusted capacity in the partition and
26 at the top (on 18 edges, all with free tracks), and detailed routing left
no DRC fault. The top places 6 antenna diodes and the partition 1, where
release 2.0's top placed 855 by rule. Placed cells, spares and their ties
apart: 14,393 a partition and 20,956 at the top, 78,528 for the block
(plan, "Sizing", gives the run at LOG_DEPTH 13).

Not run here
------------

The pictures in doc/figures were drawn from rel-3.0's DEFs and GDS after it
(``make picture-cqp_part picture-cqp_top floorplan-picture``, with
``PICTURE_RESOLUTION`` 1.7 and 3.4 um a pixel), which equal rel-3.0b's. CI ran
on fresh clones with an empty HOME beside the runs: commit ef250bb, 22 passed,
0 failed; commit d1197db (one shared input file for the timer scripts, same outputs),
22 passed, 0 failed; commit 37a41fe (the last code change: the planned trees'
tie group size dropped, both levels rebuilt byte for byte equal to rel-3.0b's
and equal to the start reference), 22 passed, 0 failed.
