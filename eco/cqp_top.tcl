# Top ECO: the routed top of release 1.0, timed and extracted with the patched partition's
# views. Netlist and placement stay frozen unless the new views open a miss.
source flow/cqp_top/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set sdc [env_or SDC constraints/$top.func.sdc]
set dir [layout_dir]

# Extraction of the unchanged wires, then timing against the new partition models
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/start.spef
read_routed_parasitics $dir/start.spef $sdc
report_stage eco_start
set violations [routed_violations $eco_hold_margin]
puts "eco: $violations ends or pins miss with the patched partition's views"

# A miss would be repaired here with every start cell held in place; the new cells are
# then the only ones that the frozen comparison may list
if {$violations > 0} {
  set start_cells [[ord::get_db_block] getInsts]
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
  detailed_placement
  global_route -end_incremental
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  route_and_fill eco $fill_cells
}

write_routed_stage final $sdc
report_stage 6_eco
report_clock_trees 6_eco
puts "eco: [routed_violations $eco_hold_margin] ends or pins left"
check_level_clean
