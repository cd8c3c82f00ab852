rel-1.0: the release run at commit 87ccd6d
===========================================

``make signoff`` ran in a clean checkout of commit 87ccd6d with an empty
build folder: synthesis, layout to GDS with the ECO stage and the partition's
views, the sign-off command's whole run on each level, ``make own-checks``,
``make stop-restart`` and ``make handoff``. ``signoff run --release`` then ran
on both levels in a second clean checkout of the same commit.

The first ``make signoff`` was stopped during the top's run. We had started the
two ``--release`` runs in the same build folder, each with its own ``--out``,
and the partition's report folder was found empty while they ran, so the top's
levels check would have had no partition run to read. The same
``make signoff`` was then run again in that checkout; it rebuilt no layout,
and its two sign-off runs, the own checks, the stop-restart runs and the
hand-off are the release's figures. The ``--release`` runs went to the second
checkout, with a build folder of their own.

In the second checkout the layouts were first built by ``make gds-cqp_top
views-cqp_part``. Its partition passed the release bars, but its top came out
another netlist and layout (16,305 synthesized cells against 15,933, setup
+0.752 ns against +1.036 ns), and the top's release run failed only the
record check. The top had been synthesized before the partition's views
existed: its netlist depended on them only when they were already there when
make read the Makefile. ``make signoff`` lays out the partition first and was
not affected. The top was then rebuilt in that order, its netlist came out
byte-identical to the first checkout's, and the ``--release`` runs below are
on it. Commit 8093ead, after the release, makes the top's netlist depend on
the partition's views, so that every order of targets gives the same top. The
same checkout had first been laid out at six threads instead of eight, which
gave the same partition figures within the record's 2% but is not the pinned
count, so it was rebuilt at eight before these runs.

In release mode the sign-off command did not run the kit's extra DRC rules on
the top (it gives the size of over 10,000 cells as the reason); the run of
``make signoff`` ran them, with no marker.

============================================== ===============================
Run                                            Verdict
============================================== ===============================
sign-off, cqp_part                             SIGNOFF PASS, 31 checks
sign-off, cqp_top                              SIGNOFF PASS, 32 checks
own checks                                     pass: flat timing, clock report,
                                               scan shift, floorplan, four-state
stop-restart                                   5 of 5 seeds pass
hand-off                                       19 files, manifest written
``--release``, cqp_part                        SIGNOFF PASS, 31 checks
``--release``, cqp_top                         SIGNOFF PASS, 32 checks
============================================== ===============================

============================== ============= ============= ====================
Figure                         cqp_part      cqp_top       Limit
============================== ============= ============= ====================
setup slack, slow              +0.395 ns     +1.036 ns     >= 0
hold slack, fast               +0.083 ns     +0.048 ns     >= 0
static IR drop                 0.058%        0.093%        2% and 1%
power (workload)               9.22 mW       52.41 mW      estimate
cell area                      360,721 um2   405,088 um2
die area                       1.296 mm2     6.162 mm2     1.30 and 6.23 mm2
synthesized cells              11,112        15,933
line and branch coverage       98.7%, 98.6%  99.4%, 99.2%  90%
mutants, all and control       28/30, 19/20  27/30, 19/20  26/30 and 14/20
faults of the own checks       2 of 2 fail   3 of 3 fail   each must fail
============================== ============= ============= ====================

Lines of the partition's report:

::

    PASS  slack        42 of 42 items passed, 62 s
    PASS  lvs          10 of 10 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  faults       2 of 2 items passed, 30 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cqp_part: 31 passed; not applicable: frozen, rebuilt, levels

Lines of the top's report:

::

    PASS  slack        42 of 42 items passed, 181 s
    PASS  lvs          12 of 12 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cqp_top: 32 passed; not applicable: frozen, rebuilt

The ``--release`` runs ended:

::

    SIGNOFF PASS cqp_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cqp_top: 32 passed; not applicable: frozen, rebuilt

The whole excerpts of both reports are in ``signoff/reports/``, and those of
the own checks in ``signoff/reports/own_checks.txt``.

Fixes since the last landing
----------------------------

================================= ==================== ===================== ==================
Item                              Before               After                 Record
================================= ==================== ===================== ==================
global-route overflow, partition  1,864 tracks         0                     ``part-3.rst``
global-route overflow, top        5,428 tracks         14 single tracks      ``top-4.rst``
ECO stage                         none                 both levels, repairs  ``part-3.rst``
                                                       ws_sym hold at 0 ps
top mutants, all modules          25 of 30             27 of 30              *Verification
                                                                             plan*
partition mutants, control        18 of 20             19 of 20              *Verification
                                                                             plan*
release latency at the ports      not checked          3 rclk + 11 core      *Interface*
                                                       cycles, every build
bench assertions                  not built            ``make bench``,       *Verification
                                                       stop-restart,         plan*
                                                       four-state
residency model                   plan timing          built timing, no      *Protocol models*
                                                       counterexample
own checks seen to fail           two                  five, as faults of    ``signoff/*.toml``
                                                       the sign-off
================================= ==================== ===================== ==================
