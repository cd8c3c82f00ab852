eco-1.1: release 1.1 on release 1.0's routed databases
======================================================

Run eco-1.1 took both levels of release 1.0 as make rebuilds them, checked them
against ``eco/release-1.0.sha256``, ran both ECO steps and judged the result
with the two ECO configurations of the sign-off command. It ran in one build
folder on the tree of commit a71b477 (the partition) and 34474ef (the top, whose
configuration then got its frozen table and fault). The partition's step is
described in ``eco-part-1.rst`` and the bench patches in ``eco-bench.rst``.

Start check
-----------

The reference was written from a rebuild of the tree at eight threads, and
equals the release build of commit 87ccd6d file for file (both GDS by content,
with their dates cleared). Before the ECO, ``make eco-start`` read::

    same  cqp_part/layout/final.def
    ...
    same  cqp_top/layout/final.gds
    release_reference: 0 of the listed files differ or are missing

The check was seen to fail on a copy with a changed LEF and a missing top
netlist (``FAIL  cqp_part/views/cqp_part.lef``, ``FAIL  cqp_top/layout/final.v``),
and the fault ``start_changed`` of the partition's configuration plants the
first of these.

Partition
---------

Synthesis of the patched RTL gave 11,074 cells against release 1.0's 11,116,
with every module a few cells off, so only the registers keep their names. The
cone comparison found the three new flops and the new cone of ``rclk_up``, and
the step added 6 cells and removed 1. The sign-off's frozen check counts 21
nets rerouted (the router's own count is 17, the touched nets and four it moved
aside) and no cell moved or resized.

============================ ================ ================
Figure (sign-off)            Release 1.0      Release 1.1
============================ ================ ================
setup, slow corner           +0.395 ns        +0.396 ns
hold, fast corner            +0.083 ns        +0.078 ns
cells added, removed         -                6, 1
cells moved, resized         -                0, 0
nets rerouted                -                21
static IR drop               0.058%           0.058%
power (workload)             9.22 mW          9.24 mW
mutants, all and control     28/30, 19/20     28/30, 20/20
============================ ================ ================

The worst hold path is now the new synchronizer, ``u_running_sync.stage1`` to
``q`` on one core_clk leaf, at +0.078 ns (``signoff/reports/cqp_part_eco_hold.txt``).
A first try of the step that put the two stages on different leaves left 17 ps
there and needed 10 hold buffers. The worst setup path is the reset path into
the rclk reset synchronizer, as in release 1.0.

The first whole run failed ``design`` with thirteen bench runs (the bench takes
twelve), so ``eco/bench-runs.patch`` moved the return cases into
``reset_read``. The frozen table first named the new cells under ``except``,
which the check does not count as changes, and missed the removed gate and the
three new clock sinks, and the scan fault read a placement file that the ECO
folder only got from the own checks. Each was fixed before the run that passed::

    SIGNOFF PASS cqp_part-eco: 31 passed; not applicable: rebuilt, levels, record

Top
---

The top's step read release 1.0's routed DEF with the new partition abstract
and found no miss with the new timing views, so it changed nothing, and the DEF
it writes is byte-identical to release 1.0's. The sign-off's frozen check
refuses a start DEF equal to the final one ("frozen.start is the final layout
itself") and can't read the router's database (schema 0.139 against the
sign-off's 0.129). The top's configuration therefore freezes netlist and clock
tree against release 1.0's netlist, and ``make eco-check-top-unchanged``
compares the DEF, with the fault ``top_changed`` to show it fails.

The partition's LEF differs from release 1.0's only in the antenna areas of
``ws_sym[18]``. The GDS was merged again with the partition's new GDS.

Own checks and benches
----------------------

==================================== ==========================================
Target                               Result
==================================== ==========================================
``make eco-bench``                   13 of 13 runs pass
``make eco-bench-1.0-catches``       13 runs caught release 1.0, 0 unexpected
``make eco-wrap``                    passes on the patched copy; release 1.0
                                     only fails the return checks
``make eco-wrap-nomod``              the run fails on the no-modulus copy, as
                                     it must
``make eco-stop-restart``            5 of 5 seeds pass
``make eco-own-checks``              pass: the top's DEF as released (and a
                                     changed copy rejected), flat timing and
                                     the clock report at every corner and mode,
                                     scan shift of both levels, the floorplan
                                     check, the four-state runs
==================================== ==========================================

Not run
-------

The runs were made in one working build, step by step, not as one ``make
signoff`` in a clean checkout, and ``signoff run --release`` was not run on the
two ECO configurations. Release 1.0's configurations were not run again: their
inputs are unchanged and the start check shows the rebuilt databases equal to
the release. The top's configuration was planned with a fault that changes its
DEF for ``eco-check-top-unchanged``; it was left out of the run, and
``make test-eco-check-top-unchanged`` shows the comparison reject a changed
DEF instead.

The top's whole run::

    PASS  frozen       2 of 2 items passed, 38 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cqp_top-eco: 32 passed; not applicable: rebuilt, record

Its hold binds in scan shift at the fast corner (+0.048 ns, a ``ws_sym``
output of ``u_part3``, as in release 1.0), and its setup at the slow corner
(+1.036 ns into ``u_part0``). The control mutants of the top were 18 of 20
against release 1.0's 19 (bar 14); the draw follows the patched RTL.
