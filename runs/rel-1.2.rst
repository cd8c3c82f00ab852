rel-1.2: the release run of release 1.2
=======================================

This run did not sign off release 1.2; run rel-1.2b (``rel-1.2b.rst``) did, at
commit 07cc3c1, with the same layouts.

``make signoff`` ran in a clean checkout of commit 17baa50 from 00:13 UTC, with
an empty build folder and eight layout threads. It rebuilt and judged release
1.0, made and judged release 1.1, and went on to release 1.2:

============================================ =========================================
Step                                         Result
============================================ =========================================
``signoff run signoff/cqp_part.toml``        SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``         SIGNOFF PASS, 32 checks
``make own-checks``, ``stop-restart``,       pass, 5 of 5 seeds, 19 views
``handoff``
``make eco-start``                           0 of 10 files differ from release 1.0
``signoff run signoff/cqp_part_eco.toml``    SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco.toml``     SIGNOFF PASS, 33 checks
``make eco-own-checks``                      pass
``make eco-bench-1.0-catches``               13 runs caught release 1.0, 0 unexpected
``make eco-wrap``, ``eco-wrap-probes``       pass; the probe caught
                                             ``log_match_earlier_bit8``
``make eco-handoff``                         19 views, 5 of 5 stop-restart seeds
``make eco12-start``                         0 of 10 files differ from release 1.1
``make eco12-layout``                        the partition carried over; the top's ECO
                                             as in run eco-1.2
``signoff run signoff/cqp_part_eco12.toml``  SIGNOFF FAIL: frozen (no start database)
                                             and goals (no frozen figures)
============================================ =========================================

Release 1.1's views rebuilt in this run equal ``eco/release-1.1.sha256``, and
release 1.2's routed top and partition equal those of run eco-1.2 byte for byte
(DEF and netlist), so the figures of eco-1.2 stand.

The partition's configuration of release 1.2 failed on a fault of the make
file::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco12/cqp_part/release/start.odb

``eco12-layout`` named ``$(ECO12_PART_RELEASE_DB)`` before the variable was
defined, so make expanded it empty and never wrote the database that the frozen
check starts from. In run eco-1.2 it had been written by hand, which hid the
fault. Commit 217d415 defines the variable ahead of the rule. The run was then
stopped by mistake at 02:11 UTC, while the top's configuration of release 1.2
was running (its ``levels`` check could only have failed on the partition's
verdict), so the later steps of ``make signoff`` did not run in it.

The checkout was moved to 217d415, whose only change is that line, and the
remaining steps of release 1.2 were run one at a time on the same build:

=========================================== ===========================================
Step (commit 217d415, same build)           Result
=========================================== ===========================================
``make eco12-layout``                       wrote the partition's start database alone
``signoff run signoff/cqp_part_eco12.toml`` SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco12.toml``  SIGNOFF PASS, 33 checks
``make eco12-own-checks``                   pass
``make eco12-bench-1.1-catches``            pass: ``errors`` fails on release 1.1's RTL
                                            on write errors alone
``make eco12-depths``                       every depth passes (12, 16, 24: 22 of 22
                                            runs each)
``make equiv-mutants``                      107 proved equivalent, its control found
                                            different
``make eco12-handoff``                      19 views, 5 of 5 stop-restart seeds
``signoff run ... --release``, both         SIGNOFF PASS, 32 and 33 checks
configurations of release 1.2
=========================================== ===========================================

So release 1.2 has no single ``make signoff`` that passed from a clean checkout.
Every step of it has passed on a build that such a run made, but one whole run
of a commit at or after 217d415 is still to be made (``signoff/pending``).
