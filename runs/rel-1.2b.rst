rel-1.2b: the release run of release 1.2
========================================

``make signoff`` ran in a clean checkout of commit 07cc3c1, with an empty build
folder and eight layout threads, from 04:17 to 06:35 UTC (137 minutes). It
rebuilt and judged release 1.0, made and judged release 1.1, and made and
judged release 1.2. It exited 0, and its log names no failed step:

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
``make eco-wrap``, ``eco-wrap-probes``       pass (set 1,645); the probe caught
                                             ``log_match_earlier_bit8``
``make eco-handoff``                         19 views, 5 of 5 stop-restart seeds
``make eco12-start``                         0 of 10 files differ from release 1.1
``make eco12-layout``                        the partition's 14 RTL files equal
                                             release 1.1's and are carried over; the
                                             top's ECO as in run eco-1.2
``signoff run signoff/cqp_part_eco12.toml``  SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco12.toml``   SIGNOFF PASS, 33 checks
``make eco12-own-checks``                    pass (flat timing, clock report, scan
                                             shift of both levels, floorplan 42 of
                                             42, four state)
``make eco12-bench-1.1-catches``             ``errors`` fails on release 1.1's RTL on
                                             write errors alone, 0 unexpected
``make eco12-depths``                        every depth passes: 12, 16 and 24, 22 of
                                             22 runs each (195 s)
``make equiv-mutants``                       107 proved equivalent, its control found
                                             different
``make eco12-handoff``                       19 views, 5 of 5 stop-restart seeds
============================================ =========================================

After it, in the same checkout, from 06:35 to 06:53 UTC, ``signoff run
--release`` ran on both configurations of release 1.2, each with its own
``--out``:

========================================================== ======================
Run                                                        Verdict
========================================================== ======================
``signoff run signoff/cqp_part_eco12.toml --release``      SIGNOFF PASS, 32
``signoff run signoff/cqp_top_eco12.toml --release``       SIGNOFF PASS, 33
========================================================== ======================

The routed DEF and netlist of every level and release in this build equal
those of run rel-1.2 byte for byte, and the GDS of the tops and of release
1.2's partition equal them by content (dates cleared), so the figures of runs
eco-1.2 and rel-1.2 stand. The depth table is the one of run eco-1.2. The
sign-off figures of release 1.2: partition setup +0.396 ns, hold +0.078 ns;
top setup +0.646 ns, hold +0.048 ns.

This run supersedes rel-1.2, which stopped on a make fault (``rel-1.2.rst``).

Checks added after commit 07cc3c1
---------------------------------

Three commits after 07cc3c1 add checks that ``make signoff`` now runs, but
that this run did not, since they were written while it ran. Once the
``--release`` runs had ended, the checkout was moved to commit 98bc6e4 and
they ran by themselves on this run's build, with nothing upstream of them
rebuilt:

* ``make equiv-mutants``: the top's survivor 8 (the log match's ``compared``
  never reset) proved equal, and its control (``stale`` never reset) found
  different, beside mutant 107 and its control (commits bfa093c and 5b938f4;
  *Verification plan*, "Mutants 107 and 8"). CI runs it too.
* ``make eco12-antenna-strict``: the stricter copy of the kit's antenna deck
  on release 1.2's top GDS, 31 rules and 0 items (06:53 to 07:01 UTC); ``make test-eco12-antenna-strict``: the
  same GDS without its 800 antenna diodes fails with 338 items, as it must (commit
  4d6efa5).
