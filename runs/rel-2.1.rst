rel-2.1: the release run that signs off release 2.1
===================================================

``make signoff`` ran in a clean checkout of commit 5521db1, beside the
specification's lock, with an empty build folder and eight layout threads,
from 20:25 to 21:32 UTC on 2026-12-25 (66 minutes). It rebuilt release 2.0 from the RTL,
held it to the start reference, made the metal-only ECO of the top and judged
release 2.1, and exited 0 with no failed step:

==================================================== ==========================================
Step                                                 Result
==================================================== ==========================================
``signoff run signoff/cqp_part.toml``                SIGNOFF PASS, 31 checks
``make eco-start``                                   0 of the 10 listed files differ
``make eco-metal-cqp_top`` and the ECO's GDS         20 nets change pins, 0 route violations,
                                                     the level check clean
``signoff run signoff/cqp_top_eco21.toml``           SIGNOFF PASS, 33 checks (record included)
``make eco-own-checks``                              pass: flat timing, removal against 5 ns
                                                     (and its bad input failed, as it must),
                                                     clock report, scan shift of both levels
                                                     (and its bad inputs failed), floorplan of
                                                     both levels, four state, and the partition
                                                     held to the reference
``make antenna-strict-cqp_top`` on the ECO's GDS     0 items (31 rules); 210 without the
                                                     antenna diodes, as it must
``make eco-stop-restart``                            5 of 5 seeds
``make eco-wrap``, ``eco-wrap-probes``               pass; the compare without the modulus and
                                                     the probe caught
``make eco-depths``                                  12, 16 and 24 pass, 22 of 22 runs each
``make clear-rtl``                                   52 steps pass
``make clear-rtl-2.0``                               the case fails on release 2.0's RTL, as it
                                                     must
``make clear-netlist``                               52 steps pass on release 2.1's routed top
``make clear-netlist-2.0``                           the case fails on release 2.0's routed top,
                                                     as it must
``make equiv-cqp_part`` (routed netlist)             EQUIVALENT (exit 0)
``make test-equiv-cqp_part``                         NOT-EQUIVALENT (exit 1), as it must
``make equiv-mutants``                               the two equivalent mutants proved, their
                                                     controls found different
``make eco-handoff``                                 19 views, the partition's equal to the
                                                     start reference
==================================================== ==========================================

``signoff run signoff/cqp_top_eco21.toml --release`` then ran in the same
checkout with its own ``--out`` (``build/signoff-release/cqp_top-eco21``),
from 20:58 to 21:10 UTC, beside the last steps of ``make signoff``, and gave
SIGNOFF PASS with 33 checks.

The routed DEF, netlist and SPEF of the ECO's top equal those of the working
build, byte for byte, and so does its picture. The release-2.0 part of the
build equals the start reference, which was written from rel-2.0b's build.

Sign-off of release 2.1
-----------------------

From ``signoff/reports/cqp_top_eco21.txt``:

* frozen: 11 of 11 items, every one with 0 changes (ports, placement, base
  layers, clock tree, pins, pin order, outline, TopMetal1, TopMetal2, TopVia1,
  TopVia2);
* goals: cells added, removed, moved and resized 0 each, nets rerouted 20 of
  at most 20;
* equiv: 6 of 6, the hand-mapped top against the patched top's synthesis;
  rtl: 7 of 7 against the patched RTL;
* slack: setup +1.019 ns at slow and hold +0.083 ns at fast, the same worst
  paths as release 2.0 (``signoff/reports/cqp_top_eco21_setup.txt``,
  ``cqp_top_eco21_hold.txt``);
* mutants: 28 of 30 and 19 of 20 caught, with the extra bench; at
  ``--release``, where only the locked bench judges, also 28 of 30 and 19 of
  20. The survivors are 28, 30 and 108, release 2.0's, whose reasons stand in
  *Verification plan*. No mutant of either draw lies in the patch's lines;
  mutant 15, on the line of ``write_error`` above the patch's change, is
  caught by ``config``. ``make clear-mutants`` (run on this build after the
  run) shows the directed case catching four mutants of the patch's lines;
* coverage: lines 99.2% and branches 99.0% with the extra bench.

Figures
-------

================================ ============= ============================== ======
Figure                           Release 2.0   Release 2.1                    Limit
                                 (rel-2.0b)    (rel-2.1)
================================ ============= ============================== ======
setup slack, slow (sign-off)     +1.019 ns     +1.019 ns                      >= 0
hold slack, fast (sign-off)      +0.083 ns     +0.083 ns                      >= 0
flat setup, slow                 +1.078 ns     +1.078 ns                      >= 0
flat hold, fast                  +0.048 ns     +0.048 ns                      >= 0
removal against 5 ns, core_clk   +0.570 ns     +0.564 ns                      >= 0
removal against 5 ns, wclk       +0.611 ns     +0.621 ns                      >= 0
new paths, setup at slow         -             +3.087 ns                      >= 0
new paths, hold at fast          -             +0.426 ns                      >= 0
placed cells, top                20,538        20,538
spare cells used, top            0             7
power (workload, estimate)       48.12 mW      48.12 mW
masks changed                    -             Metal1 to Metal5, Via1 to Via4
================================ ============= ============================== ======

The new paths' figures are on the sign-off's extraction (``make eco-paths
ECO_PATHS_SIGNOFF=build/signoff``). The removal figures moved by a few ps
because the metal step extracts the whole top again, and the new wires couple
to their neighbours.

After the run
-------------

On the same build, after the run, at commit bcc17d1:

* ``make clear-mutants``: the case catches all four mutants of the patch's
  lines (``caught  clear_wins: BENCH FAIL 2270.520 ns: clear: step
  clear_meets_unknown_type: st_proto_err is 0 after edge 318, expected 1``,
  and three more).
* ``make eco-paths ECO_PATHS_SIGNOFF=build/signoff``: the table of
  ``eco-2.1.rst``, "Timing of the new paths".
* ``make eco-picture-cqp_top`` again at 0.25 um a pixel for
  ``doc/figures/cqp_top_eco21.png``.
* ``signoff lock``: LOCK PASS.

Commit a96c693 then made the metal step call the level check's spare part in
place of its own loop, and the own checks and hand-off call ``eco-check-start``
(all ten views of the reference) in place of a copy cut down to the
partition's. Rerun on the working build, the metal step gave the same DEF,
netlist, SPEF and reports byte for byte, and ``make eco-own-checks`` and ``make
eco-handoff`` passed.

CI (``.ci/run`` in a fresh clone with an empty HOME) on commit bcc17d1, from 21:37 to
21:55 UTC: 20 passed, 0 failed; on commit a96c693, from 22:31 to 22:47 UTC: 20
passed, 0 failed. The commits after a96c693 change documents only.
