# Top routing: global route and repair, antenna repair, detailed route and fill
source flow/cqp_top/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
set dir [layout_dir]

# Global route
# Metal2 is kept least full because the detailed router slows most where it crowds
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $dir/4_groute.congestion.rpt
global_route -congestion_report_file $dir/4_groute.congestion.rpt -verbose

# Repair on global routes, whose edits are routed again incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_level_design -cap_margin $load_margin -slew_margin $load_margin -max_wire_length $max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Scan shift times the south symbols from the mean clock arrival, where function takes the
# clock pins, so their output hold is repaired in shift too
read_constraints_with_trees constraints/$top.shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
detailed_placement
global_route -end_incremental

# The partition's abstract gives its pins' antenna values, so the repair counts the gates and
# metal inside it, and no diode is placed by rule at its pins
repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_stage 4_groute
save_stage 4_groute

# Detailed route and fill, then the routed stage and its extraction
route_and_fill 5_route $fill_cells
write_routed_stage 5_route [env_or SDC constraints/$top.func.sdc]
report_stage 5_route
report_clock_trees 5_route
check_level_clean
