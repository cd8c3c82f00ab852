# Reset release of the top's synchronizers against 5 ns of partition clock insertion

set ::env(FLAT_LEVEL) cqp_top
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) fast
source [file join [file dirname [info script]] flat_design.tcl]
set failures {}

# Requirement
# Removal must hold at the fast corner against 5 ns of clock insertion. What can grow is
# the insertion into the partitions, since their trees hang behind the top's trunk. So the
# last cell of the trunk into each partition's clock pin is slowed, until the late arrival
# at the partition's latest register, the capture edge of removal, is 5.0 ns. Every sink
# of that cell moves with it: a synchronizer taken from the trunk late in the tree moves
# with its partition, one clocked from the root or a leaf of the top does not. The top's
# other registers keep their built arrivals.
# The write domain's synchronizer is taken from the trunk like the core one, so wclk is
# raised and checked alike. The rclk reset synchronizer sits behind the partition's rclk pin
# with the registers that it releases, so a longer rclk tree moves both ends and is left out.
set insertion 5.0
set tolerance 0.001

# Clock, release launch cells
set releases {
  core_clk {u_core_reset.stage2*}
  wclk {u_write_stop.u_wclk_reset.stage2*}
}

# Register clock pins of each clock, by owner; clock gates drive a clock and are tree cells
foreach {clock launch_cells} $releases {
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gate 1
      }
    }
    set owner [owner_of [get_full_name $pin]]
    set synchronizer [join [lrange [split $launch_cells .] 0 end-1] .]
    if {!$gate && ![string match $synchronizer.* [get_full_name $pin]]} {
      lappend register_clocks($clock,$owner) $pin
    }
  }
}

proc latest_arrival {clock owner} {
  set latest ""
  foreach pin $::register_clocks($clock,$owner) {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "$clock reaches [get_full_name $pin] with no arrival"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  return [list $latest $latest_pin]
}

# Synchronizers and the top as built
foreach {clock launch_cells} $releases {
  set launch($clock) [get_cells -quiet $launch_cells]
  if {[llength $launch($clock)] != 1} {
    error "$clock reset synchronizer $launch_cells not found"
  }
  set launch_clock($clock) [get_pins -of_objects $launch($clock) -filter "is_register_clock"]
  if {[llength $launch_clock($clock)] != 1} {
    error "no clock pin on [get_full_name $launch($clock)]"
  }
  set synchronizer_built($clock) [list [get_property $launch_clock($clock) arrival_min_rise] \
    [get_property $launch_clock($clock) arrival_max_rise]]
  if {![info exists register_clocks($clock,$level)]} {
    error "$clock reaches no register of $level"
  }
  set top_built($clock) [latest_arrival $clock $level]
}

# Raise the partitions' insertion
# set_clock_latency on a pin leaves the propagated arrivals below it where they are, and
# the checks take its value as an ideal latency that drops the partition's own tree. So the
# delay is assigned to the arc of the trunk's last cell, the driver of the net into the
# partition's clock pin. The assigned delay is derated like any arc, so the extra is scaled
# once by the gain.
foreach {clock launch_cells} $releases {
  foreach instance $partition_instances {
    if {![info exists register_clocks($clock,$instance)]} {
      error "$clock reaches no register of $instance"
    }
    set drivers {}
    foreach load [get_pins -of_objects [get_nets $instance/$clock] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] is_hierarchical]} {
        continue
      }
      foreach edge [get_timing_edges -to $load] {
        lappend drivers [get_full_name [get_property $edge from_pin]]
      }
    }
    set drivers [lsort -unique $drivers]
    if {[llength $drivers] != 1} {
      error "the net into $instance/$clock has [llength $drivers] drivers, not one trunk cell"
    }
    set output [get_pins [lindex $drivers 0]]
    set arcs {}
    foreach edge [get_timing_edges -to $output] {
      set from [get_property $edge from_pin]
      if {[get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $output]]} {
        lappend arcs [list $from [get_property $edge delay_max_rise]]
      }
    }
    if {![llength $arcs]} {
      error "no arc through the trunk cell that drives $instance/$clock"
    }

    lassign [latest_arrival $clock $instance] built built_pin
    set extra [expr {$insertion - $built}]
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach arc $arcs {
        lassign $arc from delay
        set_assigned_delay -cell -from $from -to $output [expr {$delay + $extra}]
      }
      lassign [latest_arrival $clock $instance] raised raised_pin
      if {$pass == 0} {
        if {$raised - $built < 0.5 * $extra} {
          error "the delay assigned to [get_full_name $output] does not reach $raised_pin"
        }
        set extra [expr {$extra * ($insertion - $built) / ($raised - $built)}]
      }
    }
    set raise($clock,$instance) [list $built $raised $extra $raised_pin [get_full_name $output]]
    if {abs($raised - $insertion) > $tolerance} {
      lappend failures "$clock insertion of $instance raised to [format %.3f $raised] ns, not $insertion ns"
    }
  }
}

puts ""
puts "partition clock insertion, fast corner, late arrival at the latest register"
puts [format "%-9s %-9s %9s %11s %9s  %-30s %s" clock instance built_ns checked_ns extra_ns trunk_cell register]
foreach {clock launch_cells} $releases {
  foreach instance $partition_instances {
    lassign $raise($clock,$instance) built raised extra pin trunk
    puts [format "%-9s %-9s %9.3f %11.3f %9.3f  %-30s %s" $clock $instance $built $raised $extra $trunk $pin]
  }
}

# The top keeps its built arrivals; the synchronizers move with the trunk that clocks them
puts ""
puts "top and synchronizer clock arrivals, built and checked"
puts [format "%-9s %-46s %11s %11s %11s %11s" clock pin built_early built_late early_ns late_ns]
foreach {clock launch_cells} $releases {
  set now [list [get_property $launch_clock($clock) arrival_min_rise] [get_property $launch_clock($clock) arrival_max_rise]]
  puts [format "%-9s %-46s %11.3f %11.3f %11.3f %11.3f" $clock [get_full_name $launch_clock($clock)] \
    {*}$synchronizer_built($clock) {*}$now]
  lassign $top_built($clock) before pin
  lassign [latest_arrival $clock $level] after
  puts [format "%-9s %-46s %11s %11.3f %11s %11.3f" $clock "latest of $level" - $before - $after]
  if {abs($after - $before) > $tolerance} {
    lappend failures "$clock raise moved the latest register of $level from [format %.3f $before] to [format %.3f $after] ns"
  }
}

# Release to every reset pin
foreach {clock launch_cells} $releases {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "recovery" : "removal"}]
    foreach path [find_timing_paths -from $launch($clock) -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path check_role] ne $check || [get_name [$path target_clk]] ne $clock} {
        continue
      }
      set pin [get_full_name [$path pin]]
      set checked($clock,$check,$pin) 1
      set key [list $clock [owner_of $pin] $check]
      set slack [expr {[$path slack] * 1e9}]
      if {![info exists reached($key)]} {
        set reached($key) 0
        set release($key) $slack
      }
      incr reached($key)
      if {$slack <= $release($key)} {
        set release($key) $slack
        set release_pin($key) $pin
      }
      set key [list $clock $check]
      if {![info exists worst($key)] || $slack <= $worst($key)} {
        set worst($key) $slack
        set worst_pin($key) $pin
      }
    }
  }
}

puts ""
puts "reset release against the raised insertion"
puts [format "%-9s %-9s %-46s %11s %12s %11s %11s" clock instance synchronizer reset_pins recovery_ns removal_pins removal_ns]
foreach {clock launch_cells} $releases {
  set unpaired 0
  foreach name [array names checked $clock,recovery,*] {
    if {![info exists checked([regsub {,recovery,} $name {,removal,}])]} {
      incr unpaired
    }
  }
  foreach name [array names checked $clock,removal,*] {
    if {![info exists checked([regsub {,removal,} $name {,recovery,}])]} {
      incr unpaired
    }
  }
  if {$unpaired} {
    lappend failures "$clock release has $unpaired reset pins with only one of recovery and removal"
  }
  foreach owner [concat [list $level] $partition_instances] {
    set row [list $clock $owner [get_full_name $launch($clock)]]
    foreach check {recovery removal} {
      set key [list $clock $owner $check]
      if {![info exists reached($key)]} {
        lappend failures "$clock release reaches no reset pin of $owner ($check)"
        lappend row 0 -
        continue
      }
      lappend row $reached($key) [format %.3f $release($key)]
      if {$release($key) < 0} {
        lappend failures "$clock $check in $owner: [format %.3f $release($key)] ns, from [get_full_name $launch($clock)] to $release_pin($key)"
      }
    }
    puts [format "%-9s %-9s %-46s %11s %12s %11s %11s" {*}$row]
  }
}

# Worst recovery and removal of each release, with the removal path
foreach {clock launch_cells} $releases {
  puts ""
  foreach check {recovery removal} {
    set key [list $clock $check]
    if {[info exists worst($key)]} {
      puts "worst $clock $check, [format %.3f $worst($key)] ns, to $worst_pin($key)"
    }
  }
  set key [list $clock removal]
  if {[info exists worst($key)]} {
    report_checks -from $launch($clock) -to [get_pins $worst_pin($key)] -path_delay min \
      -format full_clock_expanded -digits 3
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "removal_5ns: FAIL ($level $mode $corner, partition insertion $insertion ns)"
  exit 1
}
puts "removal_5ns: PASS ($level $mode $corner, partition insertion $insertion ns)"
exit 0
