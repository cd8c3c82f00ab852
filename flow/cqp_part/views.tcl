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

# Largest of the values that a cell pin gives for its layers
proc largest_area {pairs} {
  set largest 0.0
  foreach pair $pairs {
    set largest [expr {max($largest, [lindex $pair 0])}]
  }
  return $largest
}

# Area covered by boxes that may overlap, strip by strip between their x edges
proc covered_area {boxes} {
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 > $left || $x1 < $right} continue
      list $y0 $y1
    }]]
    set reach ""
    foreach span $spans {
      lassign $span y0 y1
      if {$reach eq "" || $y0 > $reach} {
        set reach $y0
      }
      if {$y1 > $reach} {
        incr area [expr {($y1 - $reach) * ($right - $left)}]
        set reach $y1
      }
    }
  }
  return $area
}

# Abstract, then the antenna values of its pins from the routed nets. The abstract is
# written under another name and the values are put in on the way to cqp_part.lef, so
# that a failed step leaves no abstract without them.
if {$corner eq "slow"} {
  file delete $view_dir/cqp_part.lef
  write_abstract_lef -bloat_occupied_layers $view_dir/cqp_part.abstract.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set antenna_table $view_dir/cqp_part.antenna.tsv
  set table [open $antenna_table w]
  puts $table [join {pin direction use gate_area diff_area metal_area} "\t"]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND}} {
      puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] - - -] "\t"]
      continue
    }

    # Gates and diffusion on the net, the largest value of each cell pin
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm hasDefaultAntennaModel]} {
        set gate_area [expr {$gate_area + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
      }
      set diff_area [expr {$diff_area + [largest_area [$mterm getDiffArea]]}]
    }

    # Metal of the pin and its wire, the pads of one via in one group
    set pieces {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
    set pin_pieces [llength $pieces]
    set wire [$net getWire]
    set via_count 0
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        incr via_count
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend pieces [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $via_count]
          }
        }
      }
    }

    # Pieces reached from the pin: touching on one layer, or pads of one via
    set reached [lrepeat [llength $pieces] 0]
    set queue {}
    for {set index 0} {$index < $pin_pieces} {incr index} {
      lset reached $index 1
      lappend queue $index
    }
    while {[llength $queue] > 0} {
      set queue [lassign $queue index]
      lassign [lindex $pieces $index] layer x0 y0 x1 y1 group
      set other 0
      foreach piece $pieces {
        if {![lindex $reached $other]} {
          lassign $piece other_layer a0 b0 a1 b1 other_group
          if {($group ne "" && $other_group eq $group)
              || ($other_layer eq $layer && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0)} {
            lset reached $other 1
            lappend queue $other
          }
        }
        incr other
      }
    }
    set apart [llength [lsearch -all $reached 0]]
    if {$apart > 0} {
      puts "antenna: $apart pieces of net [$net getName] do not reach pin [$bterm getName] and are not counted"
    }

    # Area of each routing layer
    array unset boxes
    foreach piece $pieces flag $reached {
      if {$flag} {
        lappend boxes([lindex $piece 0]) [lrange $piece 1 4]
      }
    }
    set metal_areas {}
    foreach layer [[$block getTech] getLayers] {
      set name [$layer getName]
      if {[info exists boxes($name)]} {
        lappend metal_areas [format "%s:%.6f" $name [expr {[covered_area $boxes($name)] / double($dbu * $dbu)}]]
      }
    }
    puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
      [format %.6f $gate_area] [format %.6f $diff_area] [join $metal_areas ,]] "\t"]
  }
  close $table

  exec [env_or PYTHON_EXE python3] scripts/lef_antenna.py --lef $view_dir/cqp_part.abstract.lef \
    --table $antenna_table --out $view_dir/cqp_part.lef >@ stdout
}
