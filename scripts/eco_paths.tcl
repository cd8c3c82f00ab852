# Worst setup and hold path through each new net of an ECO, flat with the partitions
source [file join [file dirname [info script]] flat_design.tcl]

set stream [open $::env(ECO_NETS)]
set nets [split [string trim [read $stream]] "\n"]
close $stream
set prefix [env_or ECO_NEW_NETS eco_]

puts [format "%-32s %-6s %-5s %9s  %s -> %s" net corner check slack_ns startpoint endpoint]
foreach name $nets {
  if {![string match $prefix* $name]} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco_paths: no timed path through $name"
    }
    set path [lindex $paths 0]
    puts [format "%-32s %-6s %-5s %9.3f  %s -> %s" $name $corner $check [expr {[$path slack] * 1e9}] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
}
