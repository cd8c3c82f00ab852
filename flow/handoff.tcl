# Stand-alone constraints of one routed level and mode, as the timer holds them
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(HANDOFF_SDC)

# All three corners are loaded, so each port delay takes the reference pin that
# stays nearest the mean clock arrival at every corner. The kit has one
# extraction rule set, so every corner reads the same parasitics.
set ::env(VIEW_CORNER) {slow typ fast}
set ::env(SDC) constraints/$level.$mode.sdc
source flow/$level/setup.tcl

read_routed_parasitics [layout_dir]/final.spef $::env(SDC)

write_sdc -no_timestamp -digits 4 $out
puts "handoff: $level $mode constraints in $out"
