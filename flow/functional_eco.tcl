# Functional ECO on a released routed database, for either level
#
# The edits come from scripts/eco_cones.py. We apply them to the released database,
# sweep the gates that they leave without loads, hang any new flops on clock leaves of
# their own clock, place the new cells in gaps made in the fill with every start cell held,
# repair without taking out any start buffer and route the touched nets incrementally.
#
# Scan: new flops stay plain flops and join no chain, so that both levels' chains and scan
# ports stay as released. A new flop that must be scanned needs new chain lists at both levels.
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/scan.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set sdc [env_or SDC constraints/$top.func.sdc]
set dir [layout_dir]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply rules of the grid script. A database that was read from DEF, as release 1.1's top
# was, holds none, and new cells and fill would then stay off the supplies.
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
}
set start_time [clock seconds]

# Start: the released database and its extracted wires
set start_spef [file rootname $::env(DATABASE)].spef
read_routed_parasitics $start_spef $sdc

proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no timed path for $delay at $corner"
  }
  return $worst
}

set slack_checks {{max slow setup} {max fast setup} {min slow hold} {min fast hold}}
foreach check $slack_checks {
  lassign $check delay corner name
  set slack_before($name,$corner) [worst_slack $delay $corner]
}

# Start cells: place, orientation, master and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set wire_length [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set wire_length [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

global_route -start_incremental

# Edits
source $::env(ECO_EDITS)
foreach cell $eco_new_cells {
  if {[[$cell getMaster] getName] in $dont_use_cells} {
    error "eco: [$cell getName] is a [[$cell getMaster] getName], which the flow does not use"
  }
}

# Dead gates, swept up their cones from the nets that lost loads
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# A destroyed net leaves the lists at once, so that no handle to it is used again
set removed_cells {}
set queue [lsort -unique $eco_released_nets]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver [driver_cell $net]
  if {$driver eq "" || [[$driver getMaster] isBlock] || [is_register $driver]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $other]} {
      set live 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} {
    continue
  }
  lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      set eco_touched_nets [lsearch -all -inline -not -exact $eco_touched_nets $output]
      set queue [lsearch -all -inline -not -exact $queue $output]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    lappend eco_touched_nets $input
    lappend queue $input
  }
}
set removed_names [lmap entry $removed_cells {lindex $entry 0}]
foreach name $eco_expected_dead {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {$escaped ni $removed_names && $name ni $removed_names} {
    error "eco: the edits expected $name to be dead, and it still drives a load"
  }
}
puts "eco: swept [llength $removed_cells] dead cells: [join $removed_names {, }]"

# Places of the new cells
# Each new cell starts at the mean of the pins that it connects to, counted only on nets
# of up to 8 loads, since a reset or port net spans the die. The path between two new
# flops of different clocks is a crossing and does not pull them together.
proc cell_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap cell $eco_new_cells {$cell getName}]
array set new_clock {}
foreach entry $eco_clock_pins {
  lassign $entry name pin port
  set new_clock([[eco_inst $name] getName]) $port
}
proc partners {cell placed_var {most_pins 9}} {
  upvar $placed_var placed
  global new_clock
  set points {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $most_pins || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other $pins {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      set name [$inst getName]
      if {[info exists new_clock($name)] && [info exists new_clock([$cell getName])]
          && $new_clock($name) ne $new_clock([$cell getName])} {
        continue
      }
      if {[info exists placed($name)]} {
        lappend points $placed($name)
      } elseif {[$inst isPlaced]} {
        lappend points [cell_xy $inst]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc spread_new_cells {cells placed_var fixed} {
  upvar $placed_var placed
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $cells {
      if {[$cell getName] in $fixed} {
        continue
      }
      set points [partners $cell placed]
      if {[llength $points] > 0} {
        set placed([$cell getName]) [mean_point $points]
      }
    }
  }
  # A cell on wide nets alone, such as the enable of a whole register, takes the mean of
  # every pin on them
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $cells {
      if {[$cell getName] in $fixed || [info exists placed([$cell getName])]} {
        continue
      }
      set points [partners $cell placed 1000000]
      if {[llength $points] > 0} {
        set placed([$cell getName]) [mean_point $points]
      }
    }
  }
  foreach cell $cells {
    if {![info exists placed([$cell getName])]} {
      error "eco: [$cell getName] connects to no placed cell"
    }
  }
}

array set placed {}
spread_new_cells $eco_new_cells placed {}

# Clock leaves
# A leaf is a net of the tree that drives flop clock pins. The kit's fanout limit of 8 binds
# the tree, so a leaf with 8 sinks has no room. A flop joins the nearest leaf of its clock with
# room, and moves to that leaf's sinks if they lie further than a cluster's diameter. Only
# where no leaf of its clock has room does it get a clock buffer of its own. Two new flops of
# one clock that feed each other share a leaf where it has room, since the skew between two
# leaves can break hold on the short path between synchronizer stages.
proc clock_leaves {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]
          && [[$iterm getInst] isPlaced]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0 || [clock_source [lindex $sinks 0]] ne $port} {
      continue
    }
    set points [lmap sink $sinks {lrange [$sink getAvgXY] 1 2}]
    lappend leaves [list $net [llength [$net getITerms]] [mean_point $points]]
  }
  return $leaves
}

proc direct_flops {flop} {
  set found {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $flop} {
        lappend found [[$other getInst] getName]
      }
    }
  }
  return $found
}

set clock_report {}
set added_clock_buffers {}
array set leaf_of {}
foreach entry $eco_clock_pins {
  lassign $entry name pin port
  set flop [eco_inst $name]
  lassign $placed([$flop getName]) x y
  set leaves [clock_leaves $port]
  foreach other [direct_flops $flop] {
    if {[info exists leaf_of($other)] && $new_clock($other) eq $port} {
      foreach leaf $leaves {
        if {[lindex $leaf 0] eq $leaf_of($other) && [lindex $leaf 1] - 1 < $clock_cluster_size} {
          set leaves [list $leaf]
        }
      }
    }
  }
  set best ""
  set best_distance ""
  set fullest ""
  foreach leaf $leaves {
    lassign $leaf net pins center
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y) / $dbu}]
    if {$fullest eq "" || $distance < [lindex $fullest 1]} {
      set fullest [list $leaf $distance]
    }
    # The driver counts among the net's pins
    if {$pins - 1 >= $clock_cluster_size} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lassign $best net pins center
    [eco_iterm $name $pin] connect $net
    lappend eco_touched_nets $net
    set leaf_of([$flop getName]) $net
    if {$best_distance > $clock_cluster_diameter} {
      set placed([$flop getName]) $center
    }
    set text [format "%s/%s on %s, %d of %d sinks before, %.1f um from its place" $name $pin [$net getName] \
      [expr {$pins - 1}] $clock_cluster_size $best_distance]
  } else {
    if {$fullest eq ""} {
      error "eco: clock $port has no leaf"
    }
    lassign [lindex $fullest 0] leaf_net pins center
    set leaf_driver [driver_cell $leaf_net]
    set buffer_name eco_clkbuf_[llength $added_clock_buffers]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} {
        [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend eco_touched_nets [$iterm getNet]
      }
    }
    set clock_net [odb::dbNet_create $block ${buffer_name}_net]
    $clock_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $clock_net
      }
    }
    [eco_iterm $name $pin] connect $clock_net
    lappend eco_touched_nets $clock_net
    lappend eco_new_cells $buffer
    lappend added_clock_buffers $buffer_name
    set placed($buffer_name) $placed([$flop getName])
    set text "$name/$pin on the new clock buffer $buffer_name ([[$leaf_driver getMaster] getName]) beside [$leaf_net getName], every leaf of $port being full"
  }
  lappend clock_report $text
  puts "eco: clock $text"
}

# The gates follow the flops to their places
set flop_names [lmap entry $eco_clock_pins {[eco_inst [lindex $entry 0]] getName}]
spread_new_cells $eco_new_cells placed [concat $flop_names $added_clock_buffers]

# Input pins join the nearest net of their driver's buffer tree that has room under the
# fanout limit. A port's own net takes no new load, because sign-off wants each port on one buffer.
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set joined {}
foreach cell $eco_new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set best ""
    set best_distance ""
    foreach candidate [tree_nets $net] {
      if {[llength [$candidate getBTerms]] > 0} {
        continue
      }
      set loads [expr {[llength [$candidate getITerms]] - 1 - ($candidate eq $net)}]
      if {$loads >= 8} {
        continue
      }
      set distance [net_distance $candidate $placed([$cell getName])]
      if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
        set best $candidate
        set best_distance $distance
      }
    }
    # With every net of the tree full, the pin stays where it is and repair buffers the net
    if {$best eq ""} {
      lappend joined "[$cell getName]/[[$iterm getMTerm] getName] stays on [$net getName], whose tree is full"
      continue
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend eco_touched_nets $net $best
      lappend joined "[$cell getName]/[[$iterm getMTerm] getName] on [$best getName] in place of [$net getName]"
    }
  }
}
foreach line $joined {
  puts "eco: pin $line"
}

# Fill out of the way of the new cells: one row above and below, and a few cells' widths aside
set margin [expr {round(8.0 * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set removed_fill 0
foreach cell $eco_new_cells {
  lassign $placed([$cell getName]) x y
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {$x - $width / 2}] [expr {$y - $row_height_dbu / 2}]
  $cell setPlacementStatus PLACED
  set x0 [expr {$x - $width - $margin}]
  set x1 [expr {$x + $width + $margin}]
  set y0 [expr {$y - 2 * $row_height_dbu}]
  set y1 [expr {$y + 2 * $row_height_dbu}]
  foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
puts "eco: $removed_fill fill cells taken out around [llength $eco_new_cells] new cells"

# Legal places for the new cells alone
proc hold_start_cells {start_cells status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 3] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

hold_start_cells $start_cells LOCKED
detailed_placement
hold_start_cells $start_cells PLACED
global_connect

# Repair, with no start buffer taken out and no start cell moved. Repair may need room
# anywhere, so where it has work to do the whole fill comes out first.
set violations [routed_violations $eco_hold_margin]
puts "eco: $violations ends or pins to repair before routing"
if {$violations > 0} {
  remove_fillers
}

# Where there is work, start cells keep their masters, so that repair buffers a new load
# instead of sizing up a start cell that would then no longer fit its place. The spare
# cells and their ties keep their own marks throughout.
proc touch_start_cells {start_cells flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

if {$violations > 0} {
  touch_start_cells $start_cells 1
}
repair_design
repair_timing -setup -skip_buffer_removal -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -skip_cell_moves -skip_placing_again
if {$violations > 0} {
  touch_start_cells $start_cells 0
}
hold_start_cells $start_cells LOCKED
detailed_placement
hold_start_cells $start_cells PLACED
check_placement -verbose

# Incremental route of every net whose pins changed
set touched [lsort -unique $eco_touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [llength $touched] touched nets taken off"
global_route -end_incremental
detailed_route -output_drc $dir/6_eco.drc.rpt -verbose 1
check_antennas -report_file $dir/6_eco.antenna.rpt

# Fill and supplies
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $dir/6_eco.drc.rpt

# Figures
set added {}
set resized {}
set moved {}
set fill_added 0
set fill_gone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[is_fill [$inst getMaster]]} {
      incr fill_added
    } else {
      lappend added "$name ([[$inst getMaster] getName])"
    }
    continue
  }
  lassign [dict get $start_cells $name] location orient master status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name ($master to [[$inst getMaster] getName])"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set gone {}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    if {[string match sg13g2_fill_* [lindex $entry 2]]} {
      incr fill_gone
    } else {
      lappend gone "$name ([lindex $entry 2])"
    }
  }
}
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {![dict exists $wire_length [$net getName]] || [dict get $wire_length [$net getName]] != $length} {
    lappend rerouted [$net getName]
  }
}

# Final database, its extraction and the reports of the flow's ECO step
write_routed_stage final $sdc
report_stage 6_eco
report_clock_trees 6_eco

proc count_lines {file pattern} {
  if {![file exists $file]} {
    error "eco: no report $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line $pattern $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco: $file holds lines that were not counted"
  }
  return $count
}
set drc_count [count_lines $dir/6_eco.drc.rpt {^\s*violation type}]
set antenna_count [count_lines $dir/6_eco.antenna.rpt {^\s*Net\s}]

puts "eco: cells added [llength $added]: [join $added {, }]"
puts "eco: cells removed [llength $gone]: [join $gone {, }]"
puts "eco: cells resized [llength $resized]: [join $resized {, }]"
puts "eco: start cells moved [llength $moved]: [join [lrange $moved 0 19] {, }]"
puts "eco: fill cells removed $fill_gone, added $fill_added"
puts "eco: clock buffers added [llength $added_clock_buffers]: [join $added_clock_buffers {, }]"
puts "eco: nets rerouted [llength $rerouted]: [join [lrange [lsort $rerouted] 0 39] {, }]"
puts "eco: detailed route violations $drc_count, antenna violations $antenna_count"
foreach check $slack_checks {
  lassign $check delay corner name
  puts [format "eco: worst %s slack at %s %.3f ns before, %.3f ns after" $name $corner \
    $slack_before($name,$corner) [worst_slack $delay $corner]]
}

# Clock arrival of each new flop against its clock's other sinks, over both corners
foreach entry $eco_clock_pins {
  lassign $entry name pin port
  set flop_pin [get_pins "[[eco_inst $name] getName]/$pin"]
  set low ""
  set high ""
  foreach other [get_pins */CLK] {
    if {$other eq $flop_pin || ![get_property $other is_register_clock] || $port ni [lmap clock [get_property $other clocks] {get_name $clock}]} {
      continue
    }
    set early [get_property $other arrival_min_rise]
    set late [get_property $other arrival_max_rise]
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  set early [get_property $flop_pin arrival_min_rise]
  set late [get_property $flop_pin arrival_max_rise]
  puts [format "eco: clock arrival of %s/%s %.3f to %.3f ns, other sinks of %s %.3f to %.3f ns" \
    $name $pin $early $late $port $low $high]
  if {$early < $low || $late > $high} {
    error "eco: the clock of $name arrives outside the range of its tree"
  }
}

set violations_left [routed_violations $eco_hold_margin]
puts "eco: $violations_left ends or pins left"
puts "eco: run time [expr {[clock seconds] - $start_time}] s"
check_level_clean
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved"
}
if {$drc_count > 0 || $antenna_count > 0} {
  error "eco: $drc_count routing and $antenna_count antenna violations"
}
if {$violations_left > 0} {
  error "eco: timing or electrical violations are left"
}
