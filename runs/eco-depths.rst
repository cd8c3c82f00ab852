Log depth runs
==============

The specification accepts a ``LOG_DEPTH`` of 12 to 24, and release 1.2 must be
judged at any of them with the bench unchanged. Release 1.1's bench read back 18
sets behind the write head wherever it wanted entries to age, in ``aging`` and in
the window of ``set_wrap`` at set 1,024. In a log of 24 entries that ages
nothing, and both runs still pass. A build with the released distances and
``LOG_DEPTH = 24`` in a copy of the package shows it: the ``wrap:`` line across
the wrap has no aged entry, and the aging phase of ``aging`` ages none either.
The run total of ``aging`` still shows 80 aged entries, all from the drain at
the end, so a total is no proof that the phase did its work.

The fix is the bench patch ``eco/bench-1.2-depths.patch`` (first written as
``eco/bench-log-depth.patch`` on release 1.1's bench, and then made the second
of release 1.2's bench patches, with the target renamed ``make eco12-depths``
and pointed at release 1.2's tree). The distance is
``LOG_DEPTH + 2`` in a log deeper than 16 and stays 18 otherwise, and every count
that hangs on it grows by the extra depth (*Verification plan*, "Bench at every log
depth"). At LOG_DEPTH 12 we kept 18 on purpose. A first version used 14 there,
and then ``set_wrap`` passed with seeds 1 to 4 where the released bench fails
with seeds 1, 2 and 4. Fewer entries age at once at 14 (96 across the wrap
against 145), and a failing check must not turn into a passing one by a change
of stimulus. Every run now ends with a ``counts:`` line, and ``aging`` prints an
``aging:`` line for its own phase.

Before and after
----------------

Figures of seed 1. Release 1.1's bench at LOG_DEPTH 24 is the run of
``make eco-depths-fixed``, whose patch puts back the released distances. At 12
and 16 both benches drive the same stimulus, so their figures agree there.

=========================================== ======= ======= ============ ============
Figure                                      12      16      24, release  24, patched
                                                            1.1 bench    bench
=========================================== ======= ======= ============ ============
aged in the aging phase of ``aging``        180     116     0            116
aged in ``set_wrap`` across set 1,024       145     96      0            96
``st_queue`` peak in ``tape_stop``          256     256     240          256
sets of each attempt on channel 14          16      16      16           24
=========================================== ======= ======= ============ ============

Full run
--------

``make eco-depths`` on release 1.1's RTL with the patched bench. The copies read
were identical, file for file, to ``build/eco/tree`` and ``build/eco/bench-1.0``
as ``make eco-tree`` writes them at commit 3e84267:

.. code-block:: text

   =========  ===========  ===========  =======  =====  =====  =======  ============  ======
   LOG_DEPTH  Runs passed  Runs failed  Passes   Fails  Aged   Skipped  Write errors  Result
   =========  ===========  ===========  =======  =====  =====  =======  ============  ======
   12         19           3            118,907  3,720  1,032  1,873    45            FAIL
   16         22           0            119,510  3,680  775    2,095    34            pass
   24         22           0            119,818  3,840  774    2,134    43            pass
   =========  ===========  ===========  =======  =====  =====  =======  ============  ======

   LOG_DEPTH 12, runs in 94.4 s. Aged while the read-back runs past the log: set_wrap_1 145, set_wrap_2 144, set_wrap_3 145, set_wrap_4 146, aging 180.

   - ``set_wrap_1``: ``BENCH FAIL 3419599.470 ns: new CQ 1.1.0 placed from a slot that is not open``
   - ``set_wrap_2``: ``BENCH FAIL 3419599.470 ns: new CQ 1.1.0 placed from a slot that is not open``
   - ``set_wrap_4``: ``BENCH FAIL 3419599.470 ns: new CQ 1.1.0 placed from a slot that is not open``

   LOG_DEPTH 16, runs in 97.0 s. Aged while the read-back runs past the log: set_wrap_1 96, set_wrap_2 96, set_wrap_3 97, set_wrap_4 98, aging 116.

   LOG_DEPTH 24, runs in 110.3 s. Aged while the read-back runs past the log: set_wrap_1 96, set_wrap_2 96, set_wrap_3 96, set_wrap_4 98, aging 116.

Each depth has 22 runs: the thirteen of ``ECO_RUNS``, four seeds of
``set_wrap`` and five stop-restart seeds. The target took 243 s, in a
run while other jobs held the load at 10 to 17 on the 15 cores. An earlier run
of the same target, before the ``aging:`` line was added, took 218 s. A bench
build takes about 45 s on an idle machine and a ``set_wrap`` seed 50 to 80 s, so
the time is set by a build and one round of ``set_wrap``. The CI forms took 110 s
(``eco-depths-short``) and 116 s (``eco-depths-fixed``) on the default trees.

Bad inputs
----------

Each check of the target was seen to fail once:

==================================== ==========================================================
Input                                Result
==================================== ==========================================================
distance fixed at 18, LOG_DEPTH 24   ``FAIL  LOG_DEPTH 24  aging: no aged entry in its aging:
                                     line`` and ``set_wrap_1: no aged entry in the wrap: line
                                     across set 1024``, both runs otherwise passing, so
                                     ``eco-depths-fixed`` passes
two ``LOG_DEPTH`` lines in cqp_pkg   ``FAIL  LOG_DEPTH 12: the sed changed 2 lines of
                                     cqp_pkg.sv``, before the build
no ``LOG_DEPTH`` line in cqp_pkg     ``the sed changed 0 lines``, and the summary shows the
                                     depth as not run to the end
release 1.1's bench, LOG_DEPTH 16    ``no counts line`` in every run, and ``aging: no aged
                                     entry, its aging: line is missing``
==================================== ==========================================================

The fixed distance is ``tests/cases/log_depths/fixed_read_distance.patch``.
The two package cases were made by hand in scratch copies and are not kept.

Open and unchecked
------------------

- ``set_wrap`` at LOG_DEPTH 12 fails with seeds 1, 2 and 4, as release 1.1's
  bench does there. The cause was not analysed in these runs. CI's short form
  runs LOG_DEPTH 24 alone until it is fixed, and ``DEPTHS_SHORT = 12 24`` then
  takes it into CI.
- At LOG_DEPTH 12 the unit rule may not bind in ``aging`` (``st_queue`` peaks at
  144, against 172 at 16 and 24), which the ports do not show.
- With the patch in ``ECO_BENCH_PATCHES``, ``eco-bench-1.0-catches`` (13 runs
  caught, 0 unexpected), ``eco-wrap`` and ``eco-wrap-probes`` gave the results
  of release 1.1. No sign-off run of the ECO configurations, whose bench reads
  the patched tree, and no whole ``make signoff`` was run with it.
