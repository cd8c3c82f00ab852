eco-part-1: the read-clock flag of release 1.1 on the routed partition
=======================================================================

The start is release 1.0's routed partition (``build/cqp_part/layout/final.odb``
with its ``final.spef``), rebuilt from this tree. The patched RTL was
synthesized again, and ``scripts/eco_cones.py`` compared the two netlists
register by register. It found four changed registers:

========================================================= =========================
Register                                                  Why
========================================================= =========================
``u_read_stop.rclk_running$_DFF_PP0_``                    new (rclk)
``u_read_stop.u_running_sync.stage1$_DFF_PN0_``           new (core_clk)
``u_read_stop.u_running_sync.q$_DFF_PN0_``                new (core_clk)
``u_read_stop.rclk_up$_DFF_PN0_``                         D cone takes the new flag
========================================================= =========================

A plain comparison of leaf sets also flags 36 registers of ``u_log_match``
(``fail_data[*]``, ``fail_channel[*]``, ``fail_valid``, ``fail_with_result``).
Their old cones still reach the four ``fail_channel`` flops, which the new
synthesis found redundant. The script compares each cone's function over all
values of its leaves (up to 28 leaves), found these 36 equal, and kept them. The
patch would otherwise have been 195 cells instead of 6.

Of the new ``rclk_up`` cone only two gates are new. The or3 and nand3 ahead of
it are the old ``u_read_stop._071_`` and ``u_read_stop._073_``, and the new
flop's reset comes from the read-reset gate ``_1440_``.

Edits and placement
-------------------

=================================================== ================ =========================================
Cell                                                Master           Note
=================================================== ================ =========================================
``u_read_stop.rclk_running$_DFF_PP0_``              sg13g2_dfrbpq_1  south band, beside the reset synchronizer
``u_read_stop.u_running_sync.stage1$_DFF_PN0_``     sg13g2_dfrbpq_1  beside ``rclk_up``
``u_read_stop.u_running_sync.q$_DFF_PN0_``          sg13g2_dfrbpq_1  beside ``rclk_up``
``eco_tie_1``                                       sg13g2_tiehi     D of ``rclk_running``
``eco_2``                                           sg13g2_inv_1     inverts ``running_seen``
``eco_3``                                           sg13g2_a21oi_1   new D of ``rclk_up``
``u_read_stop._074_`` (removed)                     sg13g2_nand2_1   old D of ``rclk_up``, swept as dead
=================================================== ================ =========================================

The new flops are plain flops and join no scan chain. No clock buffer was
added. ``rclk_running`` joined ``clknet_leaf_33_rclk``, which also clocks the
read reset synchronizer and had 4 of its 8 sinks. No leaf of the rclk tree had
more than 6 sinks, so every one of them had room. The flop was moved 200 um south
to that leaf, since its reset driver lies north of FIFO 3. Both synchronizer stages
joined ``clknet_leaf_20_core_clk`` (5 sinks before, 7 after), the leaf of
``rclk_up``. On a first try they sat on two leaves. The skew between those leaves left
0.017 ns of hold from ``stage1`` to ``q``, and hold repair added 10 buffers, so the step
now puts flops that feed each other on one leaf. New resets join the nearest net of
their reset tree with room (``net5996`` of the read reset, ``net1579`` and ``net1590``
of ``core_rst_n``), not the port's own net.

Clock arrivals over both corners stay inside the tree's range:

==================== ============== =====================================
Flop                 Arrival (ns)   Other sinks of its clock (ns)
==================== ============== =====================================
rclk_running         0.357 to 0.949 0.352 to 1.024
running_sync.stage1  0.594 to 1.504 0.555 to 1.601
running_sync.q       0.594 to 1.504 0.555 to 1.601
==================== ============== =====================================

Results
-------

``make eco-layout-cqp_part`` took about 40 s, most of it for the edits, and the
layout step itself 4 s. Fill was taken out only around the new cells (80 fill
cells out, 69 in as ``eco_fill_*``), and no start cell moved or changed size.
Nothing was left to repair before routing, so repair changed nothing. The router
rerouted 17 nets: the 15 whose pins changed, plus ``u_formatter2.word[17]``,
``net2645``, ``clknet_leaf_9_wclk`` and ``ws_sym[18]``, which it moved aside.
Detailed routing ended with 0 violations and no antenna violation::

    eco: cells added 6, removed 1, resized 0, start cells moved 0
    eco: detailed route violations 0, antenna violations 0
    check: constraints, macros and supplies clean

=================== ========== =========
Worst slack (ns)    Release    ECO
=================== ========== =========
setup, slow         +0.492     +0.492
setup core_clk slow +0.905     +0.905
setup, fast         +2.237     +2.228
hold, slow          +0.251     +0.251
hold, fast          +0.079     +0.078
=================== ========== =========

The scan shift passes on the ECO netlist with the release's chain list (six
chains, 3,695 flops), and the floorplan check passes (42 of 42). The floorplan
check reads only the placement stage's DEF, which is the release's copy here, so
the ECO's own placement is judged by the layout step alone. The written LEF
differs from the release's only in the antenna areas of ``ws_sym[18]``, whose wire
the router moved. The timing views differ slightly.

Not checked: the sign-off command (its ECO configuration does not exist yet),
equivalence of the ECO netlist with the patched RTL, and the 178 register cones
that have the same leaves in both netlists but more than 28 of them. These were
taken as unchanged without proof.
