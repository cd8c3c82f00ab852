rel-1.1: the release run of release 1.1 at commit bd772cb
=========================================================

``make signoff`` ran in a clean checkout of commit bd772cb with an empty build
folder, at eight layout threads on a 15-core machine, from 17:12 to 18:51 UTC
on 2026-12-24 (99 minutes). It rebuilt release 1.0 from the RTL to GDS and
judged it, then made release 1.1 on those databases. ``signoff run
--release`` then ran on both ECO configurations in the same checkout, after
``make signoff`` had ended, each with its own ``--out``.

Commit bd772cb differs from the trees of run eco-1.1 in three ways: the top's
frozen table now starts from release 1.0's routed top as a database (below),
the own DEF comparison of the top went with it, and the hand-off manifest of
release 1.1 names the ECO's own targets.

Release 1.0
-----------

=============================================== ==============================
Step                                            Result
=============================================== ==============================
``signoff run signoff/cqp_part.toml``           SIGNOFF PASS, 31 checks
``signoff run signoff/cqp_top.toml``            SIGNOFF PASS, 32 checks
``make own-checks``                             pass
``make stop-restart``                           5 of 5 seeds pass
``make handoff``                                19 files and the manifest
=============================================== ==============================

Setup, hold, power, mutants and coverage equal release 1.0's figures
(``release-1.0.rst``): partition +0.395/+0.083 ns, top +1.036/+0.048 ns.

Release 1.1
-----------

``make eco-start`` read ``release_reference: 0 of the listed files differ or
are missing`` (ten files). The partition's ECO step gave the same edits as in
run eco-1.1 (6 cells added, 1 removed, 0 moved or resized, 17 nets rerouted in
the router's count, 21 in the sign-off's), and its final DEF, netlist, LEF and
Liberty, and the top's final DEF, are byte-identical to those of run eco-1.1.

=============================================== ==============================
Step                                            Result
=============================================== ==============================
``signoff run signoff/cqp_part_eco.toml``       SIGNOFF PASS, 32 checks
``signoff run signoff/cqp_top_eco.toml``        SIGNOFF PASS, 33 checks
``make eco-own-checks``                         pass: flat timing and clock
                                                report in every mode and
                                                corner, scan shift of both
                                                levels, floorplan check,
                                                four-state runs
``make eco-bench-1.0-catches``                  13 runs caught release 1.0,
                                                0 unexpected
``make eco-wrap``                               set_wrap passes to set 1,645;
                                                release 1.0 fails only 5
                                                return checks
``make eco-stop-restart``                       5 of 5 seeds pass
``make eco-handoff``                            19 files and the manifest,
                                                with the ECO's targets
``--release`` on ``cqp_part_eco.toml``          SIGNOFF PASS, 32 checks
``--release`` on ``cqp_top_eco.toml``           SIGNOFF PASS, 33 checks
=============================================== ==============================

The ECO configurations pass one check more than in run eco-1.1: ``record``,
which compares with the rows that run eco-1.1 wrote into ``signoff.csv`` and
had nothing to compare then.

The top's frozen table
----------------------

``make eco-layout`` now also writes ``build/eco/cqp_top/release/final.odb``:
release 1.0's routed top DEF read with release 1.0's partition abstract and
written as a database by the open OpenROAD (``eco/cqp_top_release_db.tcl``).
The sign-off's frozen check takes it as its start. It refused the released
top DEF, which equals the final one byte for byte ("frozen.start is the final
layout itself"), and it reads no database of the router's schema. With this
start the table keeps ports, netlist, placement, base layers, pins, pin order,
outline, clock tree and every routing and via layer::

    PASS  frozen       21 of 21 items passed, 138 s

with no change in any item and the figures cells added, removed, resized and
moved and nets rerouted all 0. The own DEF comparison that stood in for
placement, pins and outline in run eco-1.1 was removed. After the run the
same database is written by ``eco/cqp_top_start.tcl``, the top ECO's own first
session, as ``build/eco/cqp_top/release/start.odb``; it reads the same LEF
files in another order, and the frozen check on it again passed 21 of 21
items with no change (``--only frozen``, not a whole run).

Figures
-------

============================== ============= ============= ====================
Figure                         cqp_part      cqp_top       Limit
============================== ============= ============= ====================
setup slack, slow              +0.396 ns     +1.036 ns     >= 0
hold slack, fast               +0.078 ns     +0.048 ns     >= 0
flat setup, slow                             +1.380 ns     >= 0
flat hold, fast                              +0.074 ns     >= 0
flat recovery, removal                       +1.225,       >= 0
                                             +0.336 ns
static IR drop                 0.058%        0.093%        2% and 1%
power (workload)               9.24 mW       52.50 mW      estimate
mutants, all and control       28/30, 20/20  28/30, 18/20  26/30 and 14/20
faults of the configuration    3 of 3 fail   3 of 3 fail   each must fail
============================== ============= ============= ====================

These equal run eco-1.1's. The flat removal figure is wclk's, +0.336 ns as in
release 1.0; core_clk's is +0.349 ns in both releases, which the documents of
run eco-1.1 gave as a change. The worst paths are in ``signoff/reports/``
(``cqp_part_eco_setup.txt``, ``cqp_part_eco_hold.txt``,
``cqp_top_eco_setup.txt``, ``cqp_top_eco_hold.txt``) and the verdicts in
``cqp_part_eco.txt`` and ``cqp_top_eco.txt``.

After the run
-------------

The new survivor of the top's draw (top 107) and the standing partition 2 were
read after the run (*Verification plan*, "Release 1.1 bench"). Partition 2 is
caught by ``set_wrap``: ``make eco-wrap-probes``, added after commit bd772cb
and so not part of this run, builds the patched bench with it and reads::

    caught  log_match_earlier_bit8: BENCH FAIL 856318.050 ns: ch 10 set 267 holds a new CQ although rewrite of 1.4.449 (failed on ch 6 in set 255, earliest set 267, 20108 ns before placement, 1 older rewrites) was queued

With an empty patch in its place (``ECO_PROBE_PATCHES``) the target fails, as it
must: ``FAIL  empty: set_wrap did not catch it``. ``make signoff`` and CI now
run it.

