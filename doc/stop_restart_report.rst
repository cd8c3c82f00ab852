Stop-restart simulation
=======================

This report is written by ``tb/stop_restart.py`` (``make stop-restart``); this copy
comes from commit e6bdc38 with the seeds of ``tests/cases/stop_restart_seeds.txt``.

The run ``stop_restart`` of the testbench drives the sustained workload for 40,000
core cycles. In that time wclk stops at random for 50 to 2,000 core cycles with
``write_stop`` high, and each rclk stops at random for 50 to 2,000 core cycles with its
``sig_lost`` bit high. The run then stops opening data sets and waits until every open
slot is released.

Each seed checks that every frame written is correct, that every CQ is verified or
rewritten as the reference model says (target channel, distance, attempt and order),
that no data set is released before all 512 of its CQs verified, that no CQ is lost,
and that each domain is back in service within 16 of its own cycles after its release.
For wclk this is the first sync mark on ``ws_sym`` after ``write_stop`` falls, and for
each rclk it is ``st_rclk_up`` rising after ``sig_lost`` falls. The worst columns give
the largest of these delays in the domain's own cycles.

====  ======  ===========  ====  ===  ========  ========  ===========  ==========  =============  ==========
Seed  Result  Core cycles  Sets  Cut  Rewrites  Releases  Write stops  Worst wclk  Signal losses  Worst rclk
====  ======  ===========  ====  ===  ========  ========  ===========  ==========  =============  ==========
1     pass    52432        60    14   61        1         15           6           33             2         
2     pass    62223        74    17   49        2         18           6           29             3         
3     pass    58401        75    16   73        2         17           6           30             2         
4     pass    55678        75    14   92        1         15           6           29             2         
5     pass    51966        59    16   57        1         17           6           33             3         
====  ======  ===========  ====  ===  ========  ========  ===========  ==========  =============  ==========

Result: every seed passed.
