eco-1.2: release 1.2 on release 1.1's routed databases
======================================================

Run eco-1.2 took both levels of release 1.1 as make rebuilds them, checked them
against ``eco/release-1.1.sha256``, carried the partition over, ran the top's
functional ECO and judged both levels with release 1.2's configurations. It ran
in the working build folder on the tree of commits 05d7473 to 070e954, whose
layout steps and configurations are those of the release.

The failure
-----------

With release 1.1's patches, ``LOG_DEPTH`` set to 12 in a copy of the package
and ``set_wrap`` run with ``+limit_ns=9000000``, seeds 1, 2 and 4 failed and
seed 3 passed::

    BENCH FAIL 3419599.470 ns: new CQ 1.1.0 placed from a slot that is not open

(seed 1 ended with 10,343 errors, seeds 2 and 4 with 1,031 and 1,032). A scratch
copy of the bench that probed the arbiter and the slots showed the two faults in
the wrap window at set 1,024:

=============== ==================================================================
Time (ns)       Event
=============== ==================================================================
3,310,150.41    slot 1 closed by the buffer manager after the write error of 1.0.41
3,310,793.01    open of slot 1 arrives and waits for the old generation
3,313,263.45    the arbiter takes the attempt-2 fail of 1.0.52 with slot 1 not open
                (live 0)
3,313,270.59    ``st_err_valid`` for 1.0.52 all the same (fault in the RTL); the buffer
                manager closes slot 1 again
3,313,299.15    the design ignores that close, since the slot is not open
3,313,741.83    the model closes slot 1 (fault in the model)
3,313,991.73    the design folds the second open into the waiting one
3,314,434.41    the model opens slot 1 and raises its generation a second time
3,322,881.03    the design opens generation 1, once
=============== ==================================================================

The model then took the design's correct CQs of generation 1 for CQs of a slot
that is not open. The write error fix (``eco/rtl-write-error.patch``) gates
``st_err_valid`` and the load of ``st_err_id`` with the fail's live term, and the
first bench patch of release 1.2 makes the model follow *Interface*. With the
fixed model alone, release 1.1's RTL fails the same run on the fault itself,
with one error::

    BENCH FAIL 3313727.550 ns: write error for CQ 1.0.52, slot 1 is not open

The directed case ``reopen_wait`` (inside ``errors``) fails on release 1.1's
RTL at LOG_DEPTH 16::

    BENCH FAIL 405291.390 ns: case reopen_wait: write error for 5.1.80, whose slot 5 is not open
    BENCH FAIL 405748.350 ns: write error for CQ 5.1.80, slot 5 is not open

``make eco12-bench-1.1-catches`` read::

    FAIL  errors  (5169 ms): BENCH FAIL 405291.390 ns: case reopen_wait: write error for 5.1.80, whose slot 5 is not open
    12 passed, 1 failed
    caught  errors: 2 write errors of a slot that is not open, reopen_wait's first
    release 1.1's RTL: 0 unexpected results

With release 1.2's RTL put in its place (``ECO_RTL_PATCHES`` naming both RTL
patches) the target failed, as it must::

    FAIL  errors on release 1.1's RTL: 0 fails, 0 not write errors
    release 1.1's RTL: 1 unexpected results

After the fixes every seed of ``set_wrap`` passes at LOG_DEPTH 12, with one write
error each where release 1.1 reported 2 to 4.

Start check
-----------

``eco/release-1.1.sha256`` was written by ``scripts/release_reference.py write``
from the working build, after the same files of the release run rel-1.1's build
(a clean checkout of bd772cb) were found equal to it, file for file. ``make
eco12-start`` then read ``0 of the listed files differ or are missing``.

Partition
---------

Release 1.2 patches none of the partition's 14 RTL files, so ``make eco12-part``
compares them with release 1.1's patched copies and, finding them equal, copies
release 1.1's synthesis, routed database and views. The frozen check refuses a
start DEF equal to the final DEF (``frozen.start is the final layout itself``),
so its start is release 1.1's routed DEF written as a database by the open
OpenROAD (``eco/cqp_top_start.tcl`` with ``START_LEVEL=cqp_part``). All 19 items
of the frozen table, every layer included, show no change.

Top
---

The patched top was first synthesized against release 1.1's partition views.
The cone comparison then found 29 changed registers: besides the 17 of the fix,
``u_placement.fr_id1[14]``, three placement records and eight of
``u_rewrite_queue.drop_below``, whose cones synthesis had built with other
leaves against the new views and which had too many leaves to compare. Against
release 1.0's views, which the routed top was synthesized with, only the 17
remain: ``st_err_valid`` and the 16 bits of ``st_err_id``.

Four faults of the layout step showed on the way, each mended before the next
run:

=============================================== ==============================================
Fault                                           Fix
=============================================== ==============================================
``eco: no instance _1516_ in the database``:    ``scripts/eco_cones.py --layout`` takes over
the patch took over a synthesis buffer that     only gates that the routed netlist holds, and
the top's layout had removed                    reaches an old net through a removed buffer
175 new cells, 100 of them buffers copied       ``--skip-buffers``: no buffer is copied, and
from the new netlist                            repair buffers the new nets (75 cells left)
``eco_43 connects to no placed cell``, then     a cell on wide nets alone takes the mean of
``no net of the tree ... has room``: the        their pins, and a pin whose tree is full stays
enable net drives 16 registers                  for repair to buffer
``53946 supply pins on no net``: the top's      the step adds the grid script's supply rules
database, read from DEF, holds no supply rules  where the database has none
``1 start cells moved``: repair sized up        where there is repair to do, start cells are
``u_fail_arbiter._0632_``, which then moved     held as they are during repair
=============================================== ==============================================

The last fix first held the start cells in every run, and release 1.1's
partition step, rebuilt through the changed script, then rerouted 25 nets in
place of 17, so that ``make eco12-start`` found 7 of release 1.1's files
changed. Holding them only where there is repair to do gave release 1.1 back
byte for byte (``0 of the listed files differ``).

The final step read::

    eco: cells added 98: eco_1 (sg13g2_nor3_1), ...
    eco: cells removed 37: rebuffer2620 (sg13g2_buf_1), ...
    eco: cells resized 0:
    eco: start cells moved 0:
    eco: detailed route violations 0, antenna violations 0
    eco: worst setup slack at slow 1.230 ns before, 0.835 ns after
    eco: worst hold slack at fast 0.088 ns before, 0.088 ns after
    eco: 0 ends or pins left

The 98 cells are the 75 cone cells, 10 buffers on the cones' wide nets and 13
hold buffers. The whole fill was taken out for repair and placed again.

The frozen table first kept ports, pins, pin order, outline, placement and
clock tree and listed the new cells under ``except``. The check does not count
a new cell as a change of those items and failed on the 24 names that matched
none. With ``netlist`` kept as well, the new cells are changes, and so are the
44 start cells whose inputs now come through a new cone or buffer; the table
lists them all, and the check passes with 8 of 8 items.

Sign-off
--------

Before the bench patches were final, ``signoff/cqp_top_eco12.toml`` passed 31
checks and failed ``levels`` (the partition's configuration had not yet passed
with its new start) and ``record`` (no row in ``runs/signoff.csv``). The worst
setup path is now the new cone from ``u_fail_arbiter.fail[13]`` to
``st_err_id[4]``, at +0.646 ns against release 1.1's +1.036 ns; hold stays at
+0.048 ns. The mutant draw left survivors 8, 13, 28, 30 and 108: release 1.0's four and
the log match's ``compared`` never reset (*Verification plan*, "Mutants 107 and 8").
