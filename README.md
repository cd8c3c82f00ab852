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

The block, 3,140 by 1,962.5 um: the four partitions along the south edge,
each with its four write FIFOs (orange) in a column between logic bands, and
the north strip of the top's logic with the rewrite queue at its west end and
the bitmap at its east end. Grey is the active area of the placed cells
(release run rel-1.0). doc/figures/cqp_top.png and cqp_part.png show the
routed layouts of release 1.0, cqp_part_eco.png the partition of release 1.1
(run eco-1.1, `make eco-picture-cqp_part`), and cqp_top_eco12.png the top of
release 1.2 (run eco-1.2, `make eco12-picture-cqp_top`).

## Status

This is **release 1.2** (doc/release.rst), a functional ECO of the top on the
routed databases of release 1.1, signed off at commit 07cc3c1 (run rel-1.2b).
The fail arbiter now reports a write error (`st_err_valid`, `st_err_id`) only
for a fail whose slot is open and whose generation is current, as *Interface*
("Results, fails and the bitmap") drops every other fail; release 1.1 reported
a third failure of a slot that had just been closed, so that a buffer manager
closed it again while its open waited. The bench was made right with it: its
model now follows *Interface* on an open that waits, a directed case
(`reopen_wait`, inside `errors`) drives the collisions, release 1.1's bench
limits are mended, and the bench passes at LOG_DEPTH 12, 16 and 24. The tree's
RTL and layout scripts are still those of release 1.0: make rebuilds release
1.0 and 1.1, checks release 1.1 against `eco/release-1.1.sha256`, carries the
partition over (its RTL is unchanged) and puts the patched top's cones into
release 1.1's routed top: 98 cells added, 37 removed, no start cell moved or
resized.

In the release run rel-1.2b (runs/rel-1.2b.rst), one `make signoff` in a
clean checkout of 07cc3c1 rebuilt releases 1.0, 1.1 and 1.2 and gave
**SIGNOFF PASS** on all six configurations, release 1.2's
`signoff/cqp_part_eco12.toml` (32 checks) and `signoff/cqp_top_eco12.toml`
(33 checks, frozen table 8 of 8) among them, and every own check, the
stop-restart seeds, the bench on release 1.1's RTL, the depth range, the
mutant proofs and the hand-off passed. `signoff run --release` then gave
SIGNOFF PASS on both of release 1.2's configurations. signoff/pending is
empty. Three later commits add checks that `make signoff` now runs; they ran
by themselves on the release run's build after it: the top's
survivor 8 proved equivalent in `make equiv-mutants`, and the stricter
antenna deck on the top's GDS (`make eco12-antenna-strict`, 0 items, and its
bad input).

Releases 1.0 and 1.1 stay buildable and signed off as they were: commits
87ccd6d and bd772cb ("Rebuilding a release" below; doc/release.rst).

## Targets and results

Every figure is from the release run rel-1.0 at commit 87ccd6d: the sign-off
command's whole run on each level, `make own-checks` and `make stop-restart`.
Release 1.1 (run rel-1.1 at commit bd772cb, the same figures as run eco-1.1)
moves only these: partition hold +0.078 ns (the new synchronizer) and setup
+0.396 ns, flat hold +0.074 ns, partition power 9.24 mW, top power 52.50 mW,
mutants partition 28/30 and 20/20, top 28/30 and 18/20. Release 1.2 (run
rel-1.2b at commit 07cc3c1, the same layouts as run eco-1.2) moves the top's setup to +0.646 ns,
on the new cone of `st_err_id`, and adds 61 cells to it. doc/release.rst has
every release's tables.

| Target | Limit | Measured |
|---|---|---|
| core_clk 140 MHz, setup at slow with OCV | slack >= 0 | partition +0.395 ns, top +1.036 ns, flat +1.380 ns |
| hold at fast | slack >= 0 | partition +0.083 ns, top +0.048 ns, flat +0.075 ns |
| recovery and removal, both corners | slack >= 0 | recovery +1.225 ns (slow), removal +0.336 ns (fast), flat |
| core reset release | one 7.14 ns cycle | reaches every core flop of the top and the four partitions, recovery +1.225 ns |
| insertion core_clk, wclk (slow) | 5.1 ns | 2.304 ns, 1.769 ns |
| insertion rclk (slow) | 3.0 ns (plan 1.8) | 1.016 ns |
| skew core_clk, wclk, rclk (slow) | 0.8, 0.8, 0.6 ns | 0.577, 0.453, 0.079 ns |
| static IR drop | 2% partition, 1% top | 0.058%, 0.093%, ideal supplies at the straps |
| sustained write | 1000 per mille | 1000 |
| ingress busy | at most 625 per mille | 592 |
| result to bitmap | 8 core cycles | 3 core cycles after the pop; each release checked at the ports within 3 rclk + 11 core cycles of its last read-back symbol |
| stop-restart simulation | every CQ as the model says, back within 16 cycles | 5 of 5 seeds pass |
| partition utilization at placement | 56% | 55.7% |
| outline | 1.6 to 1, at most 1.30 and 6.23 mm2 | 765 x 1,693.44 um (1.296 mm2), 3,140 x 1,962.5 um (6.162 mm2) |
| global routing | no overflow | partition 0, top 14 single tracks (runs/top-4.rst) |
| cells | about 78,000 placed | 87,282 placed (16,429 a partition, 21,566 top) |
| coverage | 90% lines and branches | partition 98.7%, 98.6%; top 99.4%, 99.2% |
| mutants | 26 of 30, 14 of 20 | partition 28, 19; top 27, 19 |

Flat timing and the clock report are `make flat-timing` and `make
clock-report` on the routed databases. LOG_DEPTH is 16; synthesis gives 11,112
cells for the partition and 15,933 for the top, and the plan ("Sizing")
explains why the block is corrected to about 87,300 placed cells.

## Documents

- doc/plan.rst: the plan, which is the specification, with the floorplan,
  clocking and the derivation of the sizes and budgets.
- doc/interface.rst: ports, formats, registers, collisions, resets and the
  return windows, enough to verify from.
- doc/verification.rst, doc/models.rst: the test plan and the protocol models.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- doc/release.rst: what releases 1.0, 1.1 and 1.2 hold and their open items.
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
with their checks, the floorplan check, the equivalence proof of the placed
netlist, synthesis of the top and the early sign-off of both levels, the
equivalence proofs of the mutants in tests/cases/equiv_mutants, release 1.1's
patched tree and its design check, the patched bench on release 1.0's RTL
(`eco-bench-1.0-catches`), the set-wrap run (`eco-wrap`) and its mutant probe
(`eco-wrap-probes`), then release 1.2's patched tree, the design and bench
checks of its top, its bench on release 1.1's RTL (`eco12-bench-1.1-catches`),
its bench at LOG_DEPTH 12 and 24 (`eco12-depths-short`) and the aged-entry
check on a bench with a fixed distance (`eco12-depths-fixed`), and ends with a
line `N passed, N failed` (22 steps, about 21 minutes).

Other targets: `make bench` (the twelve runs), `make unit-residency`,
`make stop-restart` (the stop-restart report), `make model` (the two Murphi
models, outside CI), `make fourstate`, `make own-checks` (flat timing, clock
trees, scan shift, the floorplan check and the four-state runs),
`make removal-5ns` (removal of the core and write reset releases at the fast
corner with the partitions' clock insertion raised to 5 ns) and its bad input
`make test-removal-5ns` (the core reset synchronizer clocked at the root),
`make crossings-LEVEL`, `make handoff` (the hand-off views and their manifest
in build/handoff/) and `make signoff`. That rebuilds both levels from the RTL to
GDS with the ECO stage, runs the sign-off command on each, the project's own
checks, the stop-restart runs and the hand-off; then release 1.1 (eco/eco.mk,
eco/bench.mk, eco/layout.mk): the start check, both ECO steps, its
configurations, `make eco-own-checks`, its benches and `make eco-handoff`; and
then release 1.2 (eco/eco12.mk): the start check, `make eco12-layout`, its two
configurations, `make eco12-own-checks`, the stricter antenna deck on its
top GDS (`make eco12-antenna-strict`, and `make test-eco12-antenna-strict`,
which must fail on a copy without the antenna diodes), `make
eco12-bench-1.1-catches`, `make eco12-depths`, `make equiv-mutants` and `make
eco12-handoff`. The layout steps run at eight threads, a count fixed in the
make rule, since their results repeat exactly only at that count.

## Rebuilding a release

Each release is rebuilt from this tree, and each ECO first rebuilds its start
and holds it to a committed reference:

| Release | Build | Sign-off configurations |
|---|---|---|
| 1.0 | `make gds-cqp_part views-cqp_part gds-cqp_top` | `signoff/cqp_part.toml`, `signoff/cqp_top.toml` |
| 1.1 | `make eco-start eco-layout` (checks against `eco/release-1.0.sha256`) | `signoff/cqp_part_eco.toml`, `signoff/cqp_top_eco.toml` |
| 1.2 | `make eco12-start eco12-layout` (checks against `eco/release-1.1.sha256`) | `signoff/cqp_part_eco12.toml`, `signoff/cqp_top_eco12.toml` |

The sign-off command runs on the partition's configuration first, since the
top's reads its report. The layouts repeat exactly only when the partition is
built before the top, at eight threads. `make eco12-tree` writes release 1.2's
patched tree, and `make eco12-depths DEPTH_RTL_TREE=FOLDER` runs release 1.2's
bench against another RTL tree at LOG_DEPTH 12, 16 and 24 (doc/release.rst,
"The bench of release 1.2").

## Open items

No item is open in signoff/pending. These points are known and were left,
each with its reason in doc/release.rst:

- `reopen_wait` accepts a write error within 300 ns of its slot's close and
  does not drive a command during the clear of a waiting open; the release
  bound's 8 core cycles a fail rest on a reading of the RTL and one probe.
- Mutants 107 and 8 are proved equivalent only from a core reset, and 8 also
  only with an edge of core_clk not counted as the reset's clear ends (the
  reset is released in step with the clock and its recovery and removal are
  timed).
- `set_wrap` runs in CI and `make eco12-depths`, not in the sign-off's bench,
  which takes twelve runs.
- The top's global routing leaves 14 single tracks beside the strap vias,
  which detailed routing closes.
- IR drop assumes ideal supplies at the straps and power leaves out glitches;
  the three SPEF files of a level hold one extraction.
- Surviving mutants (top 8, 13, 28, 30, 108; partition 2, 12, 99) have their
  reasons in *Verification plan*, "Surviving mutants" and "Mutants 107 and
  8"; `make equiv-mutants` proves 8 (the log match's `compared` never reset)
  equal to its module, but the sign-off's draw still counts it.
