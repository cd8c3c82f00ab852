# Release 2.1 of the top: the clear register as a metal-only ECO of release 2.0's routed top
include = "signoff/cqp_top.limits.toml"
name = "cqp_top-eco21"
design = "designs/cqp_top_eco21.json"

[vars]
layout = "build/eco/cqp_top/layout"
part_views = "build/cqp_part/views"

# The patched top synthesized again, which the hand-mapped spares must equal
[files]
synth = "build/eco/synth/cqp_top/synth/cqp_top.v"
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

# Directed case of the clear register, written from Interface. It counts for coverage and
# mutants; make signoff also runs it on the final netlist (clear-netlist).
[[extra_bench]]
top = "cqp_clear_tb"
files = ["tb/cqp_tb_pkg.sv", "tb/cqp_tb_buffer_manager.sv", "tb/cqp_tb_write_phy.sv", "tb/cqp_tb_read_phy.sv",
  "tb/cqp_tb_latency.sv", "tests/clear/cqp_clear_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Bad inputs of the project's own checks, each planted in a copy of the project and its build.
# needs lists the large built files that the check reads, which a large build copies only if named.
[[fault]]
name = "hold_cells_plain"
build = "python3 scripts/plant_fault.py master --case tests/cases/flat_timing/plain_hold_cells.txt --netlist build/eco/cqp_top/layout/final.v"
command = "make flat-timing CHECK_NEEDS= CHECK_MODES=func TIMING_CORNERS=fast CHECKS_DIR=build/eco/checks ROUTED_cqp_top=build/eco/cqp_top/layout"
needs = ["build/eco/cqp_top/layout/final.v", "build/eco/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL hold on core_clk"

[[fault]]
name = "wclk_branch_delayed"
build = "python3 scripts/plant_fault.py master --case tests/cases/clock_report/slow_wclk_branch.txt --netlist build/eco/cqp_top/layout/final.v"
command = "make clock-report CHECK_NEEDS= CHECK_MODES=func CLOCK_CORNERS=slow CHECKS_DIR=build/eco/checks ROUTED_cqp_top=build/eco/cqp_top/layout"
needs = ["build/eco/cqp_top/layout/final.v", "build/eco/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL wclk skew"

[[fault]]
name = "synchronizer_at_root"
build = "python3 scripts/plant_fault.py connect --case tests/cases/removal_5ns/root_clocked_synchronizer.txt --netlist build/eco/cqp_top/layout/final.v"
command = "make removal-5ns CHECK_NEEDS= CHECKS_DIR=build/eco/checks ROUTED_cqp_top=build/eco/cqp_top/layout"
needs = ["build/eco/cqp_top/layout/final.v", "build/eco/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL core_clk removal"

# The patch applies to the tree's RTL, and the ECO's patch then goes on top of it
[[fault]]
name = "proto_err_unknown"
patch = "tests/cases/fourstate/proto_err_no_reset.patch"
command = "make eco-fourstate"
says = "unknown control output"

# The ECO against its start, release 2.0's routed top as make rebuilds it. Metal-only: the
# same cells in the same places, fill included, the same clock trees, pins and outline, and
# the layers above Metal5 as released.
[frozen]
start = "build/eco/cqp_top/release/start.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the mapping touches: 7 new nets, 9 nets of release 2.0 that gain or lose a
# pin and 4 spare tie nets that lose loads (runs/eco-2.1.rst)
[[goal]]
figure = "nets_rerouted"
max = 20
