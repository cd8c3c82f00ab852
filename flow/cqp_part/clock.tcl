# Partition clock trees, then setup and hold repair against them
source flow/cqp_part/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Trees
# core_clk and wclk start at their north pins, where the top's trunks end at one latency.
# wclk reaches the read ports of the four FIFOs and the formatters in the two columns.
# rclk starts at its south pin, and its flops are held in the south band, which keeps
# its insertion under the 1.8 ns that read-back hold at the die pin allows.
# Leaf clusters are kept small, because the clock pins must see at most 150 ps of slew
# at the typical corner, and the tree is built to a tighter limit at the slow one.
set_cts_config -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -max_slew $clock_leaf_slew
report_cts -out_file [layout_dir]/3_cts.tree.rpt

# Repair against the built trees
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_cts
report_clock_trees 3_cts
save_stage 3_cts
check_spare_cells
