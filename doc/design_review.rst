Design review
=============

The plan (*CQ rewrite placement unit: plan*) was reviewed against the
requirements alone before any design work. Each case below was found by
working a concrete example through the plan, and each fix is now part of it.
Cases R1 to R19 come from that review. A second review of the revised plan
found S1 to S6. Release 1.1 changes when ``st_rclk_up[p]`` rises (see
*Interface*, "Return from a stop"), and E1 to E6 are the cases at the edges of
that change, each worked through the new sequence. A testbench run at LOG_DEPTH
12 showed two faults that release 1.2 mends, and B1 to B4 are the cases found
in them and in stating the slot commands against the RTL. Release 2.0 lays the
block out again at its planned size: D1 to D5 come from reviewing its plan
before any work, L1 to L6 from reading its cell count, paths and pictures, and
F1 to F7 are faults of the flow and the checks found on the way. Release 2.1
adds the clear register as a metal-only ECO: M1 to M5 come from reviewing its
plan before any work, and G1 to G7 were found on the way. Release 3.0 lays the
block out again for the 160 MHz speed grade: V1 to V5 come from reviewing its
work order and limits before any work, and H1 to H8 were found on the way.
Release 3.1 is a new layout for two repairs, W1 to W3, and W4 to W6 are faults
of the flow that its sign-off found. The last column
names the testbench run (see *Verification plan*), the protocol model (``make
model``, see *Protocol models*) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Channel 5 holds entries for sets 100 to 110. The frame of set 100
       returns with a bad CRC and its set field read as 108. Skipping by that
       set fails nine entries, drops the good results of 101 to 108, and can
       turn a third attempt into a false write error.
     - serious
     - A result with a bad header CRC is dropped and never skips. A match
       needs a good CRC and the same set number and identity.
     - rewrite
   * - R2
     - Channel 6 is empty in set 200 and carries Y and Z in 201 and 202. The
       formatter writes Y as set 200, and from then on every CQ of the
       channel is judged by the next one's frame, so a bad CQ can verify.
     - serious
     - Every slot of every set writes a descriptor word with its set number,
       empty slots too. The formatter checks the set number and writes a
       filler frame for an empty slot.
     - rewrite
   * - R3
     - A bitmap read at edge E is written at E+3. An operation on the same
       word at E+2 misses a write in flight, and one at E+3 reads undefined
       data from the macro.
     - minor
     - The merge compares its word with every operation whose write lands at
       or after its read and takes the youngest match.
     - bitmap, protocol model (residency)
   * - R4
     - Skipped entries resolved one a cycle after the pop make a pass late by
       up to LOG_DEPTH - 1 cycles, past the 8-cycle bound.
     - minor
     - Skips are resolved while the result is at the head of the result
       FIFO, before it is granted.
     - aging, latency assertion of the residency (every run)
   * - R5
     - With offset 0 and a whole set failing, strict queue order serves four
       targets of one partition per set. Sixteen fails take four sets while
       sixteen more can arrive each set.
     - minor
     - The 16 oldest entries are held in flip-flops, and each slot takes the
       oldest eligible entry for its channel, which keeps the order per
       target channel.
     - rewrite
   * - R6
     - A data set whose CQs are all placed stays open until the last one
       verifies, so taking new CQs from the oldest open data set leaves slots
       empty for several sets.
     - minor
     - New CQs come from the oldest open slot that still has CQs to fetch.
     - workload (new-CQ rule checked in every run)
   * - R7
     - Descriptors reach the partition two sets before they are written, so
       a log that also held them would cover two sets less.
     - minor
     - Placed sets wait in a two-set store outside the log. The coverage is
       derived in the plan.
     - aging
   * - R8
     - A write stop clears the completed-set count from 37 to 0 in one step,
       and the core samples 26 in passing, so 53 sets appear written. The
       FIFO and result FIFO pointers jump the same way.
     - serious
     - Crossing flip-flops are outside the stop reset. The core clears them
       on both sides only after it has stopped reading them.
     - reset_write
   * - R9
     - wclk stops while pair 3 of a set is at beat 17 and pairs 4 to 7 are
       unanswered. The rest of the answers arrive after the flush, so
       channels start off plan and CQs are written twice.
     - serious
     - The ingress counts the unanswered requests at the stop and takes and
       drops their beats with ``ig_ready`` high (the flush no longer waits
       for them, see S5).
     - reset_write
   * - R10
     - After a wclk release the frame timer restarts with empty FIFOs, and a
       CQ that arrives near a frame start can be written in either set while
       the log records one.
     - serious
     - A set is counted only when every FIFO is ready, and filler sets are
       written until then (ready means a whole CQ, see S1).
     - late
   * - R11
     - A 5 ns ``write_stop`` pulse can slip through a two-flop synchronizer,
       and the wclk side restarts mid-CQ against an unchanged core. A missed
       ``sig_lost`` pulse leaves a result FIFO off by ten entries.
     - serious
     - A stop flag on the core side is set asynchronously by the input and
       cleared by the core after its flush. The domain's reset is
       ``rst_n`` or that flag.
     - reset_write
   * - R12
     - With the read heads LOG_DEPTH sets behind, a tape stop gives 16 x 16
       skipped fails and up to 48 cut CQs, 304 against 256 queue entries. A
       dropped fail leaves its data set unreleased for ever.
     - serious
     - Cut sets are placed again from the placement records and never
       queued. Every CQ in flight holds a unit of the queue (see S4), so a
       fail always has room.
     - tape_stop, protocol model
   * - R13
     - If a set counts as written at the edge that launches its last symbol,
       a stop before the PHY takes that symbol turns a cut into 16 fails with
       raised attempts.
     - minor
     - A set counts as written one wclk edge after its last symbol has left
       the output flip-flops, in the RTL and the reference model alike.
     - reset_write
   * - R14
     - A 2-bit generation repeats after four opens, so a stale rewrite of an
       aborted slot can set a bit of the new data set and release it early.
     - minor
     - The generation is 4 bits, and a slot opens again only when no CQ of
       its old generation is left.
     - errors, protocol model
   * - R15
     - The queue capacity from the sizes: 304 entries needed at LOG_DEPTH 16
       and 384 at 21, against 256.
     - serious
     - As R12. LOG_DEPTH stays near 16.
     - tape_stop, protocol model
   * - R16
     - The partition rows add to 14,400, not 16,000. Sizing from the
       synthesized count would push LOG_DEPTH to about 21, while buffers add
       several thousand placed cells.
     - minor
     - LOG_DEPTH is set from the placed count of all levels.
     - placement run
   * - R17
     - The partition height grows with LOG_DEPTH. At 21 the partition is
       about 1,750 um tall and the strip shrinks below 300 um.
     - minor
     - The outline is derived from the estimated cell area and derived again
       from the first placement (see the plan, "Outline").
     - placement run
   * - R18
     - Hold into the macros is 1.03 to 1.09 ns for data and up to 1.02 ns
       for address at the slow corner, not the 0.85 ns first assumed.
     - minor
     - Two delay cells on each of the 911 driven macro inputs, budgeted in
       the FIFO bands.
     - sign-off timing
   * - R19
     - Read-back data may change 2.0 ns after rclk at the pin, so a 3.0 ns
       rclk tree fails hold by about 1.05 ns at the slow corner. The
       partition's own run does not show it.
     - minor
     - The rclk tree is built near 1.5 ns, at most 1.8 ns.
     - sign-off timing
   * - S1
     - A counted set can start when a FIFO holds a descriptor but not yet its
       payload, so the formatter sends stale words and a CQ that was never
       written can verify.
     - serious
     - A FIFO is ready only when it holds a whole CQ, counted by a Gray CQ
       count that the core raises after the last word.
     - late
   * - S2
     - A signal loss while a result is being written into the result FIFO
       leaves a half-written result behind an advanced pointer, and a fail
       can be read as a pass.
     - serious
     - The result is staged in flip-flops that the stop does not clear, with
       a valid bit that it does. The pointer advances only if the bit is
       still set.
     - reset_read
   * - S3
     - After a core reset the logs start again, and frames of the previous
       run still on the tape can match new entries and verify new CQs.
     - serious
     - A 3-bit session number, written by the buffer manager after each
       ``rst_n``, is carried in every header. Results of another session are
       dropped.
     - reset_core
   * - S4
     - With the queue full and a log full, a fail has nowhere to go, and a
       log that pushes its oldest entry out loses it.
     - serious
     - Every placed CQ holds a unit of the queue until it resolves, and new
       CQs stop at 256. Logs age by set number and never push an entry out.
     - tape_stop, aging, protocol model
   * - S5
     - A write-stop flush that waits for the answers of old requests can hold
       wclk in reset far beyond 16 cycles after ``write_stop`` falls.
     - serious
     - The flush takes at most 20 core cycles and does not wait. The old
       answers are dropped by count after the restart.
     - reset_write, stop_restart
   * - S6
     - A set cut by a stop is placed again with its old number, and the cut
       frame on the tape can be taken as its result.
     - serious
     - Sets placed again take new set numbers, because the set counter never
       goes back.
     - reset_write, protocol model
   * - E1
     - At a 20 MHz rclk ``st_rclk_up[p]`` rises 4 core cycles after the
       release, while the verify units leave reset up to 200 ns later. A
       frame that starts then is missed and its CQ rewritten, although status
       says the group is in service.
     - serious
     - ``rclk_up`` waits for the read group's running flag, an rclk flop
       cleared by the read clock reset and seen through a two-flop
       synchronizer (release 1.1).
     - read_return, cases return_20mhz and return_44mhz
   * - E2
     - ``sig_lost[p]`` rises again after the release but before
       ``st_rclk_up[p]`` rises. A flag that the stop did not clear would let
       status rise during the new stop.
     - serious
     - The stop flag resets the read clock domain at once, the running flag
       with it, and the flush leaves RUN before ``rclk_up`` can rise.
     - read_return, case loss_in_release
   * - E3
     - A core reset comes while a read group is stopped. The synchronizer of
       the running flag could keep a stale 1 across the reset.
     - moderate
     - Both synchronizer flops are cleared by the core reset, and the flag by
       the read clock reset, which the core reset also asserts.
     - read_return, case reset_in_stop
   * - E4
     - In scan mode the read clock reset is held off. The running flag then
       follows rclk alone, and status must still behave as *Interface*,
       "Scan mode", states.
     - minor
     - The flag is held set in scan mode through the bypassed reset. The new
       flops stay off the scan chains, because they form a synchronizer and
       its source.
     - reset_read scan phase, read_return case scan_loss
   * - E5
     - A stop comes right after ``st_rclk_up[p]`` rises. Its fall must still
       come in its window, and the frame in flight is judged as before.
     - moderate
     - The fall path is unchanged. The running flag falls with the reset,
       after ``rclk_up`` was already launched low by the flush.
     - read_return, case stop_after_return
   * - E6
     - At 44 MHz the running flag can come before or after release 1.0's
       bound, so either can decide the rise.
     - minor
     - The window states the later of the two bounds, and the bench checks
       both of its edges at 20 and 44 MHz.
     - read_return, cases return_20mhz and return_44mhz
   * - B1
     - The fail arbiter tests the attempt before the slot, so a fail of
       attempt 2 raises ``st_err_valid`` also when its slot has been closed
       or its generation is old. At LOG_DEPTH 12 the testbench saw such a
       write error for a closed slot. A buffer manager that closes the slot
       named in ``st_err_id`` late enough can close the data set opened
       after it.
     - serious
     - The arbiter drops a fail that is not live (slot open, generation
       current) before it looks at the attempt, as *Interface* and the
       protocol model give it. The model asserts that a write error names a
       live CQ, and its variant ``error_before_live`` fails on the old order.
     - reopen_wait (inside errors), protocol model
   * - B2
     - The testbench's model counted a slot as open as soon as the open
       command was taken. The slot unit keeps an open of a closed slot
       waiting until its old generation has resolved, so the model expected
       the new generation too early and did not know that a close in that
       time is ignored and a second open folds.
     - moderate
     - The testbench follows the slot states of *Interface*, "Collisions and
       their outcome", and takes ``st_open`` as the only sign of an open.
       The protocol model covers the wait, the fold and the ignored close.
     - reopen_wait (inside errors), protocol model
   * - B3
     - While a waiting open clears its words, a close of its slot is
       ignored and the slot opens, and an open of it folds in the first two
       cycles and sets ``st_proto_err`` after. The start of the clears shows
       at no port, so the buffer manager cannot tell it from the wait.
     - minor
     - No change to the design. *Interface* states the outcome, and the
       integration notes tell the buffer manager to send one open and wait
       for ``st_open``.
     - not covered (no test can time it at the ports)
   * - B4
     - *Interface* gave ``ig_ready`` low for at most 34 cycles at an open.
       The ingress raises it one edge after the slot opens, so an open that
       starts at once holds it low for 35 cycles, or 36 when beats move in
       both cycles after it and fill the skid buffer.
     - minor
     - *Interface* gives both figures, and the plan's ingress budget allows
       36 cycles. The testbench's check allows 40, so it does not hold the
       figure.
     - every run (limit of 40 cycles)
   * - D1
     - A register stage in the reset distribution would delay each release by
       a cycle. The bench checks every release to the cycle (``ig_ready`` three
       core cycles after ``rst_n`` rises, the read group's release, the first
       sync mark four to five wclk edges after the write release), so one wclk
       stage fails ``reset_write``, ``tape_stop`` and ``stop_restart``.
     - serious
     - Every reset keeps release 1.2's release edges. The distribution is a
       buffer tree that the flow builds, with no register stage.
     - reset_core, reset_write, reset_read, stop_restart
   * - D2
     - The SRAM inputs' delay cells could go if the macros' clock came about
       0.7 to 0.8 ns early, but the core_clk tree already used 0.577 ns of its
       0.8 ns skew, and the reset recovery budget assumed the full 0.8 ns.
     - serious
     - A designed skew only within what the tree leaves, with the recovery
       budget derived again. The plan ("SRAM hold") finds that too small to
       remove a delay cell, and keeps the delay cells with the reason.
     - run rel-2.0 (hold and delay cells counted)
   * - D3
     - Spare cells in the RTL would stop the bench from building, since it
       compiles every RTL file with no kit cell models. A spare flip-flop held
       against repair on the clock would stop the tree builder, and one off
       the chains would fail the scan check.
     - serious
     - The layout inserts the spare cells after the first placement, with
       every input tied, the clock and reset too, so none is a clock sink or a
       scan cell. The scan check names the spare flip-flops apart.
     - scan-shift and test-scan-spare, sign-off's clocks check
   * - D4
     - At 1.6 to 1 the die is W by W / 1.6. The partition's width was taken to
       be pinned by the FIFO macro's 702.83 um, so a shorter partition only
       enlarges the strip. And if the cuts brought the block under 78,000
       cells, the nearest depth could lie above 16, where the rewrite queue's
       rule was not derived.
     - serious
     - The die shrinks only with a narrower partition, studied at placement
       with the FIFOs turned, and chosen with its reasons. LOG_DEPTH is chosen
       within 12 to 16.
     - runs outline and depth-12 to depth-16 (runs/derivative-2.0.rst)
   * - D5
     - Removal was to hold "against the clock insertion", while the
       requirement says against 5 ns of it, and sign-off times removal on the
       built trees only, which are shorter.
     - serious
     - The plan derives removal against 5 ns again, and an own check times
       the top flat at the fast corner with the partitions' insertion raised
       to 5 ns. It must fail with the synchronizer clocked at the root.
     - removal-5ns, test-removal-5ns
   * - L1
     - In release 1.0 the core reset reached ``u_read_stop.u_reset_sync``
       through 16 repair buffers in series, about 2.3 ns and the partition's
       worst setup path.
     - moderate
     - Reset, scan enable and tie nets are planned trees, built from the first
       placement with every leaf at one depth, and their branch nets are held
       so that repair can only size their buffers.
     - flat-timing, removal-5ns (recovery and removal at every reset pin)
   * - L2
     - The top's worst path of release 1.0 ran from ``u_config.threshold`` to
       ``u_part0/cfg_threshold``, behind buf_1, inv_1 and inv_2 at about 1 ns
       of slew.
     - minor
     - Each configuration register that the partitions read drives a trunk
       buffer and one buffer at each partition.
     - sign-off's electrical and slack checks
   * - L3
     - The top's core_clk tree had 13 levels to a leaf, with chains of single
       buffers, and every tree's leaves drove 3.3 sinks on average.
     - minor
     - The leaves aim at the sign-off's slew limit and drive up to 8 sinks.
       The chains are the tree builder's balance of the top's registers
       against the partitions' insertion, which the paths between them need
       for hold, and stay (the plan, "Clock distribution").
     - clock-report, sign-off's clocks check
   * - L4
     - The partition's north band was placed as a ring with an empty centre,
       because placement packed its 40% of cells to a density of 0.65 where
       the nets pulled.
     - minor
     - The partition is placed at a density of 0.5, and its units spread
       along their nets.
     - run rel-2.0 (picture)
   * - L5
     - The SRAM inputs take delay cells for their 1.03 to 1.09 ns of hold at
       the slow corner.
     - minor
     - No change. Neither a designed skew nor falling-edge launch removes them
       more cheaply (the plan, "SRAM hold").
     - sign-off's slack check (hold at both corners)
   * - L6
     - The kit caps every fanout at 8, so every net of more than 8 loads needs
       a buffer tree, and every flip-flop without a reset needs its reset pin
       tied.
     - minor
     - No change to the limit. The ties are grouped 8 to a cell by place
       instead of one to a few pins, and the data trees stay as repair builds
       them (the plan, "Cells that layout adds").
     - census, sign-off's electrical check
   * - F1
     - With the make includes reordered, the layout rules took the router's
       name before it was set, so every layout step would have run the open
       tool.
     - serious
     - The router's include comes first again. Found before any layout of
       this release was judged.
     - CI's place-part step
   * - F2
     - CI's equivalence step proved the synthesized partition netlist, while
       the README said that it proved the placed one.
     - moderate
     - CI runs the proof on the placed netlist. At LOG_DEPTH 13 it gave no
       answer, on the synthesized netlist too (F7).
     - CI's equiv-part step
   * - F3
     - Repair rebuilt the planned reset trees as it does any net, and strung
       10 of the top's reset buffers in series.
     - moderate
     - The planned trees' branch nets are held against repair.
     - flat-timing (reset release paths)
   * - F4
     - With the partitions' insertion at 5 ns, removal missed by 3.2 ns,
       because the synchronizers took their clock from a leaf of the top's
       tree. A fixed delay cannot close it without breaking recovery at the
       slow corner.
     - serious
     - The synchronizers take their clock from the trunk into the nearest
       partition, late in the tree, and are delayed from there.
     - removal-5ns, test-removal-5ns
   * - F5
     - The scan shift check passed a flip-flop that was on no chain without a
       word.
     - moderate
     - It fails any flip-flop off the chains that is not a spare cell held by
       its ties.
     - test-scan-spare
   * - F6
     - The clock report's bad input named a clock buffer that the new top tree
       does not have, so sign-off could not plant the fault.
     - minor
     - The case names the trunk cells into two partitions.
     - sign-off's faults check (wclk_branch_delayed)
   * - F7
     - At LOG_DEPTH 13 the partition's equivalence job gave no answer: the
       reference reads each 13-entry log ring with a 4-bit index, so indexes
       13 to 15 read x, and the job took each x as a free value that the
       netlist had to match from any start state.
     - moderate
     - The job takes an x of the reference as a don't-care and still compares
       from every start state; it proves the placed and the routed netlist,
       and a netlist with two pins swapped on one gate is found different.
       Mended after the release run.
     - CI's equiv-part and equiv-part-bad steps; make signoff's
       equiv-cqp_part and test-equiv-cqp_part
   * - M1
     - No committed reference of release 2.0 existed, so the ECO's start check
       stopped ``make signoff``, and a reference written in the same run would
       only compare the rebuild with itself.
     - serious
     - The reference was written from the build of the clean release run
       rel-2.0b and committed alone, before any ECO work.
     - the start check (``make eco-start``) in the clean ``make signoff``
   * - M2
     - The router also moves neighbouring wires, and the frozen check alone
       passes a neighbour rerouted on an opened layer.
     - serious
     - Every other net is held as special wiring while the changed nets
       route, and the new routes are spliced into the released DEF. The
       configuration sets goals of 0 on the cell figures and 20 on
       ``nets_rerouted``, the nets that the mapping touches.
     - the 2.1 sign-off's frozen figures and goals
   * - M3
     - The directed case, as an extra bench, counts neither at ``--release``
       nor on netlists, and the locked bench never writes 0x05.
     - serious
     - ``make signoff`` also runs the case on the final netlist
       (``clear-netlist``); survivors in the patch's lines are listed and the
       case is shown to catch them.
     - ``clear-netlist`` in ``make signoff``; the mutant record
   * - M4
     - The 2.1 hand-off left out the stop-restart report that the
       requirements name.
     - moderate
     - The report of the patched tree is one of the views.
     - the ``make eco-handoff`` manifest
   * - M5
     - The tree's functional ECO step deletes a tie left without loads, places
       fill again and repairs, and its level check fails every used spare.
     - serious
     - A metal-only step of its own keeps every tie and fill cell and runs no
       repair; the spare check takes the mapping.
     - the step's log in the clean run; the frozen check
   * - G1
     - With Metal2 as the lowest routing layer, ``spare_6_mux2_1/X`` had no
       access point: the held wires above it shut it in.
     - moderate
     - The router may use Metal1, which the spares' pins need in any case.
     - the metal step's route stage
   * - G2
     - Routed on Metal1 to Metal3, the changed nets config_value[0] and
       ``st_proto_err``, which run on Metal4 and Metal5, lost those wires; the
       router rips up a net whose wires reach above its top layer, even when
       the net keeps its released wires.
     - serious
     - Nets that only gain pins keep their wires, global routes stay on Metal2
       and Metal3, and the detailed router may use up to Metal5. Metal4,
       Metal5, Via3 and Via4 are masks of the release; a step that taps the
       lower wires would spare them (open point).
     - the frozen check holding the layers above Metal5; *Releases*
   * - G3
     - A net that loses a pin kept wires that still reached it, which would
       join the spare's input to its old tie.
     - serious
     - Nets that lose pins, the tie nets and ``u_ingress._1261_``, are routed
       again.
     - the route check of the final stage; sign-off's routing and lvs
   * - G4
     - The special-wire writer refused a held pin patch that is odd in both
       directions (ODB-0465).
     - minor
     - Such a shape is held one unit wider in the scratch session alone; the
       final DEF takes the released wires from the released DEF.
     - the route stage; the frozen check
   * - G5
     - A DEF holds neither the spare marks nor their count, so the level check
       found 385 faults on the ECO's top.
     - moderate
     - The final stage marks the spares again by name and takes the count
       from release 2.0's spare list.
     - the level check of the final stage
   * - G6
     - The README gave release 2.0's global-route overflow at the top as 13
       tracks and the run table 9; 13 is an intermediate pass.
     - minor
     - Both give 9, the router's final count in rel-2.0's log (GRT-9010).
     - README, runs table
   * - G7
     - *Interface* gave the edge of a write's ``st_proto_err`` but not that of
       a pair or unknown beat, which the meetings of the clear depend on.
     - moderate
     - It gives both edges.
     - the clear register's case (``clear-rtl``)

   * - V1
     - The grade's limits scaled the PHY and buffer-manager budgets with the
       period. A symbol could then reach the write PHY 12.0 ns after the wclk
       edge where it needs it by 10.9 ns, and read-back data would be taken
       as settled at 10.0 ns while it may change until 11.4 ns.
     - serious
     - The port budgets stay the customer's times, as at 140 MHz.
     - the sign-off's slack and sdc checks on ``cqp_top-g160``
   * - V2
     - The locked stop-restart script runs the bench at 7.14 ns whatever the
       make variable says, so a 7.14 ns report would be handed off as the
       160 MHz result.
     - serious
     - ``scripts/stop_restart_period.py`` runs the seeds at 6.25 ns, and each
       report states its core period.
     - ``stop-restart-grade`` in ``make signoff``, and the hand-off manifest
   * - V3
     - To measure throughput at a ratio no easier than 3.2, the sign-off's
       bench runs core_clk at 7.14 ns, and the power check would then fail
       the grade, which signs core_clk off at 6.25 ns.
     - serious
     - The grade's ``[power] workload`` runs core_clk at 6.25 ns. The
       throughput figures come from the bench's own run.
     - the power check of both grade configurations
   * - V4
     - Both grades judge one partition GDS, and a top takes the newest
       partition report, so the grade's top could pass on the 140 MHz
       partition run.
     - serious
     - Each top names its own grade's partition report, and each grade's
       partition runs before its top.
     - the levels check of each top
   * - V5
     - The work order took SRAM access times from the first cell of the
       Liberty table without derate and overstated the read margin by about
       half, and gave an earlier macro clock a hold cost where the cost is
       setup at the macro inputs.
     - serious
     - Derated access times at a realistic slew, a 0.2 ns skew budget for
       each read pair, and the setup cost counted (plan, "SRAM read paths").
     - ``make sram-reads`` and the plan's table of read paths
   * - H1
     - The first layout at 6.25 ns left 52 pins over the new 1.0 ns
       transition limit. A reset tree's leaf held the frame timer's flops
       and two partitions' ``wclk_rst_n`` pins 1.8 mm apart (1.83 ns).
     - serious
     - A tree's leaf groups, and tie groups, keep their loads within 200 um.
     - the electrical check of ``cqp_top-g160``
   * - H2
     - Case analysis holds ``scan_en`` and ``scan_mode`` constant in the flow,
       so the timer gave their nets no transition and repair left them over
       the partition pins' 0.85 ns limit, while the sign-off judges them.
     - serious
     - The top's repair and its count of what is left run with both freed.
     - the electrical check of ``cqp_top-g160``
   * - H3
     - The sign-off's extraction reads long nets up to 11% slower than the
       router's, so nets that the flow saw under 1.0 ns failed.
     - moderate
     - The top's flow holds every net to 0.85 ns.
     - the electrical check of both top configurations
   * - H4
     - Freeing the reset trees for repair let it string buffers in series
       (14 cells to the top's registers), and with 5 ns of partition
       insertion the core reset's recovery at the top missed by 0.181 ns.
     - serious
     - The reset trees stay held. Only the scan enable branches and the
       trunks to the partitions' pins are freed once the clock trees stand.
     - ``make removal-5ns``
   * - H5
     - A tie group spanned the strip from the rewrite queue to the bitmap and
       reached 0.41 ns at the fast corner, where the SRAM pins allow 0.38 ns.
     - moderate
     - Tie groups keep their loads within 200 um (as H1).
     - the electrical check at the fast corner
   * - H6
     - Scan shift times the south symbols from the mean clock arrival, and
       three ``ws_sym`` outputs missed output hold by 19 ps at the fast
       corner; the flow repaired hold in function only.
     - moderate
     - Hold is also repaired in shift at global route.
     - the slack check of both top configurations
   * - H7
     - The top's layout step read the partition views of ``build/`` whatever
       the build folder, so a layout in another folder could use another
       partition's abstract.
     - moderate
     - The layout step passes its own build's partition views.
     - no test of its own; the release run builds in ``build/`` alone
   * - H8
     - The hand-off SDCs are written by the flow's session, which now holds
       every net to 0.85 ns, and would have carried that in place of 1.0 ns.
     - moderate
     - The hand-off step drops the flow's own transition before it writes.
     - read in the hand-off SDCs of run rel-3.0 (``set_max_transition 1.0``);
       no test of its own
   * - W1
     - All eight slots fetching, answers 2 core cycles after each request, and
       a 77-cycle write stop while 5 answers of the last set are still to come.
       The cut sets are placed again while the old answers are still being
       dropped, and 18 requests are unanswered at once, also with a buffer
       manager that answers 140 cycles late, past the 16 that it holds.
     - serious
     - The placement engine starts a set, new or cut, only while at most 8
       answers are owed, so a set's 8 requests never take them past 16
       (plan, the write flush).
     - ``one_stop``, ``one_stop_slow`` and ``late_answers`` of the
       answers-owed bench
   * - W2
     - Stops of 50 cycles in a row, each 20 to 80 cycles after
       ``st_wclk_up`` rises, with slots 0 and 1 fetching. About 4 answers more
       are owed after each stop, and the 7-bit discard count wraps (at the
       57th stop in the bench's seed 1): ``st_proto_err`` rises on a correct
       stream, answers are steered to the wrong requests, and a CQ is written
       with another CQ's payload.
     - serious
     - As W1, which bounds the discard count at 16, and the count has 5 bits.
     - ``stops_in_row`` of the answers-owed bench (64 stops)
   * - W3
     - The partition's grid had no Metal5 straps, where the specification
       puts it on Metal5 and TopMetal1, and the floorplan check read only the
       supply pin layer.
     - moderate
     - Metal5 straps over the bands and the columns (plan, "Routing and
       power"), and a floorplan rule that requires them.
     - ``check-floorplan-cqp_part`` and ``test-check-floorplan-grid``
   * - W4
     - Setup repair after the partition's clock trees took an input port's
       buffer out and joined the port to two gates.
     - moderate
     - Each port's own buffer is dont_touch from placement on.
     - the electrical check of both partition configurations
   * - W5
     - The delay of the core reset synchronizer's clock was set by every path
       from it, the scan chain's hop into the next scan input included, which
       took 15 buffers and made the synchronizer the latest core_clk sink:
       0.731 ns of skew at 160 MHz against 0.7 ns.
     - moderate
     - The delay serves the release alone, and keeps the synchronizer's edge
       no earlier than the top's other registers of its clock (plan, "Core
       reset release").
     - ``make clock-report`` at both grades
   * - W6
     - A 1.75 mm branch of ``scan_mode`` on an inverter of size 4 read
       0.70 ns of transition in the flow and 1.18 ns at the sign-off.
     - moderate
     - No wire of the top runs over 1.5 mm between repeaters.
     - the electrical check of both top configurations
