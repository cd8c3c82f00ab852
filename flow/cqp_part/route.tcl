# Partition routing: global route, repair on its wires, antennas, detailed route and fill
source flow/cqp_part/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
read_constraints_with_trees [env_or SDC constraints/$top.func.sdc]
set dir [layout_dir]

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal2 over the logic bands: the north and south bands across the core, and the columns
# between the pin halos of each facing pair of FIFOs. A region's cut applies on top of its
# layer's own.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set band_cut [expr {1.0 - (1.0 - $band_metal2_adjustment) / (1.0 - [dict get $layer_adjustments Metal2])}]
set fifo_boxes {}
foreach inst [macros_of $fifo_master] {
  set box [$inst getBBox]
  lappend fifo_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set row_y0 [tcl::mathfunc::min {*}[lmap box $fifo_boxes {lindex $box 1}]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $fifo_boxes {lindex $box 3}]]
set band_boxes [list \
  [list $core_x0 [expr {[$core yMin] / double($dbu)}] $core_x1 $row_y0] \
  [list $core_x0 $row_y1 $core_x1 [expr {[$core yMax] / double($dbu)}]]]
set previous_x1 ""
foreach box [lsort -real -index 0 $fifo_boxes] {
  lassign $box x0 y0 x1 y1
  if {$previous_x1 ne "" && $x0 - $previous_x1 > $back_to_back_gap + 2 * $pin_halo} {
    lappend band_boxes [list [expr {$previous_x1 + $pin_halo}] $row_y0 [expr {$x0 - $pin_halo}] $row_y1]
  }
  set previous_x1 $x1
}
foreach box $band_boxes {
  lassign $box band_x0 band_y0 band_x1 band_y1
  puts [format "route: Metal2 cut by %.2f over %.1f to %.1f um, %.1f to %.1f um" $band_cut $band_x0 $band_x1 $band_y0 $band_y1]
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment $band_cut
}
file delete $dir/4_groute.congestion.rpt
global_route -congestion_report_file $dir/4_groute.congestion.rpt -verbose

# Repair on global routes, whose edits are routed again incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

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
