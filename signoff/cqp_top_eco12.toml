# Release 1.2 of the top: the functional ECO on release 1.1's routed top
include = "signoff/cqp_top.limits.toml"
name = "cqp_top-eco12"
design = "designs/cqp_top_eco12.json"

[vars]
layout = "build/eco12/cqp_top/layout"
part_views = "build/eco12/cqp_part/views"

# The patched top synthesized again: the netlist that the ECO's cones come from
[files]
synth = "build/eco12/synth/cqp_top/synth/cqp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqp_top.shift.sdc"]

# Scan shift keeps the functional budgets on the functional ports, counted from the mean
# clock arrival because the PHY pin budgets hold in function only
[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "dr_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ws_*"
modes = ["shift"]
output_ns = [-1.0, 9.1]

[[timing.port]]
name = "rb*"
modes = ["shift"]
input_ns = [2.0, 11.4]

# Scan chains, on the clock of each chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "cqp_part"
lef = "$part_views/cqp_part.lef"
gds = "$part_views/cqp_part.gds"
lib = { slow = "$part_views/cqp_part_slow.lib", typical = "$part_views/cqp_part_typ.lib", fast = "$part_views/cqp_part_fast.lib" }
report = "build/signoff/cqp_part-eco12/report.json"

# Crossings of the top and into the partitions, whose rclk side has its own list
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.completed_gray"]
reason = "Gray count of completed sets, through two flops into core_clk"

[[crossing]]
scheme = "other"
from = ["write_stop", "rst_n"]
to = ["u_write_stop.flag"]
reason = "write_stop and rst_n set the stop flag asynchronously. When they release it the flag already loads 1 through its D input, since the flush clears it only after the synchronized write_stop is low, so the release cannot upset it"

[[crossing]]
scheme = "synchroniser"
from = ["write_stop"]
reason = "asynchronous input, seen by the core through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_write_stop.flag"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_write_stop.u_wclk_reset.stage1", "u_write_stop.u_wclk_reset.stage2"]
modes = ["func"]
reason = "the core reset and the write-domain reset, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_part*.core_rst_n"]
reason = "the synchronized core reset reaches the rclk domain of a partition only through the partition's own rclk reset synchronizer, which the partition's configuration checks"

[[crossing]]
scheme = "other"
from = ["u_write_stop.wclk_clear_n"]
reason = "clear of the write crossings from a core flop. The core pulses it only while the stop flag holds the write domain in reset, so every cleared register already holds its reset value"

[[crossing]]
scheme = "other"
from = ["sig_lost"]
reason = "goes straight to the partitions, whose own configuration checks its stop flag and synchronizer"

# Scan ports stand in the RTL, tied off until the chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Bad inputs of the project's own checks, each planted in a copy of the project and its build.
# needs lists the large built files that the check reads, which a large build copies only if named.
[[fault]]
name = "hold_cells_plain"
build = "python3 scripts/plant_fault.py master --case tests/cases/flat_timing/plain_hold_cells.txt --netlist build/eco12/cqp_top/layout/final.v"
command = "make eco12-flat-timing ECO12_CHECK_ARGS='CHECK_MODES=func TIMING_CORNERS=fast'"
needs = ["build/eco12/cqp_top/layout/final.v", "build/eco12/cqp_top/layout/final.spef", "build/eco12/cqp_part/layout/final.v", "build/eco12/cqp_part/layout/final.spef"]
says = "FAIL hold on core_clk"

[[fault]]
name = "wclk_branch_delayed"
build = "python3 scripts/plant_fault.py master --case tests/cases/clock_report/slow_wclk_branch.txt --netlist build/eco12/cqp_top/layout/final.v"
command = "make eco12-clock-report ECO12_CHECK_ARGS='CHECK_MODES=func CLOCK_CORNERS=slow'"
needs = ["build/eco12/cqp_top/layout/final.v", "build/eco12/cqp_top/layout/final.spef", "build/eco12/cqp_part/layout/final.v", "build/eco12/cqp_part/layout/final.spef"]
says = "FAIL wclk skew"

[[fault]]
name = "proto_err_unknown"
patch = "tests/cases/fourstate/proto_err_no_reset.patch"
command = "make eco12-fourstate"
says = "unknown control output"

# The ECO against its start, release 1.1's routed top. Listed under except:
# - eco_*: the fail arbiter's new cones, from the patched synthesis;
# - st_err_id and st_err_valid: the changed registers, whose D pins now take the new cones;
# - fanout*, load_slew*, max_cap*: the buffers that repair put on the new cones' wide nets, and
#   the start gates (u_fail_arbiter._06*_, rebuffer2267, rebuffer2268) that now hang on them;
# - hold11 to hold23: hold buffers that repair put on paths whose new loads and estimated
#   wires took them under the margin, and the start cells behind them (output5084 and the
#   registers of u_fail_arbiter, u_placement, u_residency, u_rewrite_queue and u_slots);
# - rebuffer2620 to rebuffer2622 and the listed u_fail_arbiter gates: the old enable and
#   write error gates, with the buffers that only they loaded, removed once dead.
# No start cell moved or changed size.
[frozen]
start = "build/eco/cqp_top/layout/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_*",
  "u_fail_arbiter.st_err_id*", "u_fail_arbiter.st_err_valid*",
  "output5084", "rebuffer2267", "rebuffer2268", "u_fail_arbiter._0631_",
  "u_fail_arbiter._0633_", "u_fail_arbiter._0635_", "u_fail_arbiter._0637_",
  "u_fail_arbiter._0639_", "u_fail_arbiter._0641_", "u_fail_arbiter._0644_",
  "u_fail_arbiter._0648_", "u_fail_arbiter._0655_", "u_fail_arbiter._0661_",
  "u_fail_arbiter._0667_", "u_fail_arbiter.enqueue_entry[19]$_DFF_P_",
  "u_fail_arbiter.resolve_slot[2]$_DFF_P_", "u_placement.compare_channel[0]$_DFF_PP0_",
  "u_placement.g_record[1].shift[13][8]$_DFF_P_",
  "u_placement.g_record[1].shift[2][7]$_DFF_P_", "u_placement.g_record[1].shift[8][3]$_DFF_P_",
  "u_residency.s1_id[19]$_DFF_P_", "u_residency.s1_id[27]$_DFF_P_",
  "u_rewrite_queue.closed[23]$_DFF_PP0_", "u_rewrite_queue.queued[5]$_DFF_PP0_",
  "u_rewrite_queue.took$_DFF_PP0_", "u_slots.outstanding[7][6]$_DFF_PP0_",
  "u_slots.outstanding[7][9]$_DFF_PP0_",
  "fanout1", "fanout2", "fanout3", "fanout4", "fanout5", "load_slew6", "max_cap7", "max_cap8",
  "fanout9", "fanout10", "hold11", "hold12", "hold13", "hold14", "hold15", "hold16", "hold17",
  "hold18", "hold19", "hold20", "hold21", "hold22", "hold23",
  "rebuffer2620", "rebuffer2621", "rebuffer2622", "u_fail_arbiter._0591_",
  "u_fail_arbiter._0592_", "u_fail_arbiter._0595_", "u_fail_arbiter._0596_",
  "u_fail_arbiter._0597_", "u_fail_arbiter._0598_", "u_fail_arbiter._0599_",
  "u_fail_arbiter._0600_", "u_fail_arbiter._0601_", "u_fail_arbiter._0602_",
  "u_fail_arbiter._0603_", "u_fail_arbiter._0604_", "u_fail_arbiter._0605_",
  "u_fail_arbiter._0606_", "u_fail_arbiter._0607_", "u_fail_arbiter._0608_",
  "u_fail_arbiter._0609_", "u_fail_arbiter._0610_", "u_fail_arbiter._0611_",
  "u_fail_arbiter._0612_", "u_fail_arbiter._0613_", "u_fail_arbiter._0614_",
  "u_fail_arbiter._0617_", "u_fail_arbiter._0618_", "u_fail_arbiter._0619_",
  "u_fail_arbiter._0620_", "u_fail_arbiter._0621_", "u_fail_arbiter._0622_",
  "u_fail_arbiter._0623_", "u_fail_arbiter._0624_", "u_fail_arbiter._0625_",
  "u_fail_arbiter._0626_", "u_fail_arbiter._0627_", "u_fail_arbiter._0628_",
]
reason = "the functional ECO of the fail arbiter: the new cones eco_*, the gates that they left without loads, and the buffers that repair added on the new nets"

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
