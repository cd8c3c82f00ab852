# Channel partition: layout, port budgets, memories, crossings and bad inputs, the same at both speed grades

# -D layout=FOLDER judges another layout of the partition
[vars]
layout = "build/cqp_part/layout"

[files]
synth = "build/cqp_part/synth/cqp_part.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Port budgets of the partition, taken from the top's as the partition SDC derives them
[[timing.port]]
name = "place_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "beat_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "set_written"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "written_set*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cut"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "wclk_clear_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "pass_grant"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "fail_ready"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "pass_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fail_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "store_ready"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rclk_up"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "frame_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "wclk_rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "fifo_ready"
output_ns = [0.0, 8.0]

[[timing.port]]
name = "ws_sym*"
output_ns = [-1.0, 12.4]
against = "pin"

[[timing.port]]
name = "rb_sym*"
input_ns = [1.8, 11.7]
against = "pin"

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

# The top's memories, which the top's bench around this partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Crossings between core_clk, wclk and rclk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.cq_count_gray", "u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray counts of the CQs in each write FIFO and of the result FIFO pointers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry*"]
reason = "result FIFO words, written ahead of the write pointer and read only behind its synchronized copy"

[[crossing]]
scheme = "other"
from = ["sig_lost"]
to = ["u_read_stop.stop_flag"]
reason = "sig_lost sets the stop flag asynchronously. When it falls the flag already loads 1 through its D input, since the flush clears it only after the synchronized sig_lost is low, so the release cannot upset it"

[[crossing]]
scheme = "synchroniser"
from = ["sig_lost"]
reason = "asynchronous input, seen by the core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_stop.rclk_running"]
reason = "the read clock domain's running flag, seen by the core through two flops before rclk_up may rise"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_read_stop.stop_flag"]
to = ["u_read_stop.u_reset_sync.stage1", "u_read_stop.u_reset_sync.stage2"]
modes = ["func"]
reason = "the rclk reset is the core reset or the stop flag, released through the rclk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["wclk_clear_n", "u_read_stop.clear_q"]
reason = "clears of the crossing registers from core flops. The core pulses them only while the stop flag holds the far domain in reset, so every cleared register already holds its reset value"

# Scan ports stand in the RTL, tied off until the chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Bad inputs of the project's own checks, each planted in a copy of the project and its build.
# needs lists the large built files that the check reads, which a large build copies only if named.
[[fault]]
name = "scan_chain_reordered"
build = "python3 scripts/plant_fault.py scan --case tests/cases/scan_shift/swap_cqp_part.txt --top cqp_part --placed build/cqp_part/layout/2_place.v --netlist build/cqp_part/layout/final.v --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
command = "make scan-shift-cqp_part CHECK_NEEDS="
needs = ["build/cqp_part/layout/2_place.v", "build/cqp_part/layout/final.v"]
says = "FAIL chain 2 "

[[fault]]
name = "floorplan_broken"
build = "cp tests/cases/check_floorplan/bad_part.def build/cqp_part/layout/2_place.def"
command = "make -o build/cqp_part/layout/2_place.done check-floorplan-cqp_part"
needs = ["build/cqp_part/layout/2_place.def"]
says = "FAIL  FIFO 1 orientation"
