# Top routing: diodes at the partitions, global route and repair, detailed route and fill
source flow/cqp_top/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
set dir [layout_dir]

# Antenna diodes at the partitions' north pins
protect_block_pins cqp_part $antenna_cell
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 is kept least full because the detailed router slows most where it crowds
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/4_groute.congestion.rpt -verbose

# Repair on global routes, whose edits are routed again incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_stage 4_groute
save_stage 4_groute

# Detailed route
detailed_route -output_drc $dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $dir/5_route.antenna.rpt

# Fill takes only the plain fill cells, since the decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $dir/5_route.drc.rpt

# The database and DEF are written before extraction, which would drop the router's patches
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/final.spef
foreach corner [loaded_corners] {
  read_spef -corner $corner $dir/final.spef
}
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
foreach corner [loaded_corners] {
  read_spef -corner $corner $dir/final.spef
}
report_stage 5_route
report_clock_trees 5_route
check_level_clean
