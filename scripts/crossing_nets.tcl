# Nets that must pass each SRAM of a placed level, and the units at their ends
# Environment: CROSS_DEF, CROSS_LEFS, CROSS_AXIS (north_south for the partition's FIFO
# row, west_east for the top's strip)
foreach lef $::env(CROSS_LEFS) {
  read_lef $lef
}
read_def $::env(CROSS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Unit of an instance: its first hierarchy level, or the level's own logic
proc unit_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string first . $name] < 0} {
    return [expr {[[$inst getMaster] isBlock] ? $name : "glue"}]
  }
  return [lindex [split $name .] 0]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyg|antenna)} [[$inst getMaster] getName]]
}

# Nets joined through buffers, inverters and delay cells form one connection, whose ends
# are the pins of other cells and the ports
proc find_root {net} {
  global parent
  while {$parent($net) ne $net} {
    set net $parent($net)
  }
  return $net
}
foreach net [$block getNets] {
  set parent([$net getName]) [$net getName]
}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set joined {}
  foreach iterm [$inst getITerms] {
    if {([[$iterm getMTerm] getSigType] ni {POWER GROUND}) && [$iterm getNet] ne "NULL"} {
      lappend joined [find_root [[$iterm getNet] getName]]
    }
  }
  foreach other [lrange $joined 1 end] {
    set parent($other) [lindex $joined 0]
  }
}

# Pin positions of every connection
array set pin_points {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set root [find_root [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || !([[$iterm getMTerm] getSigType] ni {POWER GROUND})} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_points($root) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [unit_of $inst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_points($root) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] port]
  }
}
set nets {}
foreach root [array names pin_points] {
  if {[llength $pin_points($root)] > 1} {
    lappend nets [list $root $pin_points($root)]
  }
}

# A connection passes an SRAM when it has ends on both sides of it along the axis
set axis $::env(CROSS_AXIS)
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$axis eq "north_south"} {
    set lower [um [$box yMin]]
    set upper [um [$box yMax]]
    set index 1
  } else {
    set lower [um [$box xMin]]
    set upper [um [$box xMax]]
    set index 0
  }
  set count 0
  array unset ends
  foreach net $nets {
    lassign $net name points
    set low {}
    set high {}
    foreach point $points {
      set position [lindex $point $index]
      if {$position < $lower} {
        lappend low [lindex $point 2]
      } elseif {$position > $upper} {
        lappend high [lindex $point 2]
      }
    }
    if {[llength $low] && [llength $high]} {
      incr count
      set key "[join [lsort -unique $low] +] / [join [lsort -unique $high] +]"
      incr ends($key)
    }
  }
  puts [format "crossing: %s %s %d connections" [$inst getName] $axis $count]
  set groups {}
  foreach key [array names ends] {
    lappend groups [list $ends($key) $key]
  }
  foreach group [lrange [lsort -integer -decreasing -index 0 $groups] 0 5] {
    puts [format "  %5d  %s" {*}$group]
  }
}
