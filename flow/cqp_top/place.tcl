# Top placement: global placement, scan stitching, spare cells, repair, detailed placement
source flow/cqp_top/setup.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Reset, scan enable and tie nets, and the configuration registers that the partitions read,
# are held while placement repairs, and get their planned trees, tie groups and drivers once
# the first placement has put their loads
set planned_nets [planned_fanout_nets $fanout_limit]
hold_planned_nets $planned_nets
set block_nets [block_drive_nets $configuration_registers cqp_part]

# A first placement gives the flops' places for the chains.
# The strip is half full, but the two SRAMs in its middle leave the east-west wires of the
# rewrite queue and the residency unit only the rows under them, so the placer spreads the
# cells near the strip's own density and weighs routing.
global_placement -timing_driven -routability_driven -density $placement_density
release_block_drive_nets $block_nets
set scan_step stitch
source flow/cqp_top/scan.tcl
build_planned_nets $planned_nets $fanout_limit $tree_leaf_buffer $tree_trunk_buffer $group_span
plan_block_drive $block_nets cqp_part $tree_trunk_buffer $block_pin_buffer

global_placement -timing_driven -routability_driven -density $placement_density -incremental

# Spare cells over the north strip, the rows above the partitions that the SRAM keep-outs
# leave: the full rows below the SRAMs, and the stretches beside them
set block [ord::get_db_block]
set part_top [[[$block findInst u_part0] getBBox] yMax]
set bands [spare_bands $part_top]
if {[llength $bands] == 0} {
  error "spare: no rows above the partitions"
}
insert_spare_cells $spare_fraction $spare_mix $spare_tie_fanout $bands
protect_spare_cells

# Every port gets a buffer of its own, as sign-off asks of a port that switches. Those of the
# south ports stand in the rows under the partitions, which open now.
set part_bottom [[[$block findInst u_part0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $part_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
buffer_ports
estimate_parasitics -placement
repair_level_design -cap_margin $load_margin -slew_margin $load_margin -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 2_place
save_stage 2_place
check_level_clean
