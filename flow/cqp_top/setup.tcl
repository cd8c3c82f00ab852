# Top level: settings of every layout step and the design read
source flow/lib/common.tcl

set top cqp_top
set queue_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bitmap_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macros [list $queue_master $bitmap_master]
set part_views [env_or PART_VIEWS build/cqp_part/views]

# Floorplan
set aspect_ratio 1.6
set edge_margin 10.0
set part_gap 20.0
set port_rows 3
set site_width 0.48
set row_height 3.78
set pin_halo 7.56
set placement_density 0.55

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Routing and power
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set grid_pin_layer TopMetal2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Planned fan-out: reset, scan enable and tie nets, at the kit's fanout limit of 8
set fanout_limit 8
set tree_leaf_buffer sg13g2_buf_2
set tree_trunk_buffer sg13g2_buf_8

# The loads of a tie cell or of a tree's leaf lie within 200 um. A tie group that spanned
# the strip from the rewrite queue to the bitmap reached 0.41 ns at the fast corner, where
# the SRAM pins' limit is 0.38 ns, and a reset leaf that held frame timer flops and two
# partitions' pins reached 1.8 ns.
set group_span 200

# The configuration registers that every partition reads, with one buffer at each partition
set configuration_registers u_config.*
set block_pin_buffer sg13g2_buf_4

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

# Reset synchronizers clocked from a partition's clock pin and delayed until their release
# meets removal at the fast corner: clock pins, the stage that launches the release, and
# the partition's clock port
set late_synchronizers {
  {u_core_reset.stage*/CLK u_core_reset.stage2* core_clk}
  {u_write_stop.u_wclk_reset.stage*/CLK u_write_stop.u_wclk_reset.stage2* wclk}
}
set delay_buffer sg13g2_buf_2
set removal_margin 0.1

# The partitions' outputs and the scan enable branches drive long nets across the strip, and
# the sign-off's extraction reads their transitions up to 11% above the router's. Repairs keep
# 10% of each limit in hand, and the flow holds every net to 0.85 ns where the constraints
# give 1.0 ns, so that the routed ECO round also finds those nets.
set load_margin 10
set flow_max_transition 0.85

# No wire runs longer than 1.5 mm between repeaters. A 1.75 mm branch of scan_mode on an
# inverter of size 4 read 0.70 ns here and 1.18 ns at the sign-off.
set max_wire_length 1500

# The sign-off judges the nets of the scan ports in every mode, though case analysis holds
# them constant, so the flow times those ports free and repairs their nets
set free_case_ports {scan_en 0 scan_mode 0}

# Routing capacity and fill
# Metal3 and Metal5 carry every east-west wire of the strip, which is 242 um high, so Metal3
# keeps three quarters of its tracks. Metal2 keeps half, for the cells' pins.
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan chains of the top's own flops: index, clock port
set scan_chains {{0 core_clk} {1 core_clk} {2 wclk}}

read_design $top $macros [list $part_views/cqp_part.lef] [env_or NETLIST build/$top/synth/$top.v] \
  [env_or DATABASE ""] [list $part_views/cqp_part_CORNER.lib]
read_constraints [env_or SDC constraints/$top.func.sdc]
set_thread_count [env_or THREADS 8]
