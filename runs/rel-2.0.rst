rel-2.0: the release run of release 2.0
=======================================

``make signoff`` ran in a clean checkout of commit f405291, with an empty build
folder and eight layout threads, from 12:50 to 14:14 UTC (84 minutes). It
rebuilt both levels from the RTL and judged them, and exited 0 with no failed
step:

============================================ =========================================
Step                                         Result
============================================ =========================================
``signoff run signoff/cqp_part.toml``        SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``         SIGNOFF PASS, 32 checks
``make own-checks``                          pass (``signoff/reports/own_checks.txt``)
``make antenna-strict-cqp_top``              0 items; 210 without the antenna diodes
``make stop-restart``                        5 of 5 seeds
``make wrap``, ``wrap-probes``               pass; both probes caught
``make depths``                              12, 16 and 24 pass, 22 of 22 runs each
``make equiv-mutants``                       pass
``make handoff``                             19 views
============================================ =========================================

In the same checkout, each with its own ``--out``, ``signoff run --release``
gave SIGNOFF PASS on the partition (31 checks, 13:02 to 13:13 UTC) and on the
top (32 checks, 13:21 to 13:44 UTC).

The routed DEF of both levels equals that of the working build of the same
commit byte for byte, so the documents' figures from that build stand:
partition setup +1.354 ns and hold +0.032 ns, top setup +1.019 ns and hold
+0.083 ns at sign-off; flat setup +1.078 ns and hold +0.048 ns; removal against
5 ns of partition insertion +0.570 ns (core_clk) and +0.611 ns (wclk); 13,429
placed cells in a partition and 20,538 at the top. The worst paths are in
``signoff/reports/cqp_part_setup.txt``, ``cqp_part_hold.txt``,
``cqp_top_setup.txt`` and ``cqp_top_hold.txt``, and the verdict lines in
``cqp_part.txt`` and ``cqp_top.txt``.

CI's run on the same commit passed 16 steps and failed one, the equivalence
proof of the placed partition netlist, which gave no answer at LOG_DEPTH 13.

After the run
-------------

The equivalence job of the partition now takes an x of the reference as a
don't-care (commit ecc8d22; the cause is in the README, "Equivalence of the
partition"), and ``make signoff`` runs it on the routed netlist with its bad
input (commit 4af5d26). The release run's checkout was moved to 4af5d26 and the
two steps were run by themselves on its build, nothing upstream rebuilt,
at 14:31 UTC on 2026-12-25:

============================================================== =======================
Step                                                           Result
============================================================== =======================
``make equiv-cqp_part`` on ``build/cqp_part/layout/final.v``   EQUIVALENT (exit 0)
``make test-equiv-cqp_part`` (bad input of the routed netlist) NOT-EQUIVALENT (exit 1)
``make equiv-cqp_part`` on ``build/cqp_part/layout/2_place.v`` EQUIVALENT (exit 0)
``make test-equiv-cqp_part`` (bad input of the placed netlist) NOT-EQUIVALENT (exit 1)
============================================================== =======================

The netlist is named by a make variable (``EQUIV_NETLIST`` from commit
a0d9d73 on).

signoff/pending is empty. Until run rel-2.0b, no whole ``make signoff`` held
these two steps.

Run rel-2.0b (``rel-2.0b.rst``), one ``make signoff`` in a clean checkout of
commit e317730 that holds these two steps, gave the same layouts byte for byte
and supersedes this run as the one that signs off release 2.0.
