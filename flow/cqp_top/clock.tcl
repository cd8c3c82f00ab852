# Top clock trees, late reset synchronizer clocks, then setup and hold repair
source flow/cqp_top/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Trees
# The trunks of core_clk and wclk run from the north pins along the strip to the partitions'
# north pins. The partitions' models give the insertion behind those pins, so the tree
# balances their registers against the top's own and the four pins come out at one latency.
# Each rclk runs a few microns from its die pin to its partition's south pin, and its one
# buffer stands in the rows under the partition.
set_cts_config -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -max_slew $clock_leaf_slew
report_cts -out_file [layout_dir]/3_cts.tree.rpt

read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]

# Reset synchronizers
# The core reset leaves one synchronizer for every core register of the top and the four
# partitions. Its clock is taken from the trunk's net into the nearest partition's clock
# pin, late in the tree, so that the release moves with the insertion into the partitions,
# and delayed where needed, so that it reaches the latest partition register after that
# register's clock edge at the fast corner and takes its own edge with the top's registers.
# The write domain's synchronizer is treated alike.
foreach synchronizer $late_synchronizers {
  lassign $synchronizer clock_pins launch_cells port
  clock_from_block_pin $clock_pins cqp_part $port
  delay_synchronizer_clock $clock_pins $launch_cells $port $delay_buffer $removal_margin
}
detailed_placement

# Repair against the built trees
source flow/lib/trees.tcl
release_planned_trees
estimate_parasitics -placement
repair_level_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_cts
report_clock_trees 3_cts
save_stage 3_cts
check_spare_cells
