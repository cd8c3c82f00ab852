# CQ rewrite placement unit

This is the codeword-quad (CQ) rewrite placement unit of a 16-channel linear
tape formatter, in IHP SG13G2 at a 140 MHz core clock. For every CQ set it
chooses which CQ goes into each of the 16 channel slots, fetches the CQs from
the data-set buffer manager, frames and writes them on all channels in step,
checks what the read heads return, rewrites each failed CQ on another channel
a few sets later, and releases a data set once all 512 of its CQs have
verified. It has two levels: the channel partition `cqp_part`, hardened once
and placed four times, and the top `cqp_top` with the placement engine, the
rewrite queue and the residency bitmap. Six clocks are mutually asynchronous
(core_clk, wclk and rclk0 to rclk3), and the write and read domains can stop
and restart without disturbing the others.

![Floorplan of the block with its four partitions](doc/figures/floorplan.png)

The block, 3,080 by 1,925 um: the four partitions along the south edge, each
with its four write FIFOs (orange) turned in one row between its north and
south bands, and the north strip of the top's logic with the rewrite queue at
its west end and the bitmap at its east end. Grey is the active area of the
placed cells (release run rel-2.0). doc/figures/cqp_top.png and cqp_part.png
show the routed layouts of release 2.0.

## Status

This is **release 2.1** (doc/release.rst), a metal-only ECO of release 2.0's
routed top. It adds one write-only register, `clear` at 0x05, with which the
buffer manager clears `st_proto_err` after a protocol error and goes on
without `rst_n` (doc/interface.rst, "Configuration registers"). Seven spare
cells of the top carry it, wired by hand (eco/clear-2.1.map); every cell of
release 2.0 stands where it stood, fill and ties included, and the partition
is release 2.0's. The masks that change are Metal1 to Metal5 and Via1 to
Via4; TopVia1, TopMetal1, TopVia2, TopMetal2 and the grid are as released.
doc/figures/cqp_top_eco21.png shows the ECO's area with the changed nets'
wires alone.

The tree's `rtl/`, `tb/` and layout scripts are release 2.0's, so that make
rebuilds its databases and holds them to the committed start reference
(flow/release.sha256). The change is a patch (eco/rtl-2.1-clear.patch) that
make applies to a copy, and flow/metal_eco.tcl is the metal-only layout step.

In the release run rel-2.1 (runs/rel-2.1.rst), one `make signoff` in a clean
checkout of commit 5521db1 with an empty build folder rebuilt release 2.0, found
it equal to the start reference, made the ECO and gave **SIGNOFF PASS** on
`signoff/cqp_part.toml` (31 checks) and on release 2.1's top,
`signoff/cqp_top_eco21.toml` (33 checks, with the frozen check: 0 cells added,
removed, moved or resized, 20 nets rerouted, the layers above Metal5 and the
clock trees unchanged). Every own check on release 2.1's top, the stricter
antenna deck, the stop-restart seeds, `set_wrap` and its probes and the bench
at LOG_DEPTH 12, 16 and 24 on the patched tree, the clear register's case on
both releases, the equivalence proof of the partition's routed netlist and its
bad input, the mutant proofs and the hand-off passed. `signoff run --release`
on release 2.1's top then gave SIGNOFF PASS. signoff/pending is empty.

## Targets and results

Figures are from the release run rel-2.1 at commit 5521db1 (runs/rel-2.1.rst):
the sign-off command on each level and `make eco-own-checks`, with the new
paths from `make eco-paths` on its sign-off extraction. Rows marked release
2.0 come from rel-2.0b and rel-2.0 (runs/rel-2.0.rst), whose layout the ECO
keeps; release 1.2's are in doc/release.rst.

| Target | Limit | Measured |
|---|---|---|
| core_clk 140 MHz, setup at slow with OCV | slack >= 0 | partition +1.354 ns, top +1.019 ns, flat +1.078 ns |
| hold at fast | slack >= 0 | partition +0.032 ns, top +0.083 ns, flat +0.048 ns |
| paths through the clear register's new nets | slack >= 0 | setup +3.087 ns (slow), hold +0.426 ns (fast), flat on the sign-off's extraction (`make eco-paths`) |
| recovery and removal, both corners | slack >= 0 | recovery +2.882 ns (slow), removal +0.316 ns (fast), flat |
| core reset release | one 7.14 ns cycle | reaches every core flop of the top and the four partitions that the core reset drives, recovery +3.061 ns at slow, flat |
| removal against 5 ns of insertion | slack >= 0 at fast | core_clk +0.564 ns, wclk +0.621 ns (`make removal-5ns` on the ECO's top) |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 20 nets rerouted, the 20 that the mapping touches (sign-off's frozen check) |
| clear register | as *Interface* states | the directed case passes on the patched RTL and on release 2.1's routed netlist, fails on release 2.0's RTL and netlist, and catches 4 of 4 mutants of the patch |
| insertion core_clk, wclk (slow) | 5.1 ns | 1.884 ns, 1.783 ns (release 2.0) |
| insertion rclk (slow) | 3.0 ns (plan 1.8) | 1.006 ns (release 2.0) |
| skew core_clk, wclk, rclk (slow) | 0.8, 0.8, 0.6 ns | 0.571, 0.467, 0.142 ns (release 2.0) |
| static IR drop | 2% partition, 1% top | 0.054%, 0.103%, ideal supplies at the straps |
| sustained write | 1000 per mille | 1000 |
| ingress busy | at most 625 per mille | 592 |
| result to bitmap | 8 core cycles | 3 core cycles after the pop |
| stop-restart simulation | every CQ as the model says, back within 16 cycles | 5 of 5 seeds pass on the patched tree |
| partition utilization at placement | 56% | 55.8% |
| outline | 1.6 to 1, at most 1.30 and 6.23 mm2 | 750 x 1,648.08 um (1.236 mm2), 3,080 x 1,925 um (5.929 mm2) |
| global routing | no overflow | partition 5, top 9 single tracks on edges with free tracks (release 2.0); the ECO's 20 nets 0; routed with no DRC fault |
| cells | about 78,000 placed | 74,254 placed (13,429 a partition, 20,538 top) at LOG_DEPTH 13, with 822 spare cells (7 used at the top) and 297 ties apart |
| coverage | 90% lines and branches | partition 98.8%, 98.6%; top 99.2%, 99.0% |
| mutants | 26 of 30, 14 of 20 | partition 28, 20; top 28, 19 |
| power (workload, estimate) | - | 48.1 mW for the block, 8.26 mW a partition |

Flat timing, the clock report and the removal check are `make flat-timing`,
`make clock-report` and `make removal-5ns` on the routed databases (`make
eco-own-checks` runs them on release 2.1's top). The plan ("Sizing", "Cells
that layout adds") explains the cell count and why the block lies 4.8% under
its planned size. The clock figures are release 2.0's, since the ECO leaves
the trees as they were (the sign-off's frozen check keeps them).

## Documents

- doc/plan.rst: the plan, which is the specification, with the floorplan,
  clocking, the cells that layout adds and the derivation of the sizes and
  budgets.
- doc/interface.rst: ports, formats, registers, collisions, resets and the
  return windows, enough to verify from.
- doc/verification.rst, doc/models.rst: the test plan and the protocol models.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- doc/release.rst: what releases 1.0 to 2.1 hold and their open items.
- runs/: the table of runs and the records of those that decided something
  (runs/eco-2.1.rst for this release's ECO).
- tools/README.rst: the synthesis, layout, simulation and equivalence
  programs, their versions and the step each one runs.

## Building and testing

The machine needs the `signoff` command, which is the project's sign-off, the
four design programs named in tools/README.rst, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/`
holds every result and may be a link to a cache folder. The sign-off's lock
comparison reads the specification's lock beside the checkout.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the bench with coverage and mutants, the unit
testbench of the residency pipeline, synthesis and placement of the partition
with the floorplan check, the cell count's own test, the equivalence proof of
the placed partition netlist and its bad input, synthesis of the top and the
early sign-off of both levels, the equivalence proofs of the mutants in
tests/cases/equiv_mutants, `set_wrap` and its mutant probes, the bench at
LOG_DEPTH 12 and 24 and the aged-entry check on a bench with a fixed distance,
and the clear register's case on the patched RTL and on release 2.0's RTL,
where it must fail, and ends with a line `N passed, N failed` (20 steps,
about 18 minutes).

`make signoff` builds release 2.1 from the RTL: it rebuilds both levels of
release 2.0 to GDS, runs the sign-off command on the partition, checks the
rebuilt release against the start reference, synthesizes the patched top as
the equivalence reference, runs the metal-only ECO of the top and its picture,
and runs the sign-off command on release 2.1's top
(signoff/cqp_top_eco21.toml). It then runs the project's own checks on that
top (`make eco-own-checks`: flat timing, removal against 5 ns of partition
insertion and its bad input, the clock report, scan shift of both levels with
the spare flops and its bad inputs, the floorplan of both levels, the
four-state runs and the partition held to the reference), the stricter antenna
deck on its GDS and its bad input, the stop-restart seeds, `set_wrap` and its
probes and the bench at LOG_DEPTH 12, 16 and 24 on the patched tree, the clear
register's case on the patched RTL, on release 2.0's RTL, on release 2.1's
routed netlist and on release 2.0's, the equivalence proof of the partition's
routed netlist and its bad input, the mutant proofs and the hand-off of
release 2.1 (build/eco/handoff/). Every step runs, and the target fails if any
did. The layout steps run at eight threads, a count fixed in the make rule,
since their results repeat exactly only at that count.

Other targets: `make bench` (the thirteen runs), `make unit-residency`,
`make stop-restart` (the stop-restart report), `make model` (the two Murphi
models, outside CI), `make fourstate`, `make census` (each level's cells by
stage and class, in build/census/), `make crossings-LEVEL`, `make depths`,
`make wrap`, `make wrap-probes`, `make antenna-strict-LEVEL`, `make handoff`
(release 2.0's hand-off views), and for the ECO (flow/eco.mk,
scripts/eco_checks.mk) `make eco-tree`, `make eco-start`, `make
eco-metal-cqp_top`, `make eco-gds-cqp_top`, `make eco-picture-cqp_top`, `make
eco-paths`, `make eco-own-checks`, `make eco-handoff`, `make clear-rtl`,
`make clear-netlist`, `make clear-mutants` and `make release-reference`. The
functional ECO step of earlier releases (`make eco-edits-LEVEL`, `make
eco-layout-LEVEL`) stays for a change that needs new cells.

## Rebuilding a release

Release 2.1 is this tree. Earlier releases stay buildable from their commits,
each with its own README:

| Release | Commit | Build |
|---|---|---|
| 1.0 | 87ccd6d | `make signoff` (both levels from the RTL) |
| 1.1 | bd772cb | `make signoff` (release 1.0, then its ECO) |
| 1.2 | 07cc3c1, with the checks added up to dd6ed17 | `make signoff` (releases 1.0 and 1.1, then its ECO) |
| 2.0 | e317730, with documents up to 6743827 | `make signoff` (both levels from the RTL) |

At the commits of releases 1.0 to 1.2 `signoff lock`, and so CI's lock step,
now fails on `tb/`, because the specification's lock holds release 1.2's
bench, which those trees keep as patches in `eco/`. Every other check stands
as recorded in doc/release.rst and runs/.

## Open items

signoff/pending is empty.

Release 2.1 leaves these points, each with its reason in doc/release.rst:

- Metal4, Metal5, Via3 and Via4 change for the branches of four nets of
  release 2.0 that gain a pin. Two of them run on Metal4 and Metal5, and the
  router rips up a net whose wires reach above its top layer; a step that
  joins a new pin to a net's lower wires would keep those four masks.
- Slow edges, for the next layout: the slowest signal edges are 1.69 ns at the
  top and 1.28 ns in the partition at 140 MHz (slow corner), within the kit's
  2.5 ns, with no transition limit of the design's own. The top's worst setup
  path ends at the enable of `u_rewrite_queue.g_entry[26].u_gate` with a
  0.95 ns edge, from an a21o_1 that drives 150 fF behind three buf_1 fan-out
  buffers. A metal-only ECO changes no cell.
- Log depth, for the next layout: LOG_DEPTH 13 was chosen on the upright
  floorplan, and depth 14 was not laid out on the turned one, where the block
  lies 4.8% under 78,000 placed cells.
- The clear register's case is an extra bench, which the sign-off judges on
  the RTL alone and not at `--release`; `make signoff` runs it on the routed
  netlist. It assumes that a pair packet with a wrong pair or identity still
  answers the oldest request, and judges a refused open only against bounds.
- The metal step's own timing uses the router's extraction; the sign-off
  judges the layout on its own.

Release 2.0's points stand:

- The partition's abstract carries no antenna values, so the top puts an
  antenna diode beside every partition pin (855); the stricter antenna deck
  judges the whole GDS.
- The SRAM inputs keep their hold delay cells: a designed skew at the macro
  clocks could give about 0.25 ns against the 0.9 ns they need.
- Each turned FIFO takes its supply through two TopMetal1 straps of each net;
  only the static drop was analysed.
- `make removal-5ns` raises the insertion of the trunk into each partition,
  which the synchronizers follow; a longer tree inside a partition is judged
  by sign-off on that partition's views, not by this check.
- `reopen_wait` accepts a write error within 300 ns of its slot's close and
  does not drive a command during the clear of a waiting open; the release
  bound's 8 core cycles a fail rest on a reading of the RTL and one probe.
- The partition's equivalence job takes an x of the reference as a
  don't-care, so a netlist may give any value where the RTL reads a log ring
  out of range or leaves a case default unselected; only states that no reset
  reaches select those reads (doc/release.rst, release 2.0).
- Mutants 107 and 8 are proved equivalent only from a core reset, and 8 also
  only with an edge of core_clk not counted as the reset's clear ends.
- `set_wrap` runs in CI and `make signoff`, not in the sign-off's bench, which
  takes twelve runs.
- IR drop assumes ideal supplies at the straps and power leaves out glitches;
  the three SPEF files of a level hold one extraction.
- Surviving mutants (top 28, 30, 108; partition 2, 12) have their reasons in
  *Verification plan*, "Surviving mutants".
