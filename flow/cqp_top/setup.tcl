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
set site_width 0.48
set row_height 3.78
set macro_gap 40.0
set pin_halo 7.56

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Routing and power
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set grid_pin_layer TopMetal2

# Scan chains of the top's own flops: index, clock port
set scan_chains {{0 core_clk} {1 core_clk} {2 wclk}}

read_design $top $macros [list $part_views/cqp_part.lef] [env_or NETLIST build/$top/synth/$top.v] \
  [env_or DATABASE ""] [list $part_views/cqp_part_CORNER.lib]
read_constraints [env_or SDC constraints/$top.func.sdc]
set_thread_count [env_or THREADS 8]
