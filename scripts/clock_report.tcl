# Clock insertion delay and skew at the register clock pins of a level and its partitions,
# and the clock-tree slew where the constraints limit it

source [file join [file dirname [info script]] flat_design.tcl]
set failures {}

# Targets in ns by speed grade and clock name: the specification's at 140 MHz, and at
# 160 MHz the same shares of the shorter periods (plan, "Clock trees")
set grade [env_or GRADE 160]
array set insertion_targets {
  140 {core_clk 5.1 wclk 5.1 rclk* 3.0}
  160 {core_clk 4.4 wclk 4.4 rclk* 2.6}
}
array set skew_targets {
  140 {core_clk 0.8 wclk 0.8 rclk* 0.6}
  160 {core_clk 0.7 wclk 0.7 rclk* 0.5}
}
if {![info exists insertion_targets($grade)]} {
  error "no clock targets for speed grade $grade"
}
set insertion_limits $insertion_targets($grade)
set skew_limits $skew_targets($grade)

proc limit_of {limits clock} {
  foreach {pattern value} $limits {
    if {[string match $pattern $clock]} {
      return $value
    }
  }
  error "no target for clock $clock"
}

# Clock gates take a clock in and give one out, so they are tree cells, not sinks
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Insertion and skew
# A pin's latency is taken midway between its early and late arrival, so the
# on-chip derates do not count as skew.
puts ""
puts [format "%-9s %7s %13s %13s %9s %11s %8s %8s" clock sinks insertion_ns limit_ns skew_ns limit_ns owner latest]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set latest ""
  set earliest ""
  set sinks 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[drives_clock $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      lappend failures "$clock reaches [get_full_name $pin] with no arrival"
      continue
    }
    set latency [expr {($early + $late) / 2.0 - $edge}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
    }
    incr sinks
  }
  if {!$sinks} {
    lappend failures "$clock reaches no register"
    continue
  }
  set skew [expr {$latest - $earliest}]
  set insertion_limit [limit_of $insertion_limits $clock]
  set skew_limit [limit_of $skew_limits $clock]
  puts [format "%-9s %7d %13.3f %13.2f %9.3f %11.2f %8s %s" $clock $sinks $latest $insertion_limit \
    $skew $skew_limit [owner_of $latest_pin] $latest_pin]
  if {$latest > $insertion_limit} {
    lappend failures "$clock insertion [format %.3f $latest] ns over $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.3f $skew] ns over $skew_limit ns"
  }
}

# Clock-tree slew
# The limit is the lowest set_max_transition of the level's constraints, for the whole
# design or for clock paths. Every pin that carries a clock counts: ports, buffers,
# inverters, gates, muxes and the sinks' clock pins.
set slew_limit ""
foreach sdc [glob -nocomplain $constraints/$level*.sdc] {
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && ![string match "*-data_path*" $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        error "can't read the slew limit in $sdc: $line"
      }
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $stream
}

# Input pins on a net, followed down into the partitions
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner]} {
        lappend loads {*}[net_loads $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc note_slew {clock pin} {
  global worst_slew worst_slew_pin over slew_limit tree_pins
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  incr tree_pins($clock)
  if {![info exists worst_slew($clock)] || $slew > $worst_slew($clock)} {
    set worst_slew($clock) $slew
    set worst_slew_pin($clock) [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over($clock)
  }
}

# Walk each tree from its port through every cell that passes the clock on
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set tree_pins($clock) 0
  set over($clock) 0
  set nets {}
  foreach source [get_property $clock_object sources] {
    lappend nets [get_nets [get_full_name $source]]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [net_loads $net] {
      note_slew $clock $pin
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
          note_slew $clock $output
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
}

puts ""
if {$slew_limit eq ""} {
  puts "clock-tree slew: the constraints set no set_max_transition, so the figures are not judged"
  set shown_limit "none"
} else {
  set shown_limit [format %.3f $slew_limit]
}
puts [format "%-9s %9s %13s %9s %6s %s" clock tree_pins max_slew_ns limit_ns over pin]
foreach clock [lsort [array names worst_slew]] {
  set count $over($clock)
  puts [format "%-9s %9d %13.3f %9s %6d %s" $clock $tree_pins($clock) $worst_slew($clock) $shown_limit $count \
    $worst_slew_pin($clock)]
  if {$count} {
    lappend failures "$clock has $count clock pins over the slew limit of $slew_limit ns"
  }
}
if {![array size worst_slew]} {
  lappend failures "no clock pin found for the slew check"
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "clock_report: FAIL ($level $mode $corner, grade $grade)"
  exit 1
}
puts "clock_report: PASS ($level $mode $corner, grade $grade)"
exit 0
