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

This is **release 2.0** (doc/release.rst), the block's first derivative: both
levels laid out again from the RTL at the planned size, with release 1.2's
bench held as it was. The RTL is release 1.2's, folded into the tree, with
LOG_DEPTH set to 13 by the plan's sizing rule. The layout's overhead was
counted by stage and class and cut at its causes (tie cells grouped, planned
buffer trees for the resets and the scan enable, configuration driven per
partition, fuller clock leaves, strong partition outputs), the reset
synchronizers take their clock late in the tree so that removal holds against
5 ns of partition insertion, both levels carry spare cells for metal-only
ECOs, and the partition's FIFOs stand turned in one row, which lets the
partition narrow to 750 um and the die shrink by 3.8%.

In the release run rel-2.0b (runs/rel-2.0b.rst), one `make signoff` in a
clean checkout of commit e317730 with an empty build folder rebuilt both levels
and gave **SIGNOFF PASS** on `signoff/cqp_part.toml` (31 checks) and
`signoff/cqp_top.toml` (32 checks), and every own check, the stricter antenna
deck, the stop-restart seeds, `set_wrap` and its probes, the bench at LOG_DEPTH
12, 16 and 24, the equivalence proof of the partition's routed netlist and its
bad input, the mutant proofs and the hand-off passed. `signoff run --release`
then gave SIGNOFF PASS on both levels. signoff/pending is empty. Its layouts
equal those of the first release run, rel-2.0 at commit f405291, byte for
byte; rel-2.0b adds the partition's equivalence proof, which gave no answer at
LOG_DEPTH 13 in rel-2.0's CI and was mended ("Equivalence of the partition"
below).

## Targets and results

Figures are from the release run rel-2.0 at commit f405291 (runs/rel-2.0.rst):
the sign-off command on each level, `make own-checks` and `make
stop-restart`. Run rel-2.0b at commit e317730, which signs the release off,
gave the same layouts byte for byte. Release 1.2's are in doc/release.rst.

| Target | Limit | Measured |
|---|---|---|
| core_clk 140 MHz, setup at slow with OCV | slack >= 0 | partition +1.354 ns, top +1.019 ns, flat +1.078 ns |
| hold at fast | slack >= 0 | partition +0.032 ns, top +0.083 ns, flat +0.048 ns |
| recovery and removal, both corners | slack >= 0 | recovery +2.882 ns (slow), removal +0.298 ns (fast), flat |
| core reset release | one 7.14 ns cycle | reaches every core flop of the top and the four partitions, recovery +2.966 ns, a tree of 2.9 ns |
| removal against 5 ns of insertion | slack >= 0 at fast | core_clk +0.570 ns, wclk +0.611 ns (`make removal-5ns`) |
| insertion core_clk, wclk (slow) | 5.1 ns | 1.884 ns, 1.783 ns |
| insertion rclk (slow) | 3.0 ns (plan 1.8) | 1.006 ns |
| skew core_clk, wclk, rclk (slow) | 0.8, 0.8, 0.6 ns | 0.571, 0.467, 0.142 ns |
| static IR drop | 2% partition, 1% top | 0.054%, 0.103%, ideal supplies at the straps |
| sustained write | 1000 per mille | 1000 |
| ingress busy | at most 625 per mille | 592 |
| result to bitmap | 8 core cycles | 3 core cycles after the pop |
| stop-restart simulation | every CQ as the model says, back within 16 cycles | 5 of 5 seeds pass |
| partition utilization at placement | 56% | 55.8% |
| outline | 1.6 to 1, at most 1.30 and 6.23 mm2 | 750 x 1,648.08 um (1.236 mm2), 3,080 x 1,925 um (5.929 mm2); release 1.2: 765 x 1,693.44 um (1.296 mm2), 3,140 x 1,962.5 um (6.162 mm2) |
| global routing | no overflow | partition 5, top 13 single tracks on edges with free tracks, routed with no DRC fault |
| cells | about 78,000 placed | 74,254 placed (13,429 a partition, 20,538 top) at LOG_DEPTH 13, with 822 spare cells and 297 ties apart |
| coverage | 90% lines and branches | partition 98.8%, 98.6%; top 99.4%, 99.2% |
| mutants | 26 of 30, 14 of 20 | partition 28, 20; top 28, 19 |
| power (workload, estimate) | - | 48.1 mW for the block (release 1.2: 52.5), 8.26 mW a partition (9.24) |

Flat timing, the clock report and the removal check are `make flat-timing`,
`make clock-report` and `make removal-5ns` on the routed databases. The plan
("Sizing", "Cells that layout adds") explains the cell count and why the block
lies 4.8% under its planned size.

## Documents

- doc/plan.rst: the plan, which is the specification, with the floorplan,
  clocking, the cells that layout adds and the derivation of the sizes and
  budgets.
- doc/interface.rst: ports, formats, registers, collisions, resets and the
  return windows, enough to verify from.
- doc/verification.rst, doc/models.rst: the test plan and the protocol models.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- doc/release.rst: what releases 1.0 to 2.0 hold and their open items.
- runs/: the table of runs and the records of those that decided something.
- tools/README.rst: the synthesis, layout, simulation and equivalence
  programs, their versions and the step each one runs.

## Building and testing

The machine needs the `signoff` command, which is the project's sign-off, the
four design programs named in tools/README.rst, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/`
holds every result and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the bench with coverage and mutants, the unit
testbench of the residency pipeline, synthesis and placement of the partition
with the floorplan check, the cell count's own test, the equivalence proof of
the placed partition netlist and its bad input, synthesis of the top and the
early sign-off of both levels, the equivalence proofs of the mutants in
tests/cases/equiv_mutants, `set_wrap` and its mutant probes, the bench at LOG_DEPTH 12 and 24 and the
aged-entry check on a bench with a fixed distance, and ends with a line
`N passed, N failed` (18 steps, about 18 minutes).

`make signoff` rebuilds both levels from the RTL to GDS with the ECO stage,
runs the sign-off command on each, the project's own checks (`make
own-checks`: flat timing, removal against 5 ns of partition insertion and its
bad input, the clock report, scan shift of both levels with the spare flops
and its bad inputs, the floorplan of both levels and the four-state runs), the
stricter antenna deck on the top's GDS and its bad input, the stop-restart
seeds, `set_wrap` and its probes, the bench at LOG_DEPTH 12, 16 and 24, the
equivalence proof of the partition's routed netlist and its bad input, the
mutant proofs and the hand-off. Every step runs, and the target fails if any
did. The layout steps run at eight threads, a count fixed in the make rule,
since their results repeat exactly only at that count.

Other targets: `make bench` (the thirteen runs), `make unit-residency`,
`make stop-restart` (the stop-restart report), `make model` (the two Murphi
models, outside CI), `make fourstate`, `make census` (each level's cells by
stage and class, in build/census/), `make crossings-LEVEL`, `make depths`,
`make wrap`, `make wrap-probes`, `make antenna-strict-LEVEL`, `make handoff`
(the hand-off views and their manifest in build/handoff/), and for the next
functional ECO on this release (flow/eco.mk) `make eco-tree`,
`make eco-edits-LEVEL`, `make eco-layout-LEVEL` and `make release-reference`.

## Rebuilding a release

Release 2.0 is this tree. Releases 1.0 to 1.2 stay buildable from their
commits, each with its own README:

| Release | Commit | Build |
|---|---|---|
| 1.0 | 87ccd6d | `make signoff` (both levels from the RTL) |
| 1.1 | bd772cb | `make signoff` (release 1.0, then its ECO) |
| 1.2 | 07cc3c1, with the checks added up to dd6ed17 | `make signoff` (releases 1.0 and 1.1, then its ECO) |

At those commits `signoff lock`, and so CI's lock step, now fails on `tb/`,
because the specification's lock holds release 1.2's bench, which those trees
keep as patches in `eco/`. Every other check stands as recorded in
doc/release.rst and runs/.

## Open items

signoff/pending is empty.

### Equivalence of the partition

The project's equivalence proof of the partition's netlist against its RTL
(tools/README.rst) gave no answer (exit 2) at LOG_DEPTH 13 on the placed
netlist in the CI of the first release run, rel-2.0, and on the synthesized
netlist too, where it had proved LOG_DEPTH 16; it stood in signoff/pending as
a known miss. The cause: the reference reads each
13-entry log ring with a 4-bit index, so indexes 13 to 15 read x, and the job
took each x of the reference as a free value that the netlist had to match.
Only a start state that no reset reaches (a ring index above 12) selects those
reads. The job now takes an x of the reference as any value that serves (a
don't-care, as is usual for an equivalence check against RTL) and still
compares from every start state of the netlist. It proves the release's placed
netlist (CI) and its routed netlist (`make signoff`), and the same job finds a
netlist with two pins swapped on one gate of `u_log0` different. The x that it
lets off are these out-of-range reads and the unselected defaults of the verify
units' case logic. The release run rel-2.0b holds both steps; they were first
run on rel-2.0's build (runs/rel-2.0.rst, "After the run").

These points are known and were left, each with its reason in doc/release.rst:

- The partition's abstract carries no antenna values, so the top puts an
  antenna diode beside every partition pin (855); the stricter antenna deck
  judges the whole GDS.
- The SRAM inputs keep their hold delay cells: a designed skew at the macro
  clocks could give about 0.25 ns against the 0.9 ns they need.
- The block's placed cells lie 4.8% under the planned 78,000, since the turned
  FIFOs took 700 cells a partition after LOG_DEPTH was chosen; a deeper log
  would need a wider partition.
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
  reaches select those reads.
- Mutants 107 and 8 are proved equivalent only from a core reset, and 8 also
  only with an edge of core_clk not counted as the reset's clear ends.
- `set_wrap` runs in CI and `make signoff`, not in the sign-off's bench, which
  takes twelve runs.
- IR drop assumes ideal supplies at the straps and power leaves out glitches;
  the three SPEF files of a level hold one extraction.
- Surviving mutants (top 28, 30, 108; partition 2, 12) have their reasons in
  *Verification plan*, "Surviving mutants".
