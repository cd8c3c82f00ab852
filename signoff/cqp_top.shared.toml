# Top level with the four hardened partitions: layout, port budgets, memories, crossings and
# bad inputs, the same at both speed grades

# -D layout=FOLDER judges another layout of the top, -D part_views=FOLDER other views of the partition
[vars]
layout = "build/cqp_top/layout"
part_views = "build/cqp_part/views"

[files]
synth = "build/cqp_top/synth/cqp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

[[extra_bench]]
top = "cqp_owed_tb"
files = ["tb/cqp_tb_pkg.sv", "tb/cqp_tb_write_phy.sv", "tb/cqp_tb_read_phy.sv", "tb/cqp_tb_latency.sv",
  "tests/owed/cqp_owed_buffer_manager.sv", "tests/owed/cqp_owed_tb.sv"]
plusargs = ["+case=one_stop", "+case=one_stop_slow", "+case=stops_in_row", "+case=late_answers"]
timescale = "1ns/1ps"

# Bad inputs of the project's own checks, each planted in a copy of the project and its build.
# needs lists the large built files that the check reads, which a large build copies only if named.
[[fault]]
name = "hold_cells_plain"
build = "python3 scripts/plant_fault.py master --case tests/cases/flat_timing/plain_hold_cells.txt --netlist build/cqp_top/layout/final.v"
command = "make flat-timing CHECK_NEEDS= CHECK_MODES=func TIMING_CORNERS=fast"
needs = ["build/cqp_top/layout/final.v", "build/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL hold on core_clk"

[[fault]]
name = "wclk_branch_delayed"
build = "python3 scripts/plant_fault.py master --case tests/cases/clock_report/slow_wclk_branch.txt --netlist build/cqp_top/layout/final.v"
command = "make clock-report CHECK_NEEDS= CHECK_MODES=func CLOCK_CORNERS=slow"
needs = ["build/cqp_top/layout/final.v", "build/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL wclk skew"

[[fault]]
name = "synchronizer_at_root"
build = "python3 scripts/plant_fault.py connect --case tests/cases/removal_5ns/root_clocked_synchronizer.txt --netlist build/cqp_top/layout/final.v"
command = "make removal-5ns CHECK_NEEDS="
needs = ["build/cqp_top/layout/final.v", "build/cqp_top/layout/final.spef", "build/cqp_part/layout/final.v", "build/cqp_part/layout/final.spef"]
says = "FAIL core_clk removal"

[[fault]]
name = "proto_err_unknown"
patch = "tests/cases/fourstate/proto_err_no_reset.patch"
command = "make fourstate"
says = "unknown control output"
