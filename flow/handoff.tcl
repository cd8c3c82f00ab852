# Stand-alone constraints of one routed level and mode, as the timer holds them; GRADE in
# the environment selects the speed grade of the functional mode
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(HANDOFF_SDC)

# All three corners are loaded, so each port delay takes the reference pin that
# stays nearest the mean clock arrival at every corner. The kit has one
# extraction rule set, so every corner reads the same parasitics.
set ::env(VIEW_CORNER) {slow typ fast}
set ::env(SDC) constraints/$level.$mode.sdc
source flow/$level/setup.tcl

# The flow's own tighter transition is no part of the constraints handed off
unset -nocomplain ::flow_max_transition

read_routed_parasitics [layout_dir]/final.spef $::env(SDC)

write_sdc -no_timestamp -digits 4 $out
puts "handoff: $level $mode constraints in $out"
