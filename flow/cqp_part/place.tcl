# Partition placement: global placement, scan stitching, spare cells, repair, detailed placement
source flow/cqp_part/setup.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Reset, scan enable and tie nets are held while placement repairs, and get their planned
# trees and tie groups once the first placement has put their loads
set planned_nets [planned_fanout_nets $fanout_limit]
hold_planned_nets $planned_nets

# A first placement gives the flops' places for the chains
global_placement -timing_driven -density $placement_density
set scan_step stitch
source flow/cqp_part/scan.tcl
build_planned_nets $planned_nets $fanout_limit $tree_leaf_buffer $tree_trunk_buffer

global_placement -timing_driven -density $placement_density -incremental

# The south band's fence has done its work once global placement has put its units there.
# It comes down before any repair, because cells of no group may not stand inside it, and
# the buffers that repair, the clock tree and hold repair add would be pushed north past the FIFOs.
set block [ord::get_db_block]
set south_group [$block findGroup south_flops]
foreach inst [$south_group getInsts] {
  $south_group removeInst $inst
}
odb::dbGroup_destroy $south_group
odb::dbRegion_destroy [$block findRegion south_band]

# Spare cells over the four logic bands, the rows that the FIFO keep-outs leave
set bands [spare_bands [[$block getCoreArea] yMin]]
if {[llength $bands] != 4} {
  error "spare: [llength $bands] logic bands, expected 4"
}
insert_spare_cells $spare_fraction $spare_mix $spare_tie_fanout $bands
protect_spare_cells

# Every port gets a buffer of its own, as sign-off asks of a port that switches. The output
# buffers drive the top's wires to the strip themselves, so the top puts none behind them.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
estimate_parasitics -placement
repair_design

# Setup repair at the trees once took an input's buffer out and joined the port to its loads
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock] || ![string match *buf* [[$inst getMaster] getName]]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 2_place
save_stage 2_place
check_level_clean
