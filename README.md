# CQ rewrite placement unit

This is the codeword-quad (CQ) rewrite placement unit of a 16-channel linear
tape formatter, in IHP SG13G2. For every CQ set it chooses which CQ goes into
each of the 16 channel slots, fetches the CQs from the data-set buffer
manager, frames and writes them on all channels in step, checks what the read
heads return, rewrites each failed CQ on another channel a few sets later, and
releases a data set once all 512 of its CQs have verified. It has two levels:
the channel partition `cqp_part`, hardened once and placed four times, and the
top `cqp_top` with the placement engine, the rewrite queue and the residency
bitmap. Six clocks are mutually asynchronous (core_clk, wclk and rclk0 to
rclk3), and the write and read domains can stop and restart without disturbing
the others. One layout serves two speed grades:

| Grade | core_clk | wclk and rclk, fastest | Write rate | Signed off by |
|---|---|---|---|---|
| 140 MHz (mission) | 7.14 ns | 44 MHz, 22.72 ns | 704 MB/s | release 3.1 under `signoff/cqp_part.toml` and `signoff/cqp_top.toml` |
| 160 MHz | 6.25 ns | 50 MHz, 20 ns | 800 MB/s | release 3.1 under `signoff/cqp_part_g160.toml` and `signoff/cqp_top_g160.toml` |

![Floorplan of the block with its four partitions](doc/figures/floorplan.png)

The block, 3,080 by 1,925 um: the four partitions along the south edge, each
with its four write FIFOs (orange) turned in one row between its north and
south bands, and the north strip of the top's logic with the rewrite queue at
its west end and the bitmap at its east end. Grey is the active area of the
placed cells (release run rel-3.1). doc/figures/cqp_top.png and cqp_part.png
show the routed layouts of release 3.1 (the same run).

## Status

This is **release 3.1** (doc/release.rst), a new layout of release 3.0 for
two repairs. The block now never owes the buffer manager more than the 16
fetch answers that the integration notes give it: after a write stop it
places the cut sets again only as old answers come in, and stops in a row
can no longer wrap the discard count and steer answers to the wrong
requests. The partition's grid has its Metal5 straps, over the bands and
across the columns between the FIFOs, and the floorplan check requires them.
The layout also needed three changes of the flow: each partition port keeps
its own buffer, the reset synchronizers' clocks are delayed for the release
alone and no earlier than the tree, and no wire of the top runs over 1.5 mm
between repeaters. An extra bench (tests/owed) holds the block to 16 answers
owed in four cases of stops and late answers.

In the release run rel-3.1 (runs/rel-3.1.rst), one `make signoff` in a clean
checkout of commit 5a57ada with an empty build folder built both levels from
the RTL and gave **SIGNOFF PASS** on all four configurations:
`signoff/cqp_part_g160.toml` and `signoff/cqp_top_g160.toml` at 160 MHz, and
`signoff/cqp_part.toml` and `signoff/cqp_top.toml` at 140 MHz, on the same
GDS. Each top's levels check read its own grade's partition run. The
project's own checks passed at both grades, with the stricter antenna deck,
the bench, `set_wrap`, its probes and the depth range with core_clk at
6.25 ns, the stop-restart seeds at both periods, the clear register's case on
the RTL, its mutants and the routed netlist, the answers-owed bench and its
mutants, the equivalence proofs and the hand-off. `signoff run --release`
then gave SIGNOFF PASS on both 160 MHz configurations. signoff/pending is
empty.

## Targets and results

Figures are from the release run rel-3.1 at commit 5a57ada (runs/rel-3.1.rst):
the sign-off command on each configuration and the project's own checks
(`make own-checks` at 160 MHz, flat timing and the clock report again at
140 MHz, `make sram-reads-signoff` on the sign-off's extraction, the
answers-owed bench).

| Target | Limit | Measured |
|---|---|---|
| core_clk 160 MHz, setup at slow with OCV | slack >= 0 | partition +0.522 ns, top +0.428 ns, flat +0.420 ns |
| core_clk 140 MHz, setup at slow with OCV | slack >= 0 | partition +0.653 ns (the core reset's recovery; setup +1.412 ns), top +1.318 ns, flat +1.310 ns |
| hold at fast | slack >= 0 | partition +0.038 ns, top +0.090 ns, flat +0.030 ns (both grades) |
| recovery and removal, both corners | slack >= 0 | recovery +2.644 ns (slow), removal +0.364 ns (fast), flat at 160 MHz |
| core reset release | one 6.25 ns cycle | reaches every core flop of the top and the four partitions that the core reset drives, recovery +2.705 ns at slow, flat |
| removal against 5 ns of insertion | slack >= 0 at fast | core_clk removal +0.338 ns and recovery +0.901 ns, wclk removal +0.474 ns (`make removal-5ns`) |
| SRAM reads at 160 MHz | slack >= 0, pair skew within 0.2 ns | bitmap +0.549 ns, rewrite queue +0.404 ns, write FIFO +12.887 ns; every register clocked 0.16 to 0.24 ns after its macro |
| transition | 1.0 ns on every net (SRAM pins 0.595 ns slow, 0.38 ns fast) | met in every mode and corner (sign-off's electrical check at both grades) |
| insertion core_clk, wclk (slow) | 4.4 ns at 160 MHz, 5.1 ns at 140 MHz | 1.947 ns, 1.805 ns |
| insertion rclk (slow) | 2.6 ns at 160 MHz, 3.0 ns at 140 MHz | 1.069 ns |
| skew core_clk, wclk, rclk (slow) | 0.7, 0.7, 0.5 ns at 160 MHz; 0.8, 0.8, 0.6 ns at 140 MHz | 0.564, 0.516, 0.075 ns |
| partition grid | Metal5 and TopMetal1 | Metal5 straps over both bands and both columns (26 and 36), TopMetal1 straps as supply pins (floorplan check) |
| static IR drop | 2% partition, 1% top | 0.098%, 0.096% at 160 MHz, ideal supplies at the straps |
| fetch answers owed | at most 16 (integration notes) | 16 at most in the four cases of the answers-owed bench; 18, and a wrapped discard count at the 57th stop in a row, on release 3.0's RTL |
| sustained write | 1000 per mille | 1000, at 3.18 core cycles a write cycle |
| ingress busy | at most 625 per mille | 592 |
| result to bitmap | 8 core cycles | 3 core cycles after the pop |
| stop-restart simulation | every CQ as the model says, back within 16 cycles | 5 of 5 seeds pass with core_clk at 7.14 ns and at 6.25 ns |
| partition utilization at placement | 56% | 56.1% |
| outline | 1.6 to 1, at most 1.30 and 6.23 mm2 | partition 750 x 1,670.76 um (1.253 mm2), block 3,080 x 1,925 um (5.929 mm2) |
| global routing | no overflow | partition 5, top 10 tracks over the adjusted capacity, on edges with free tracks; routed with no DRC fault |
| cells | about 78,000 placed | 79,292 placed (14,520 a partition, 21,212 top) at LOG_DEPTH 14; 868 spare cells and their 317 ties apart |
| antenna diodes at the top | - | 23 (855 in release 2.0, placed by rule); the stricter antenna deck passes on the top's GDS |
| coverage | 90% lines and branches | partition 98.8%, 98.6%; top 99.5%, 99.4% |
| mutants | 26 of 30, 14 of 20 | partition 28, 20; top 28, 19 |
| power (workload, estimate) | - | 53.8 mW for the block and 9.15 mW a partition at 160 MHz, 49.6 and 8.55 mW at 140 MHz |

The flat timing is `make flat-timing` (`GRADE=140` for 140 MHz) on both routed
levels with the partitions placed four times. The top's sign-off setup
figures end on the rewrite queue's read at both grades. The plan ("Speed grade") has the SRAM read paths,
the clock targets of 160 MHz, the slack at each stage and the log depth, and
runs/closure-3.0.rst how the transition limit was met in release 3.0.

## Documents

- doc/plan.rst: the plan, which is the specification, with the floorplan,
  clocking, the cells that layout adds, the speed grade (SRAM read paths,
  clock targets, the transition limit) and the derivation of the sizes and
  budgets.
- doc/interface.rst: ports, formats, registers, collisions, resets and the
  return windows, enough to verify from, with every time figure at both
  grades.
- doc/verification.rst, doc/models.rst: the test plan and the protocol models.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- doc/release.rst: what releases 1.0 to 3.1 hold and their open items.
- runs/: the table of runs and the records of those that decided something
  (runs/rel-3.1.rst for this release, runs/closure-3.0.rst for release 3.0's
  closure by violation class).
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

It runs the lock comparison, the bench with coverage and mutants, the lock and
design checks of both grades' configurations, the unit testbench of the
residency pipeline, synthesis and placement of the partition with the
floorplan check, the cell count's own test, the equivalence proof of the
placed partition netlist and its bad input, synthesis of the top and the early
sign-off of both levels, the equivalence proofs of the mutants in
tests/cases/equiv_mutants, `set_wrap` and its mutant probes, the bench at
LOG_DEPTH 12 and 24 and the aged-entry check on a bench with a fixed distance,
the clear register's case on the RTL with its four mutants, each of which it
must catch, the floorplan check's bad input of a grid without Metal5 straps,
and the answers-owed bench on the RTL with its five mutants, and ends with a
line `N passed, N failed` (25 steps, about 35 minutes).

`make signoff` builds release 3.1 from the RTL: both levels to GDS at 160 MHz
and the partition's views, then the sign-off command on the four
configurations (each grade's partition before its top, the two grades side by
side), the project's own checks at 160 MHz (`make own-checks`: flat timing,
removal against 5 ns of partition insertion and its bad input, the clock
report, the SRAM read paths and their bad input, scan shift of both levels
with the spare flops and their bad inputs, the floorplan of both levels with
its two bad inputs and the four-state runs), flat timing and the clock report again at 140 MHz, the
cell census, the stricter antenna deck on the top's GDS and its bad input, the
whole bench, `set_wrap`, its probes and the bench at LOG_DEPTH 12, 16 and 24
with core_clk at 6.25 ns, the stop-restart seeds at 7.14 ns and at 6.25 ns,
the clear register's case on the RTL, its mutants and the routed netlist, the
answers-owed bench on the RTL and its mutants, the equivalence proof of the partition's routed netlist and its bad input, the
mutant proofs, the hand-off views (build/handoff/) and the start reference of
the next ECO (flow/release.sha256). Every step runs, and the target fails if
any did. The layout steps run at eight threads, a count fixed in the make
rule, since their results repeat exactly only at that count.

Other targets: `make bench` (the thirteen runs), `make bench-grade`,
`make stop-restart`, `make stop-restart-grade`, `make unit-residency`,
`make model` (the two Murphi models, outside CI), `make fourstate`,
`make census` (each level's cells by stage and class, in build/census/),
`make crossings-LEVEL`, `make depths`, `make depths-grade`, `make wrap`,
`make wrap-probes`, `make sram-reads`, `make sram-reads-placed`,
`make owed-rtl`, `make owed-mutants`, `make test-check-floorplan-grid`,
`make antenna-strict-LEVEL` and `make handoff`. `GRADE=140` on the command
line times a check at the mission's grade. For a metal-only ECO of this
release (flow/eco.mk): `make eco-start`, `make eco-metal` (with `ECO_LEVEL`,
`ECO_MAP` and `ECO_PATCHES`), `make eco-gds-LEVEL`, `make eco-picture`,
`make eco-paths` and `make release-reference`. These ECO steps stay outside
`make signoff` and CI, since release 3.1 is a new layout and needed none of
them. They ran last in release 2.1's form, at commit 5521db1
(runs/eco-2.1.rst).

## Rebuilding a release

Release 3.1 is this tree. Earlier releases stay buildable from their commits,
each with its own README:

| Release | Commit | Build |
|---|---|---|
| 1.0 | 87ccd6d | `make signoff` (both levels from the RTL) |
| 1.1 | bd772cb | `make signoff` (release 1.0, then its ECO) |
| 1.2 | 07cc3c1, with the checks added up to dd6ed17 | `make signoff` (releases 1.0 and 1.1, then its ECO) |
| 2.0 | e317730, with documents up to 6743827 | `make signoff` (both levels from the RTL) |
| 2.1 | 5521db1, with records up to 0ef7db9 | `make signoff` (release 2.0, then its metal-only ECO) |
| 3.0 | c91666b, with records up to 7c0adf8 | `make signoff` (both levels from the RTL) |

At the commits of releases 1.0 to 1.2 `signoff lock`, and so CI's lock step,
now fails on `tb/`, because the specification's lock holds release 1.2's
bench, which those trees keep as patches in `eco/`. At every commit up to
release 2.1 the lock check also fails because the 160 MHz grade's limits
(`signoff/cqp_part_g160.limits.toml` and `signoff/cqp_top_g160.limits.toml`)
are missing there. Every other check stands as recorded in doc/release.rst and
runs/.

## Open items

signoff/pending is empty.

Release 3.1 leaves these points, each with its reason in doc/release.rst:

- No simulation runs wclk or rclk at 50 MHz. The locked bench holds wclk at
  22.72 ns, so the runs with core_clk at 6.25 ns have 3.64 core cycles a write
  cycle, and the grade's 3.2 is covered by the 7.14 ns runs (3.18). The
  grade's power run also counts the write and read domains at 44 MHz.
- The core_clk SRAM reads keep +0.404 ns (rewrite queue) and +0.549 ns (bitmap) at 160 MHz on the sign-off's
  extraction. A faster grade needs reads over two cycles, a pipeline change.
- The partition's setup slack at placement is -0.493 ns, outside the 5% of
  the period by which the plan judges a placement; the clock tree stage
  recovers it (+0.269 ns).
- Global routing ends with 10 tracks over the adjusted capacity at the top and
  5 in the partition, all on edges with free tracks, and both levels route
  with no DRC fault.
- The antenna values in the partition's abstract come from a script of our
  own (gate and diffusion areas from the kit's LEF, all metal connected to the
  pin); the open tool's abstract writer gives none.
- The sign-off's extraction reads long nets slower than the router's, by up to
  11% on most and 69% on one 1.75 mm branch. The top's flow therefore holds
  nets to 0.85 ns and wires to 1.5 mm between repeaters.
- pdngen drops every Metal5 strap that would cross the partition's FIFO row,
  so the straps of the two columns are drawn by a short database loop with
  pdngen's own via; the sign-off's DRC, LVS and grid checks pass on them, and
  only the static drop was analysed.
- The answers-owed bench answers at the full beat rate once its delay has
  passed, its wclk phase at the start does not follow the seed, and its
  mutant runs let the ingress's own assertion fail without stopping. The
  locked bench's reference model requires a set's session to equal the
  register's when the set is written, which is stricter than *Interface*.

Release 2.1's points, where they still apply:

- The clear register's case is an extra bench, which the sign-off judges on
  the RTL alone and not at `--release`; `make signoff` runs it on the routed
  netlist. It assumes that a pair packet with a wrong pair or identity still
  answers the oldest request, and judges a refused open only against bounds.
- A metal-only ECO that joins a new pin to a net on Metal4 or Metal5 changes
  those masks, since the router rips up a net whose wires reach above its top
  layer.

Release 2.0's points stand:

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
- Mutants 107 and 7 (8 in release 2.0's draw) are proved equivalent only from
  a core reset, and 7 also only with an edge of core_clk not counted as the
  reset's clear ends.
- `set_wrap` runs in CI and `make signoff`, not in the sign-off's bench, which
  takes twelve runs.
- IR drop assumes ideal supplies at the straps and power leaves out glitches;
  the three SPEF files of a level hold one extraction.
- Surviving mutants have their reasons in *Verification plan*, "Surviving
  mutants".

Release 2.0's findings on slow edges, antenna values and the log depth are
closed: every net now meets 1.0 ns, the abstract gives antenna values, and
LOG_DEPTH 14 was laid out on the turned floorplan and taken.
