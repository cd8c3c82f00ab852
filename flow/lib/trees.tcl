# Planned fan-out: buffer trees for the reset and scan enable nets, and tie cells in groups

# Input pins of a net, the loads of its tree, with their places
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most size pins that lie close together. The box of the pins is halved across
# its longer side, with whole groups on each side, until each part holds one group; so every
# group is full but the last, and all leaves of a tree built from them are at one depth.
# With a span (database units), a group whose box is longer than that is halved further.
proc pin_groups {pins size {span 0}} {
  set points [lmap pin $pins {concat [list $pin] [pin_xy $pin]}]
  return [point_groups $points $size $span]
}

proc point_groups {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || $count == 1 || max($width, $height) <= $span)} {
    return [list [lmap point $points {lindex $point 0}]]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {max(($count + $size - 1) / $size, 2)}]
  set cut [expr {$count <= $size ? $count / 2 : ($groups / 2) * $size}]
  return [concat [point_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [point_groups [lrange $sorted $cut end] $size $span]]
}

proc group_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

# A cell at a point in database units, legalized later by detailed placement
proc new_cell_at {master name point} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  lassign $point x y
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $cell setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc output_iterm {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trees: [$cell getName] has no output"
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Buffers that repair or placement put on a net before its tree is planned go first, so that
# the tree is built from the net's real loads
# A tie net also loses the buffers that synthesis put behind its tie cell.
proc strip_repair_buffers {net {every_buffer 0}} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [net_loads $net] {
      set cell [$iterm getInst]
      set name [$cell getName]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        continue
      }
      if {!$every_buffer && ![regexp {^(rebuffer|fanout|load_slew|max_cap|wire|split)[0-9]+$} $name]} {
        continue
      }
      set output [[output_iterm $cell] getNet]
      set loads [net_loads $output]
      odb::dbInst_destroy $cell
      move_pins $loads $net
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
      break
    }
  }
  return $removed
}

# Buffer tree of a net: its loads in groups of at most size, a buffer at the middle of each
# group, and so up to the driver, which keeps at most size loads. Every leaf is at one depth.
# Leaves take the leaf buffer, and the levels above, with their longer wires, the trunk buffer.
# With a leaf span (database units), no leaf group is longer than that.
proc plan_buffer_tree {net size leaf_buffer trunk_buffer prefix {leaf_span 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set stripped [strip_repair_buffers $net]
  set loads [net_loads $net]
  set sinks [llength $loads]
  set level 0
  set added 0
  set branches {}
  while {[llength $loads] > $size} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
    set next {}
    set index 0
    foreach group [pin_groups $loads $size [expr {$level == 0 ? $leaf_span : 0}]] {
      set name ${prefix}_${level}_$index
      set buffer [new_cell_at $master $name [group_center $group]]
      set branch [odb::dbNet_create $block ${name}_net]
      [output_iterm $buffer] connect $branch
      move_pins $group $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      lappend branches ${name}_net
      incr index
      incr added
    }
    set loads $next
    incr level
  }

  # Repair would rebuild the tree as it does any net, and string its buffers in series. The
  # branch nets are held, so the buffers can only be sized; the root net stays free for the
  # port buffer and repair.
  foreach branch $branches {
    set_dont_touch [get_nets $branch]
  }
  puts "trees: [$net getName], $sinks loads, $level levels, $added buffers, $stripped earlier buffers removed"
  return $added
}

# Tie cells of a tie net in groups of at most size loads, each tie at its group's middle
proc plan_tie_groups {net size prefix {span 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie [driver_cell $net]
  set master [$tie getMaster]
  set stripped [strip_repair_buffers $net 1]
  foreach load [net_loads $net] {
    if {[string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} {
      error "trees: [[$load getInst] getName] inverts the tie net [$net getName]"
    }
  }
  set loads [net_loads $net]
  set index 0
  set held {}
  foreach group [pin_groups $loads $size $span] {
    set name ${prefix}_$index
    set cell [new_cell_at $master $name [group_center $group]]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [output_iterm $cell] connect $tie_net
    move_pins $group $tie_net
    lappend held $name
    incr index
  }
  odb::dbInst_destroy $tie
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  # Repair would give each few loads a tie of its own again, which the groups make needless
  foreach name $held {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_net]
  }
  puts "trees: tie net of [$master getName], [llength $loads] loads on $index ties, $stripped earlier buffers removed"
  return $index
}

# Nets whose fan-out the flow plans itself: asynchronous reset nets, the scan enable and tie
# nets, each with more loads than one cell may drive
proc planned_fanout_nets {size} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set stripped 0
  foreach tie $ties {
    incr stripped [strip_repair_buffers [[output_iterm $tie] getNet] 1]
  }
  puts "trees: $stripped buffers behind tie cells removed"
  set planned {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] <= $size} {
      continue
    }
    set driver [driver_cell $net]
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend planned [list tie $net]
      continue
    }
    set pins [lmap load $loads {[$load getMTerm] getName}]
    if {"RESET_B" in $pins || "SET_B" in $pins} {
      lappend planned [list reset $net]
    } elseif {"SCE" in $pins} {
      lappend planned [list enable $net]
    }
  }
  return $planned
}

proc hold_planned_nets {planned} {
  foreach entry $planned {
    set_dont_touch [get_nets [[lindex $entry 1] getName]]
  }
}

proc build_planned_nets {planned size leaf_buffer trunk_buffer {span_um 0}} {
  set span [expr {round($span_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set index 0
  foreach entry $planned {
    lassign $entry kind net
    unset_dont_touch [get_nets [$net getName]]
    if {$kind eq "tie"} {
      plan_tie_groups $net $size planned_tie_$index $span
    } else {
      plan_buffer_tree $net $size $leaf_buffer $trunk_buffer planned_${kind}_$index $span
    }
    incr index
  }
  global_connect
}

# Once the clock trees stand, the branches of the scan enable trees and the trunks to the
# blocks' pins are freed, so that repair can buffer a branch or trunk that misses the
# transition limit or takes a diode. The reset trees stay held, because repair strings
# buffers in series on them, and the release must reach every register within a cycle.
proc release_planned_trees {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {([regexp {^planned_enable_[0-9_]+_net$} $name] || [string match *_trunk_net $name])
        && [$net isDoNotTouch]} {
      unset_dont_touch [get_nets [$net getName]]
      incr released
    }
  }
  puts "trees: $released branch and trunk nets freed for repair"
}

# Drive of a register that several hardened blocks read, planned per block: a trunk buffer
# beside the register and one buffer at each block's pin, so that no long wire hangs on the
# register or on one weak gate. The register keeps its local loads.
# Its nets are found before placement and held through it.
proc block_pin_owners {net block_master} {
  set owners {}
  foreach load [net_loads $net] {
    if {[[[$load getInst] getMaster] getName] eq $block_master} {
      lappend owners [[$load getInst] getName]
    }
  }
  return [lsort -unique $owners]
}

# The nets from the registers to the blocks' pins: a register's output, or the output of the
# buffer or inverter that synthesis put behind it, as for a register that resets to 1
proc block_drive_nets {register_pattern block_master} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $register_pattern [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    set candidates [list $output]
    foreach load [net_loads $output] {
      if {[regexp {^sg13g2_(inv|buf)_} [[[$load getInst] getMaster] getName]]} {
        lappend candidates [[output_iterm [$load getInst]] getNet]
      }
    }
    foreach net $candidates {
      if {[llength [block_pin_owners $net $block_master]] >= 2} {
        lappend nets [$net getName]
        set_dont_touch [get_nets [$net getName]]
      }
    }
  }
  return $nets
}

# The scan chains pass through the registers' outputs, so the hold ends before stitching
proc release_block_drive_nets {nets} {
  foreach name $nets {
    unset_dont_touch [get_nets $name]
  }
}

proc plan_block_drive {nets block_master trunk_buffer pin_buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set trunk_master [$db findMaster $trunk_buffer]
  set pin_master [$db findMaster $pin_buffer]
  set planned 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver [driver_cell $net]
    array unset pins_of
    foreach load [net_loads $net] {
      set owner [$load getInst]
      if {[[$owner getMaster] getName] eq $block_master} {
        lappend pins_of([$owner getName]) $load
      }
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$driver getName] _]
    set trunk [new_cell_at $trunk_master ${name}_trunk [pin_xy [output_iterm $driver]]]
    set trunk_net [odb::dbNet_create $block ${name}_trunk_net]
    [output_iterm $trunk] connect $trunk_net
    [$trunk findITerm A] connect $net
    foreach owner [lsort [array names pins_of]] {
      set pins $pins_of($owner)
      set owner_name [regsub -all {[^A-Za-z0-9]+} $owner _]
      set buffer [new_cell_at $pin_master ${name}_${owner_name} [group_center $pins]]
      set branch [odb::dbNet_create $block ${name}_${owner_name}_net]
      [output_iterm $buffer] connect $branch
      move_pins $pins $branch
      [$buffer findITerm A] connect $trunk_net
      set_dont_touch [get_nets ${name}_${owner_name}_net]
      set_dont_touch [get_cells ${name}_${owner_name}]
    }
    set_dont_touch [get_nets ${name}_trunk_net]
    set_dont_touch [get_cells ${name}_trunk]
    incr planned
  }
  global_connect
  puts "trees: $planned nets drive the pins of $block_master through planned buffers"
  return $planned
}
