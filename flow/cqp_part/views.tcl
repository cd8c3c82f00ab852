# Views of the routed partition for the top: abstract and one corner's timing model
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir/sdc_$corner

# The model is written from the constraints without their driving cells, which would
# otherwise be counted into every arc of the model
foreach source [glob constraints/cqp_part*.sdc constraints/grade.tcl] {
  set in [open $source]
  set out [open $view_dir/sdc_$corner/[file tail $source] w]
  foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::env(SDC) $view_dir/sdc_$corner/cqp_part.func.sdc

source flow/cqp_part/setup.tcl
read_routed_parasitics [layout_dir]/final.spef $::env(SDC)
write_timing_model -corner $corner -library_name cqp_part_$corner $view_dir/cqp_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cqp_part.lef
}
