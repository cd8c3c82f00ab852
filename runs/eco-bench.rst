Release 1.1 testbench runs
==========================

The release 1.1 bench is release 1.0's bench with two patches, the return of a
read group (``eco/bench-return.patch``) and the set number wrap
(``eco/bench-set-wrap.patch``), applied in that order. It was run with seed 1
on two copies of the tree: the patched RTL, where ``rclk_up`` waits for the read
clock domain's own flag, and release 1.0's RTL as it is. The make targets are in
``eco/bench.mk``.

Return of a read group
----------------------

Release 1.0 raises ``st_rclk_up[p]`` four core cycles after the release, while the
verify units take symbols only from the 3rd rclk edge after it. The bench now
judges the rise against the group's flag: no earlier than the 4th core edge
after the 3rd rclk edge after the earliest release, and no later than the 5th
core edge after the 4th rclk edge after the latest one. Every return, after a
signal loss or a core reset, is held to the early edge, also where the full
window is not judged. Results from frames that start at or after the first
rclk edge that sees ``st_rclk_up[p]`` high are judged exactly, and a fault that
such a frame leads to is reported with the prefix ``return:``.

The new run ``read_return`` holds the next frame through each loss and starts
it, with a single sync symbol, at the first rclk edge that sees
``st_rclk_up[p]`` high. Each case covers all four groups:

===================== =====================================================================
Case                  Stimulus
===================== =====================================================================
``return_44mhz``      five losses at 22.72 ns, the fall stepped over the rclk cycle, the last
                      one with the clock stopped; every second return frame has one channel
                      over the C1 threshold
``return_20mhz``      the same at 50 ns
``loss_in_release``   a second loss just after the 5th core edge after the first one falls,
                      after the release and before ``st_rclk_up`` can rise, at 50 and 22.72 ns
``stop_after_return`` a new loss 0 to 3 core cycles after ``st_rclk_up`` is seen high
``reset_in_stop``     ``rst_n`` during a loss that lasts until sets of the new session are
                      logged, then ``sig_lost`` falling while ``rst_n`` is low
``scan_loss``         ``sig_lost`` raised in scan mode, where nothing may change, and still
                      high when scan mode ends, where it acts as just raised
===================== =====================================================================

On release 1.0's RTL every run fails, each only in the return checks, because
every run starts with a core reset. ``make eco-bench-1.0-catches`` counts the
errors of each run and passes only when all of them are return checks and
``read_return`` has some:

.. code-block:: text

   BENCH FAIL 167.790 ns: return: st_rclk_up[0] rose 4 core cycles after the earliest release, before the 3rd rclk edge after it
   BENCH FAIL 25593.330 ns: return: st_rclk_up[0] rose 7 core cycles after its stop fell and 308 after it rose, before the 3rd rclk edge after the release
   BENCH FAIL 73838.310 ns: return: ch 4 set 21: CQ 0.1.211 attempt 1 placed again in state CQ_VERIFIED (verified from a frame of group 0 that started 0.0 ns after the first rclk edge with st_rclk_up high, case return_20mhz)
   BENCH FAIL 98756.910 ns: return: st_rclk_up[0] rose while sig_lost[0] or rst_n still holds the read group in reset
   13 runs caught release 1.0, 0 unexpected

=================== ============================ ==========================================
Run                 Release 1.0 RTL, errors      Patched RTL
=================== ============================ ==========================================
12 release 1.0 runs 4 to 37 each, ``return:``    pass, about 27 s together
``read_return``     108, all ``return:``         pass, 3.2 s
``stop_restart``    5 seeds not run              5 seeds pass (``make eco-stop-restart``)
=================== ============================ ==========================================

On release 1.0 the 20 MHz case loses 8 return frames of groups 0 and 2 (16 CQs
rewritten after they were judged verified), and ``loss_in_release`` shows the
2-cycle pulse of ``st_rclk_up`` inside the second loss. At 44 MHz no return
frame is lost, since its first symbol is sampled at the 3rd rclk edge at the
earliest. On the patched RTL ``read_return`` judges 15 full windows and 20
early edges per group, and 16 return frames per group give 64 results judged
exactly, 4 of them over the threshold.

The late edge was seen to fail once on a scratch copy of the patched RTL with
the flag loaded two rclk edges late (``st_rclk_up[1] still low at the 18th core
edge after its stop fell, the last edge of its window`` in ``reset_read`` and
``read_return``). One or two extra core cycles in the flag's synchronizer, or a
flag one rclk edge late, stay inside the window and pass. ``eco-bench-1.0-catches``
was seen to fail with no logs to read and, before the model's entry message
carried the prefix, on 2 untagged errors in ``read_return``.

Set number wrap
---------------

The run ``set_wrap`` is the sustained workload (two slots, reopened on release
and after a write error) with offset 4, distance 12 and threshold 8. It is not in
``eco-bench`` and runs in ``make eco-wrap`` with the watchdog at 9 ms. Around
sets 256, 512, 768, 1,024, 1,280 and 1,536 it raises the faults for 26 sets (C1
40 per mille, skipped frames 20, bad CRC 13, a frame read back twice 20). Around
1,024 read-back also falls 18 sets behind from set 1,018 to 1,038, so entries age
across the wrap and the return to 3 sets skips entries across it. A write stop
of 300 core cycles comes at set 1,021 and a signal loss of group 1 at 1,027.

The run takes 43 s on the patched RTL, so no short form was added. It reaches set
1,645 (set number 621) with 21 frames read twice and no write error:

=============== ====== ===== ===== ======= ======== ======= ===============
Sets            Passes Fails Aged  Skipped Rewrites Dropped Release 1.0 RTL
=============== ====== ===== ===== ======= ======== ======= ===============
242 to 280      570    38    0     11      37       17
498 to 536      566    42    0     16      38       19
754 to 792      577    31    0     14      30       14
1,010 to 1,048  260    300   96    198     136      104
1,266 to 1,304  582    27    0     13      27       7
1,522 to 1,560  570    38    0     21      38       19
whole run       pass                                        5 errors, all
                                                            ``return:``
=============== ====== ===== ===== ======= ======== ======= ===============

No fault of the released RTL was found across the wrap.

``make eco-wrap-nomod`` builds a copy of the patched RTL with
``tests/cases/set_wrap/rewrite_eligible_magnitude.patch``, which makes the
eligibility of a held rewrite in ``cqp_rewrite_queue`` a plain
``ready_set <= compare_set``. It passes only when ``set_wrap`` fails there, and it
does:

.. code-block:: text

   FAIL  set_wrap  (38617 ms): BENCH FAIL 3241913.430 ns: rewrite of 1.0.104 in set 1017, earliest set 0

An earlier form of the run, with read-back already 18 sets behind from set 1,022,
passed with this change, because no rewrite then had its earliest set past the
wrap before it was placed. It also closed both slots after write errors and wrote
only filler sets after set 800, which is why the run now reopens them.

Limits
------

- The model's rule that a release comes within 600 ns of the last pass is
  raised to 20 us when a fail was taken in the 2 us before that pass. The skip
  burst at the wrap holds a last pass up by about 1 us behind some 200 fails, and
  the release latency check at the ports still judges every release that met no
  contention.
- The model now forgets the verified CQs of a released generation, and the
  ended CQs of a generation that comes back after 16 opens.
- The early edge after a core reset (5th core edge after ``rst_n`` rises, then
  the flag) is the bench's reading of the rule that no port takes a transfer
  while the logic behind it is in reset. *Interface* gives no window there.
- Only the log match's and the rewrite queue's outcomes are seen at the ports.
  The aging compare of ``cqp_log_match`` without the modulus was not tried, and
  the held-rewrite compare is the only one that was seen to fail.
