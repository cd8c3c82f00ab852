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

![Routed top with its four partitions](doc/figures/cqp_top.png)

The routed top, 3,140 by 1,962.5 um: the four partitions along the south edge,
the rewrite queue and the bitmap in the north strip (run top-3).

## Status

The RTL is frozen at commit d759d3d: later RTL changes need a reason from a
report, a review or a failing test, named in the commit message. Both levels
are routed to GDS with no routing or DRC violation and meet setup and hold at
every corner, and every figure below is within its target.

The block is **not signed off**. The partition's whole run of the sign-off
command gives SIGNOFF PASS (run part-2s). The top's whole run does not pass:
its last whole run (top-3s, signoff/reports/cqp_top.txt) ends SIGNOFF OPEN
with every check passed but mutants, which catches 25 of 30 mutants over all
modules, one short of the bar of 26 (signoff/pending and *Verification plan*,
"Surviving mutants"). The stop-restart
simulation passes on every seed (doc/stop_restart_report.rst).

## Targets and results

Figures are from the runs named in the last column; runs/README.rst gives
each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk 140 MHz, setup at slow with OCV | slack >= 0 | partition +0.278 ns, top +0.880 ns, flat +1.220 ns | part-2s, top-3s, flat |
| hold at fast | slack >= 0 | partition +0.068 ns, top +0.078 ns, flat +0.054 ns | part-2s, top-3s, flat |
| wclk and rclk at 44 MHz | slack >= 0 | partition wclk +1.236 ns, rclk +0.376 ns; top wclk +3.04 ns | part-2, top-3 |
| recovery and removal, both corners | slack >= 0 | recovery +1.143 ns (slow), removal +0.292 ns (fast) | flat |
| core reset release | one 7.14 ns cycle | reaches every core flop of the top and the four partitions, recovery +1.143 ns | flat |
| insertion core_clk, wclk | 5.1 ns | 2.22 ns, 1.87 ns (slow) | clock report |
| insertion rclk | 3.0 ns (plan 1.8) | 1.02 ns (slow) | clock report |
| skew core_clk, wclk, rclk | 0.8, 0.8, 0.6 ns | 0.49, 0.44, 0.08 ns | clock report |
| static IR drop | 2% partition, 1% top | 0.056%, 0.115% | part-2s, top-3s |
| sustained write | 1000 per mille | 1000 | bench workload |
| ingress busy | at most 625 per mille | 592 | bench workload |
| stop-restart simulation | every CQ as the model says | 5 of 5 seeds pass | stop_restart |
| partition utilization at placement | 56% | 55.7% | part-2 |
| outline | 1.6 to 1 | 3,140 x 1,962.5 um | top-3 |
| cells | about 78,000 placed | 87,321 placed (16,398 a partition, 21,729 top) | part-2, top-3 |
| coverage | 90% lines and branches | 99.4%, 99.2% | top-3s |
| mutants | 26 of 30, 14 of 20 | partition 28, 18; top 25, 19 (open) | part-2s, top-3s |

Flat timing and the clock report are `make flat-timing` and `make
clock-report` on the routed databases of part-2 and top-3. LOG_DEPTH is 16;
synthesis gives 11,112 cells for the partition and 15,888 for the top, and
doc/plan.rst ("Sizing") explains why the block is corrected to about 87,300
placed cells. IR drop is computed with ideal supplies at each level's top
straps.

## Documents

- doc/plan.rst: the plan, which is the specification, with the floorplan,
  clocking and the derivation of the sizes and budgets.
- doc/interface.rst: ports, formats, registers, collisions and resets, enough
  to verify from.
- doc/verification.rst, doc/models.rst: the test plan and the protocol models.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- runs/: the table of runs and the records of those that decided something.
- tools/README.rst: the synthesis, layout, simulation and equivalence
  programs, their versions and the step each one runs.

## Building and testing

The machine needs the `signoff` command, which is the project's sign-off, the
four design programs named in tools/README.rst, OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the bench, coverage and mutants, synthesis and
placement of the partition with their checks, the floorplan check, the
equivalence proof of the placed netlist, synthesis of the top and the early
sign-off of both levels, and ends with a line `N passed, N failed`.

Other targets: `make bench` (the twelve runs), `make stop-restart` (the
stop-restart report), `make model` (the two Murphi models, outside CI),
`make fourstate`, `make own-checks` (flat timing, clock trees, scan shift, the
floorplan check and the four-state runs) and `make signoff`, which rebuilds
both levels from the RTL to GDS and runs the sign-off command on each and then
the project's own checks.

## Open items

Every item that is not met stands in signoff/pending with its figure.
- `cqp_top:mutants`: 25 of 30 caught over all modules, one short of 26.
  Survivors 13 and 108 change nothing in functional mode but the prover does
  not show it; the others change no behaviour that the specification fixes at
  the ports.
- The residency model proves the forwarding rule at the plan's timing, one
  stage longer than the RTL's (*Protocol models*).
- The bench is built without Verilator's `--assert`, so the RTL's own
  assertions are checked only in runs built with it (*Verification plan*).
- The IR drop figures assume ideal supplies at the straps; no package or bump
  model was given.
