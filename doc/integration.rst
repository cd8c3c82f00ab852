Integration notes
=================

These notes are for the chip team that places the CQ rewrite placement unit in
the formatter. The block ``cqp_top`` contains four placements of the hardened
channel partition ``cqp_part`` and the shared logic above them. It connects on
its north edge to the data-set buffer manager and the formatter's clock and
reset, and on its south edge to the 16 write channels and the four read groups.
The ports are listed in *Interface*, and the design and its budgets in *CQ
rewrite placement unit: plan*.

Status
------

No layout of either level exists yet, so every layout and sign-off figure
(outline, clock insertion, slack, drop, cell counts) is pending. The figures
below are the plan's. They will be replaced by the measured ones from the
sign-off runs, and nothing here should be read as a result.

Views delivered
---------------

================================ ========== ==================================================
View                             Level      Content
================================ ========== ==================================================
GDS                              cqp_part   the hardened partition, placed four times in the
                                            top
LEF                              cqp_part   abstract with pins, blockages and supply pins
Liberty                          cqp_part   one model per corner: slow (1.08 V, 125 C), fast
                                            (1.32 V, -40 C) and typical (1.2 V, 25 C)
SDC                              cqp_part   one file per mode, ``func`` and ``shift``
GDS                              cqp_top    the whole block with the partitions merged
netlist                          cqp_top    Verilog of the top, with the partitions as cells
SDC and SPEF                     cqp_top    per mode and per corner
stop-restart report              cqp_top    the 40,000-cycle simulation with random stops of
                                            wclk and each rclk, against the reference model
================================ ========== ==================================================

The Makefile builds each view from a clean checkout of the repository.

Clocks
------

============= ===================================== ================ =====================================
Pin           Source                                Frequency        Notes
============= ===================================== ================ =====================================
core_clk      formatter clock generator             140 MHz          runs whenever the block is used
wclk          write-channel synthesizer             20 to 44 MHz     one pin feeds all four partitions,
                                                                     tracks tape speed, stops at tape
                                                                     stops
rclk0..rclk3  recovered clock of read group 0 to 3  20 to 44 MHz     each stops on its own signal loss
============= ===================================== ================ =====================================

All clocks are asynchronous to each other, and the block synchronizes every
crossing itself. In scan shift every clock pin runs at 25 MHz.

A wclk or rclk may stop and start again at any time while its stop input
(``write_stop`` or ``sig_lost[p]``) is high, because its domain is then held in
reset. It must be free of runt pulses at all times, and within 20 to 44 MHz
whenever its stop input is low. A clock that simply stops with its stop input
low stalls its domain without losing anything, but it leaves the write or read
PHY in mid-frame.

Resets and stops
----------------

``rst_n``, ``write_stop`` and ``sig_lost[3:0]`` are asynchronous and need no
timing relation to any clock. Each must be glitch-free, because even a short
pulse is taken as a full reset or stop. Each input is synchronized
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Input
     - What the block does
     - Back in service
   * - ``rst_n`` low
     - resets everything, slots become free, all data sets in flight are lost
     - ``ig_ready`` high 3 core cycles after ``rst_n`` rises, and the wclk and
       rclk domains within 16 of their own cycles
   * - ``write_stop`` high
     - cuts the set being written and the one placed after it, clears the
       write FIFOs, keeps logs, queue and slots
     - first frame within 16 wclk cycles after ``write_stop`` falls
   * - ``sig_lost[p]`` high
     - drops the unresolved results of read group p, keeps its logs
     - frame search within 16 rclk cycles after ``sig_lost[p]`` falls

The buffer manager has these duties:

* After every ``rst_n`` it forgets all requests issued before the reset and
  sends no answer for them, because the block then has none outstanding and
  flags an unexpected answer on ``st_proto_err``.
* After every ``rst_n`` it writes a new session number (register 0x04) before
  it opens the first slot. The number must differ from that of any frame that
  may still be read back. Stepping through the eight values in turn is enough.
  The reset value is 0.
* It answers every fetch request, in the order of the requests, with exactly
  one pair packet of 33 beats carrying the requested identities. This holds
  across a write stop too. The answers to requests issued before a stop are
  taken and dropped by the block with ``ig_ready`` high.
* Fetch requests have no back-pressure. The buffer manager must take a request
  in any cycle and hold up to 16 unanswered ones.
* To keep the 704 MB/s rate, the answers to one set's requests must all be in
  within about 425 core cycles of its first request, which leaves 161 cycles
  beside the 264 data beats (see the plan, "Sustained write and ingress"). A
  set that is late is written as filler, which costs bandwidth but nothing
  else.
* It keeps every CQ of a data set until the release (``dr_valid``), because a
  rewrite or a set placed again after a stop fetches the same CQ again.
* On a write error (``st_err_valid``) it closes the slot. Its data set is never
  released.

The verify result of a CQ reaches the residency bitmap within 8 core cycles of
leaving its partition's result FIFO (4 in this design), as the buffer
manager's credit accounting assumes.

Pins
----

The block is a 1.6 to 1 rectangle, planned at 3,221.12 by 2,013.20 um. The
partitions stand in a row along the south edge, ``u_part0`` at the west end.

======================== ======= =======================================================================
Edge                     Signals Pins
======================== ======= =======================================================================
north                    212     core_clk, wclk, rst_n, write_stop, ig_* (66), fr_* (38), dr_* (8),
                                 st_* (40), scan_* (56)
south, under partition p 82      rclk p, sig_lost[p], ws_sym of channels 4p to 4p+3 (36), rb p symbols
                                 (44)
======================== ======= =======================================================================

The south pins of partition p lie straight below it, so each write channel's
symbols and each read group's inputs leave close together. The PHYs should be
placed south of the block in channel order from west to east.

Power
-----

The block has one supply, VDD and VSS, and the array supply of the SRAMs is
joined to VDD inside. The chip's supply reaches the block on TopMetal2, whose
straps run over the whole block and form its supply pins. Below them the top
has TopMetal1 straps in its strip and channels, and each partition has its own
grid on TopMetal1 and Metal5. The block itself routes signals up to TopMetal1
only, so TopMetal2 is left to the chip grid.

The static drop inside the block is limited to 3% of the supply on each rail,
2% within a partition and 1% in the top's grid down to the partition pins. The
drop of the chip's grid up to the block's TopMetal2 straps is outside this
budget.

Scan
----

The block has 27 scan chains, and no chain mixes clocks.

================== ========== ============================
Chains             Clock      Where
================== ========== ============================
0, 1               core_clk   top
2                  wclk       top
3 + 6p to 6 + 6p   core_clk   partition p
7 + 6p             wclk       partition p
8 + 6p             rclk p     partition p
================== ========== ============================

In the ``shift`` mode every clock pin runs at 25 MHz and ``scan_en`` and
``scan_mode`` are 1. ``scan_mode`` holds every reset and stop flag inactive,
also during capture, and the clock gates take ``scan_en`` as their test
enable. The SRAMs are not on the chains, and their BIST inputs are tied off
inside the block, so the memories have no test access from outside. The chain
lengths are pending, and test patterns are not part of the delivery.

Timing at the pins
------------------

The north ports are timed on core_clk from the mean arrival of the clock at
the block's port registers. The chip team should therefore balance the buffer
manager's clock to that arrival, which the sign-off report gives as the
block's core_clk latency (at most 5.1 ns). The south ports are timed against
the clock at the block's own pin.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Ports
     - Clock
     - Budget outside the block
   * - ig_valid, ig_data
     - core_clk
     - input delay 0 to 3.2 ns
   * - ig_ready, fr_*, dr_*, st_*
     - core_clk
     - output delay 0 to 2.9 ns, every output from a flip-flop
   * - ws_sym
     - wclk
     - 9.1 ns setup and 1.0 ns hold at the write PHY's wclk edge, counted from
       the block's wclk pin
   * - rb0_sym to rb3_sym
     - rclk p
     - valid from 2.0 to 11.4 ns after rclk p at the block's pin
   * - rst_n, write_stop, sig_lost
     - none
     - asynchronous, 10 ns minimum pulse

The write PHY's wclk edge is assumed to coincide with wclk at the block's pin.
Any difference between the two must be taken from the 9.1 and 1.0 ns by the
chip team. The rclk inputs rely on a short rclk tree inside the block (about
1.5 ns), so data that changes earlier than 2.0 ns after the rclk pin will fail
hold.

Open items
----------

* All layout and sign-off figures, including the clock latencies that the
  north budgets refer to, are pending until the layout runs exist.
* ``LOG_DEPTH`` is 16 now. It is set from the first placed cell count, and
  the outline and the partition size may change with it.
* The top's scan chains 0 to 2 are not yet stitched.
* The views listed above and the stop-restart report have not been built
  yet.
