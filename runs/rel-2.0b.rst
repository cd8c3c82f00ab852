rel-2.0b: the release run that signs off release 2.0
====================================================

``make signoff`` ran in a clean checkout of commit e317730, with an empty build
folder and eight layout threads, from 14:32 to 15:44 UTC on 2026-12-25 (72
minutes). It rebuilt both levels from the RTL and judged them, and exited 0
with no failed step:

==================================================== =========================================
Step                                                 Result
==================================================== =========================================
``signoff run signoff/cqp_part.toml``                SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``                 SIGNOFF PASS, 32 checks (record included)
``make own-checks``                                  pass; the removal check failed the
                                                     synchronizer clocked at the root, and
                                                     the scan shift its bad inputs, as they
                                                     must
``make antenna-strict-cqp_top``                      0 items (31 rules); 210 without the
                                                     antenna diodes
``make stop-restart``                                5 of 5 seeds
``make wrap``, ``wrap-probes``                       pass; both probes caught
``make depths``                                      12, 16 and 24 pass, 22 of 22 runs each
``make equiv-cqp_part`` (routed netlist)             EQUIVALENT (exit 0)
``make test-equiv-cqp_part``                         NOT-EQUIVALENT (exit 1), as it must
``make equiv-mutants``                               the two equivalent mutants proved, their
                                                     controls found different
``make handoff``                                     19 views
==================================================== =========================================

After it, in the same checkout, ``signoff run --release`` ran on both levels,
each with its own ``--out`` (``build/signoff-release/LEVEL``):

=============================================== ======================
Run                                             Verdict
=============================================== ======================
``signoff run signoff/cqp_part.toml --release`` SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml --release``  SIGNOFF PASS, 32 checks
=============================================== ======================

The partition's ran from 15:55 to 16:02 UTC and the top's from 16:02 to 16:14
UTC.

The routed DEF and netlist of both levels equal those of run rel-2.0 byte for
byte, and the GDS of both levels in the hand-off equal rel-2.0's by content
(KLayout's layout comparison; the files differ only in their dates), so every
figure of rel-2.0 stands: partition setup +1.354 ns and hold +0.032 ns, top
setup +1.019 ns and hold +0.083 ns at sign-off; flat setup +1.078 ns and hold
+0.048 ns; removal against 5 ns of partition insertion +0.570 ns (core_clk)
and +0.611 ns (wclk); 13,429 placed cells in a partition and 20,538 at the top.
The sign-off's record check passed on ``runs/signoff.csv`` (18 of 18 items),
which the run left unchanged.

This run adds to rel-2.0 the equivalence proof of the partition's routed
netlist and its bad input, which ``make signoff`` holds from commit 4af5d26 on,
and supersedes it as the run that signs off release 2.0.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 18 of 18 steps on
commit d72c0bd, from 14:46 to 15:04 UTC; it differs from e317730 only in two
files of ``tools/``, a description and a log excerpt.
