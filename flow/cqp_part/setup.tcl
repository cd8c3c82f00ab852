# Channel partition: settings of every layout step and the design read
source flow/lib/common.tcl

set top cqp_part
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macros [list $fifo_master]

# Floorplan
# The width is set by the die's area balance, not by the turned FIFOs. At 56% a narrower
# partition grows taller while the 1.6 to 1 die grows shorter: at 750 um the top's strip is
# 249 um high and 63% full at placement, at 745 um it would be 223 um high and 71% full.
set die_width 750.0
set site_width 0.48
set row_height 3.78
set target_utilization 0.56
set placement_growth 0.08
set pin_halo 7.56
set back_halo 3.78
set back_to_back_gap 3.78

# Placement density. The logic bands are about 40% full, since the macros take the rest of
# the 56%. At 0.65 the placer packed the north band into clusters around an empty centre;
# at 0.5 its units spread along their nets, with room left for the trees and repair.
set placement_density 0.5

# Units of each band; the rows of the north and south bands follow the area of their units,
# and bands A and B are the columns between the FIFOs of channels 0 and 1, and 2 and 3
set band_units(north) {u_entry.* u_log* u_read_stop.*}
set band_units(a) {u_fifo0.* u_fifo1.* u_formatter0.* u_formatter1.*}
set band_units(b) {u_fifo2.* u_fifo3.* u_formatter2.* u_formatter3.*}
set band_units(south) {u_verify* u_result_fifo.*}

# Pins and their buffers
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set output_buffer sg13g2_buf_4

# Routing and power
set min_routing_layer Metal2
set max_routing_layer Metal5
set grid_pin_layer TopMetal1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Planned fan-out: reset, scan enable and tie nets, at the kit's fanout limit of 8
set fanout_limit 8
set tree_leaf_buffer sg13g2_buf_2
set tree_trunk_buffer sg13g2_buf_8

# Spare cells in groups of one of each master, 1.25% of the standard cells at their insertion,
# which is about 1% once the trees and repair are in
set spare_fraction 0.0125
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_inv_1 sg13g2_inv_4
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_dfrbp_1}
set spare_tie_fanout 8

# Clock trees and repair
# The kit's Liberty caps every fanout at 8, clock nets included, so no leaf cluster is larger.
# The hold margin covers the SRAM inputs, whose hold at the slow corner is near 1.1 ns.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 100.0
set clock_leaf_slew 0.15
set clock_max_sink_slew 0.18
set clock_max_skew 0.3
set hold_margin 0.1

# ECO
# Hold is repaired to a small margin, because the flow's extraction can read fast-corner
# hold some 15 ps better than the sign-off's
set eco_hold_margin 0.03

# Routing capacity and fill
# Metal2 keeps 35% of its tracks over the logic bands and columns, where the detailed router
# needs room at the cells' pins. The pin halos hold no cells and carry the wires to the
# macro pins, so there it keeps 85%, as Metal4 does.
set layer_adjustments {Metal2 0.15 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set band_metal2_adjustment 0.65
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan chains: index, clock port
set scan_chains {{0 core_clk} {1 core_clk} {2 core_clk} {3 core_clk} {4 wclk} {5 rclk}}

read_design $top $macros {} [env_or NETLIST build/$top/synth/$top.v] [env_or DATABASE ""]
read_constraints [env_or SDC constraints/$top.func.sdc]
set_thread_count [env_or THREADS 8]
