# Spare cells for metal-only ECOs: insertion over the logic rows, marks, checks and lists

proc is_spare_tie {inst} {
  return [string match spare_tie_* [$inst getName]]
}

proc is_spare_cell {inst} {
  return [expr {[string match spare_* [$inst getName]] && ![is_spare_tie $inst]}]
}

proc is_sequential {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# The flop's inputs are tied low, which holds it in reset with its clock and data still.
# The gates' inputs are tied high, so that each group offers both constants to an ECO.
proc spare_tie_value {master} {
  return [expr {[is_sequential $master] ? "low" : "high"}]
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Row spans clear of placement blockages at or above a height, as {y x0 x1} in database units
proc spare_row_spans {floor} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $floor} {
      continue
    }
    set free [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blocked {
      if {[$blockage yMin] >= [$box yMax] || [$blockage yMax] <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span x0 x1
        if {[$blockage xMin] > $x0} {
          lappend cut [list $x0 [expr {min($x1, [$blockage xMin])}]]
        }
        if {[$blockage xMax] < $x1} {
          lappend cut [list [expr {max($x0, [$blockage xMax])}] $x1]
        }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span x0 x1
      if {$x1 > $x0} {
        lappend spans [list [$box yMin] $x0 $x1]
      }
    }
  }
  return $spans
}

# Logic bands: runs of adjacent rows, from south to north, each a list of its spans
proc spare_bands {floor} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach span [spare_row_spans $floor] {
    lassign $span y x0 x1
    lappend row_spans($y) [list $x0 $x1]
  }

  # A band is a run of adjacent rows with the same free stretches, and each stretch of the
  # run is a band of its own, so a column of rows between two macros is one
  set bands {}
  set run {}
  set last ""
  set last_shape ""
  foreach y [lsort -integer [array names row_spans]] {
    set shape [lsort -integer -index 0 $row_spans($y)]
    if {$last ne "" && ($y != $last + $row_height || $shape ne $last_shape)} {
      lappend bands {*}[spare_run_bands $run]
      set run {}
    }
    lappend run [list $y $shape]
    set last $y
    set last_shape $shape
  }
  if {[llength $run] > 0} {
    lappend bands {*}[spare_run_bands $run]
  }
  return $bands
}

proc spare_run_bands {run} {
  set bands {}
  set stretches [lindex $run 0 1]
  for {set index 0} {$index < [llength $stretches]} {incr index} {
    set band {}
    foreach row $run {
      lassign $row y shape
      lassign [lindex $shape $index] x0 x1
      lappend band [list $y $x0 $x1]
    }
    lappend bands $band
  }
  return $bands
}

proc span_length {spans} {
  set length 0
  foreach span $spans {
    lassign $span y x0 x1
    incr length [expr {$x1 - $x0}]
  }
  return $length
}

# Groups of each band in proportion to its free row length, at least one a band
proc spare_band_shares {bands groups} {
  set total 0.0
  foreach band $bands {
    set total [expr {$total + [span_length $band]}]
  }
  set shares {}
  set given 0
  set remainders {}
  foreach band $bands {
    set exact [expr {$groups * [span_length $band] / $total}]
    set share [expr {max(1, int($exact))}]
    lappend shares $share
    lappend remainders [list [llength $remainders] [expr {$exact - $share}]]
    incr given $share
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $groups} {
      break
    }
    lset shares [lindex $entry 0] [expr {[lindex $shares [lindex $entry 0]] + 1}]
    incr given
  }
  return $shares
}

# Origins of a band's groups: lines of groups on evenly spaced rows, and along each line
# evenly spaced over the spans that can hold a whole group
proc spare_origins {band count width} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ys [lsort -integer -unique [lmap span $band {lindex $span 0}]]
  set height [expr {[llength $ys] * $row_height}]
  set length [expr {double([span_length $band]) / [llength $ys]}]
  set lines [expr {max(1, min($count, round(sqrt($count * $height / $length))))}]
  set origins {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [lindex $ys [expr {int(($line + 0.5) * [llength $ys] / $lines)}]]
    set on_line [expr {$count / $lines + ($line < $count % $lines ? 1 : 0)}]
    set usable {}
    foreach span [lsort -integer -index 1 $band] {
      lassign $span span_y x0 x1
      if {$span_y == $y && $x1 - $x0 >= $width} {
        lappend usable [list $x0 $x1]
      }
    }
    if {[llength $usable] == 0} {
      set dbu [$block getDbUnitsPerMicron]
      error [format "spare: no span of the row at %.2f um holds a group %.2f um wide" \
        [expr {double($y) / $dbu}] [expr {double($width) / $dbu}]]
    }
    set free 0
    foreach span $usable {
      lassign $span x0 x1
      incr free [expr {$x1 - $x0}]
    }
    for {set i 0} {$i < $on_line} {incr i} {
      set along [expr {($i + 0.5) * $free / $on_line}]
      foreach span $usable {
        lassign $span x0 x1
        if {$along <= $x1 - $x0} {
          set x [expr {min(max($x0, round($x0 + $along - $width / 2.0)), $x1 - $width)}]
          lappend origins [list $x $y]
          break
        }
        set along [expr {$along - ($x1 - $x0)}]
      }
    }
  }
  return $origins
}

# One group at an origin: its cells and ties side by side in one row, each tie just before
# the first cell that it serves. Every tie drives at most tie_fanout inputs of its group.
proc spare_group {group mix tie_fanout x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set row_orient [$row getOrient]
      break
    }
  }

  # Inputs of the group by tie value, in the order of the cells
  set loads(low) {}
  set loads(high) {}
  foreach name $mix {
    set master [$db findMaster $name]
    foreach pin [signal_inputs $master] {
      lappend loads([spare_tie_value $master]) [list $name $pin]
    }
  }

  # Each value's inputs shared evenly over as few ties as the fanout allows
  foreach value {low high} {
    set count [llength $loads($value)]
    set ties [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $loads($value) $i] name pin
      set tie_of($name/$pin) ${value}_[expr {$i * $ties / $count}]
    }
  }

  set tie_master(low) [$db findMaster sg13g2_tielo]
  set tie_master(high) [$db findMaster sg13g2_tiehi]
  set tie_pin(low) L_LO
  set tie_pin(high) L_HI
  set core_x0 [[$block getCoreArea] xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set next_x [expr {$core_x0 + (($x - $core_x0 + $site - 1) / $site) * $site}]
  set cells 0
  foreach name $mix {
    set master [$db findMaster $name]
    set cell [odb::dbInst_create $block $master spare_${group}_[string map {sg13g2_ {}} $name]]
    foreach pin [signal_inputs $master] {
      set key $name/$pin
      set tie_name spare_tie_${group}_$tie_of($key)
      set tie [$block findInst $tie_name]
      if {$tie eq "NULL"} {
        set value [lindex [split $tie_of($key) _] 0]
        set tie [odb::dbInst_create $block $tie_master($value) $tie_name]
        $tie setOrient $row_orient
        $tie setLocation $next_x $y
        $tie setPlacementStatus PLACED
        incr next_x [$tie_master($value) getWidth]
        set net [odb::dbNet_create $block spare_${group}_$tie_of($key)]
        [$tie findITerm $tie_pin($value)] connect $net
      }
      [$cell findITerm $pin] connect [$block findNet spare_${group}_$tie_of($key)]
    }
    $cell setOrient $row_orient
    $cell setLocation $next_x $y
    $cell setPlacementStatus PLACED
    incr next_x [$master getWidth]
    incr cells
  }
  return $cells
}

# Width of a group in database units, ties included
proc spare_group_width {mix tie_fanout} {
  set db [ord::get_db]
  set width 0
  set inputs(low) 0
  set inputs(high) 0
  foreach name $mix {
    set master [$db findMaster $name]
    incr width [$master getWidth]
    incr inputs([spare_tie_value $master]) [llength [signal_inputs $master]]
  }
  foreach value {low high} master {sg13g2_tielo sg13g2_tiehi} {
    set ties [expr {($inputs($value) + $tie_fanout - 1) / $tie_fanout}]
    incr width [expr {$ties * [[$db findMaster $master] getWidth]}]
  }
  return $width
}

# Spare cells, a fraction of the standard cells that stand now, over the given bands.
# The cells go in whole groups of the mix, the last group cut short to meet the count.
proc insert_spare_cells {fraction mix tie_fanout bands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength [lsort -unique $mix]] != [llength $mix]} {
    error "spare: the mix names a master twice"
  }
  set design_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]]} {
      incr design_cells
    }
  }
  set count [expr {round($fraction * $design_cells)}]
  set groups [expr {($count + [llength $mix] - 1) / [llength $mix]}]
  set width [spare_group_width $mix $tie_fanout]

  set group 0
  set placed 0
  foreach band $bands share [spare_band_shares $bands $groups] {
    set ys [lmap span $band {lindex $span 0}]
    puts [format "spare: band of rows %.2f to %.2f um holds %d of the groups" \
      [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}] $share]
    foreach origin [spare_origins $band $share $width] {
      lassign $origin x y
      set left [expr {$count - $placed}]
      if {$left <= 0} {
        break
      }
      incr placed [spare_group $group [lrange $mix 0 [expr {min([llength $mix], $left) - 1}]] $tie_fanout $x $y]
      incr group
    }
  }
  global_connect
  odb::dbIntProperty_create $block spare_cells $placed
  puts "spare: $placed cells in $group groups, [expr {$fraction * 100}]% of $design_cells standard cells"
  return $placed
}

# Marks of the spare cells, their ties and their nets, set once they are wired
proc protect_spare_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

# What a stage must keep of the spare cells: their count, masters and marks, each input
# on a tie of its own group with the value that the cell needs, and each output open.
# A spare that a metal-only ECO uses is named in its mapping (cell, pin and net), and
# each of its pins must be on the net that the mapping gives.
proc spare_faults {{mapping {}}} {
  set block [ord::get_db_block]
  set record [odb::dbIntProperty_find $block spare_cells]
  set expected [expr {$record eq "NULL" ? 0 : [$record getValue]}]
  set faults {}
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not marked dont_touch"
    }
    if {[is_spare_tie $inst]} {
      regexp {^spare_tie_(\d+)_} $name -> group
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {![[$iterm getNet] isDoNotTouch]} {
          lappend faults "net [[$iterm getNet] getName] is not marked dont_touch"
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [[$load getInst] getName]
          }
        }
        if {[llength $loads] > $::spare_tie_fanout} {
          lappend faults "$name drives [llength $loads] inputs"
        }
        foreach load $loads {
          if {![string match spare_${group}_* $load]} {
            lappend faults "$name drives $load"
          }
        }
      }
      continue
    }
    incr cells
    if {![regexp {^spare_(\d+)_(\S+)$} $name -> group kind] || [$master getName] ne "sg13g2_$kind"} {
      lappend faults "$name is a [$master getName]"
      continue
    }
    if {[dict exists $mapping $name]} {
      lappend faults {*}[used_spare_faults $inst [dict get $mapping $name]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend faults "$pin drives [$net getName]"
        }
        continue
      }
      set driver [driver_cell $net]
      set value [spare_tie_value $master]
      if {$driver eq "" || ![string match spare_tie_${group}_${value}_* [$driver getName]]} {
        lappend faults "$pin is not on a $value tie of group $group"
      }
    }
  }
  if {$cells != $expected} {
    lappend faults "$cells spare cells, $expected inserted"
  }
  foreach name [dict keys $mapping] {
    if {[string match spare_* $name] && [$block findInst $name] eq "NULL"} {
      lappend faults "$name of the mapping is not in the database"
    }
  }
  return $faults
}

proc used_spare_faults {inst pins} {
  set faults {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {![dict exists $pins $pin]} {
      lappend faults "[$inst getName]/$pin is used but not in the mapping"
    } elseif {$found ne [dict get $pins $pin]} {
      lappend faults "[$inst getName]/$pin is on $found, the mapping names [dict get $pins $pin]"
    }
  }
  return $faults
}

# Mapping of a metal-only ECO: one pin a line, as cell, pin and net, with # comments
proc read_spare_mapping {path} {
  set mapping [dict create]
  set stream [open $path]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != 3} {
      error "eco: $path line $number not understood: $line"
    }
    lassign $fields cell pin net
    if {[dict exists $mapping $cell $pin]} {
      error "eco: $path line $number names $cell/$pin again"
    }
    dict set mapping $cell $pin $net
  }
  close $stream
  return $mapping
}

proc check_spare_cells {} {
  set faults [spare_faults]
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "spare: $fault"
    }
    error "spare: [llength $faults] faults"
  }
}

# Spare cells of a stage with their masters and places, for the ECOs that use them
proc write_spare_list {name} {
  set block [ord::get_db_block]
  if {[odb::dbIntProperty_find $block spare_cells] eq "NULL"} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach inst [$block getInsts] {
    if {[is_spare_cell $inst]} {
      lassign [$inst getLocation] x y
      lappend lines [format "%-22s %-16s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }
  set stream [open [layout_dir]/$name.spare_cells.txt w]
  puts $stream [format "# %-20s %-16s %9s %9s %s" cell master x_um y_um orient]
  puts $stream [join [lsort -dictionary $lines] "\n"]
  close $stream
}
