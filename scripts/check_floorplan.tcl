# Holds a placed level and its flow settings to the floorplan and scan targets
# Environment: CHECK_LEVEL, CHECK_DEF, CHECK_LEFS, and CHECK_SETUP (default flow/LEVEL/setup.tcl)
set level $::env(CHECK_LEVEL)
set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level/setup.tcl"}]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
set passes 0

proc judge {ok text} {
  global faults passes
  if {$ok} {
    incr passes
    puts "pass  $text"
  } else {
    incr faults
    puts "FAIL  $text"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets of each level
if {$level eq "cqp_part"} {
  set utilization_range {55.0 57.0}
  set top_layer Metal5
  set grid_layer TopMetal1
  set south_ports {rclk sig_lost ws_sym* rb_sym*}
  set fifo_orient {R90 MXR90 R90 MXR90}
  set chain_clocks {core_clk core_clk core_clk core_clk wclk rclk}
  set band_strap_pitch 75.6
} else {
  set utilization_range {}
  set top_layer TopMetal1
  set grid_layer TopMetal2
  set south_ports {rclk* sig_lost* ws_sym* rb*_sym*}
  set fifo_orient {}
  set chain_clocks {core_clk core_clk wclk}
  set band_strap_pitch {}
}
set pin_halo 7.5
set back_halo 3.7

# Flow settings, as the level's setup file gives them
set settings [open $setup_file]
set setup_text [read $settings]
close $settings
foreach name {min_routing_layer max_routing_layer grid_pin_layer} {
  if {![regexp -line "^set $name (\\S+)" $setup_text -> setting($name)]} {
    set setting($name) none
  }
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lowest [lsearch $layer_order $setting(min_routing_layer)]
set highest [lsearch $layer_order $setting(max_routing_layer)]
judge [expr {$lowest >= 0 && $highest == [lsearch $layer_order $top_layer] && $lowest <= $highest}] \
  "routing layers $setting(min_routing_layer) to $setting(max_routing_layer), at most Metal1 to $top_layer"
judge [expr {$setting(grid_pin_layer) eq $grid_layer}] "supply pins on $setting(grid_pin_layer), expected $grid_layer"

# Ports: signal pins on the allowed layers and on their edge
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set south 0
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $grid_layer} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        lappend wrong_layer "$name on $layer"
      }
      if {$south && [$box yMin] != [$die yMin]} {
        lappend wrong_side "$name (south)"
      }
      if {!$south && [$box yMax] != [$die yMax]} {
        lappend wrong_side "$name (north)"
      }
    }
  }
}
judge [expr {[llength $wrong_side] == 0}] "pins on their edge [lrange $wrong_side 0 5]"
judge [expr {[llength $wrong_layer] == 0}] "pins on allowed layers [lrange $wrong_layer 0 5]"

# Utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {[llength $utilization_range] == 2} {
  lassign $utilization_range low high
  judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.2f%% within %.0f%% to %.0f%%" $utilization $low $high]
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"

# Port that clocks a pin, through buffers and clock gates
proc clock_port {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Macros: one row of turned FIFOs in channel order from west to east. The FIFOs of channels
# 0 and 1 face each other across column A, and those of channels 2 and 3 across column B.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins 0
  foreach edge {west east south north} {
    set count($edge) 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    incr pins
    incr count(west) [expr {[um [expr {[$pin xMin] - [$box xMin]}]] < 1.0}]
    incr count(east) [expr {[um [expr {[$box xMax] - [$pin xMax]}]] < 1.0}]
    incr count(south) [expr {[um [expr {[$pin yMin] - [$box yMin]}]] < 1.0}]
    incr count(north) [expr {[um [expr {[$box yMax] - [$pin yMax]}]] < 1.0}]
  }
  foreach edge {west east south north} {
    if {$pins > 0 && $count($edge) == $pins} {
      return $edge
    }
  }
  return none
}

proc pin_y {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  set box [$iterm getBBox]
  return [format %.2f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set fifos {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {(\d+)} [$inst getName] -> channel]} {
    lappend fifos [list $channel $inst]
  }
}
if {[llength $fifo_orient] > 0} {
  judge [expr {[llength $fifos] == 4}] "four FIFO macros ([llength $fifos] found)"
  set previous ""
  set first ""
  foreach entry [lsort -integer -index 0 $fifos] {
    lassign $entry channel inst
    set orient [$inst getOrient]
    judge [expr {$orient eq [lindex $fifo_orient $channel]}] \
      "FIFO $channel orientation $orient, expected [lindex $fifo_orient $channel]"
    set box [$inst getBBox]
    if {$first eq ""} {
      set first $box
    } else {
      judge [expr {[$box yMin] == [$first yMin] && [$box yMax] == [$first yMax]}] "FIFO $channel in the row of FIFO 0"
    }
    if {$previous ne ""} {
      judge [expr {[$box xMin] >= [$previous xMax]}] "FIFO $channel lies east of FIFO [expr {$channel - 1}]"
    }
    set previous $box

    # Pin edge towards the pair's column: east for the west FIFO of a pair, west for the east one
    set edge [pin_edge $inst]
    set expected [expr {$channel % 2 == 0 ? "east" : "west"}]
    set column [expr {$channel < 2 ? "A" : "B"}]
    judge [expr {$edge eq $expected}] "FIFO $channel pins on its $edge edge, expected $expected, towards column $column"

    # Keep-out: the macro, its pin halo on the pin edge and its back halo on the others
    foreach side {west east south north} {
      set halo($side) [expr {$side eq $edge ? $pin_halo : $back_halo}]
    }
    set keep_x0 [expr {[um [$box xMin]] - $halo(west)}]
    set keep_x1 [expr {[um [$box xMax]] + $halo(east)}]
    set keep_y0 [expr {[um [$box yMin]] - $halo(south)}]
    set keep_y1 [expr {[um [$box yMax]] + $halo(north)}]
    if {$edge eq "east"} {
      set face_x0 [um [$box xMax]]
      set face_x1 [expr {[um [$box xMax]] + 30.0}]
    } else {
      set face_x0 [expr {[um [$box xMin]] - 30.0}]
      set face_x1 [um [$box xMin]]
    }
    set intruders 0
    set facing 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      set x0 [um [$cell_box xMin]]
      set x1 [um [$cell_box xMax]]
      set y0 [um [$cell_box yMin]]
      set y1 [um [$cell_box yMax]]
      if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
        incr intruders
      }
      if {$edge in {east west} && $x1 > $face_x0 && $x0 < $face_x1 && $y1 > [um [$box yMin]] && $y0 < [um [$box yMax]]} {
        incr facing
      }
    }
    judge [expr {$intruders == 0}] "no cell within the keep-out of FIFO $channel ($intruders)"
    judge [expr {$facing > 0}] "FIFO $channel pins face a logic column ($facing cells within 30 um of its pin edge)"

    # Data flow: the write side, from the entry in the north band, north of the read side
    set write_y [pin_y $inst A_CLK]
    set read_y [pin_y $inst B_CLK]
    judge [expr {$write_y ne "" && $read_y ne "" && $write_y > $read_y}] \
      "FIFO $channel write clock A_CLK north of read clock B_CLK (at $write_y and $read_y um)"
    set write_clock [clock_port [$inst findITerm A_CLK]]
    set read_clock [clock_port [$inst findITerm B_CLK]]
    judge [expr {$write_clock eq "core_clk" && $read_clock eq "wclk"}] \
      "FIFO $channel port A on core_clk and port B on wclk (found: $write_clock, $read_clock)"
  }
}

# Partition grid: Metal5 straps of both nets over the north and south bands and over each
# column between the FIFOs, at the strap pitch, each joined to a TopMetal1 strap of its net
proc strap_via_on {net strap} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
        return 1
      }
    }
  }
  return 0
}

if {$band_strap_pitch ne "" && [llength $fifos] > 0} {
  set row_boxes {}
  foreach entry $fifos {
    set box [[lindex $entry 1] getBBox]
    lappend row_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set row_boxes [lsort -integer -index 0 $row_boxes]
  set row_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 2}]]
  set row_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
  set regions [list [list "the north band" [$core xMin] [$core xMax] $row_y1 [$core yMax]] \
    [list "the south band" [$core xMin] [$core xMax] [$core yMin] $row_y0]]
  set column_names {A B C D}
  set column 0
  for {set index 1} {$index < [llength $row_boxes]} {incr index} {
    set x0 [lindex $row_boxes [expr {$index - 1}] 1]
    set x1 [lindex $row_boxes $index 0]
    if {[um [expr {$x1 - $x0}]] >= 10.0} {
      lappend regions [list "column [lindex $column_names $column]" $x0 $x1 $row_y0 $row_y1]
      incr column
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]
              && [um [$box getDY]] >= 1.0} {
            lappend straps $box
          }
        }
      }
    }
    foreach region $regions {
      lassign $region name x0 x1 y0 y1
      set found 0
      set joined 0
      foreach strap $straps {
        set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        set overlap [expr {min([$strap xMax], $x1) - max([$strap xMin], $x0)}]
        if {$y > $y0 && $y < $y1 && 2 * $overlap >= $x1 - $x0} {
          incr found
          incr joined [strap_via_on $net $strap]
        }
      }
      set needed [expr {max(1, int([um [expr {$y1 - $y0}]] / $band_strap_pitch))}]
      judge [expr {$found >= $needed && $joined == $found}] \
        "Metal5 straps of $net_name over $name: $found, $joined joined to TopMetal1, at least $needed"
    }
  }
}

# Top outline: 1.6 to 1, partitions in a row on the south edge, SRAMs north of them
if {$level eq "cqp_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge [expr {abs($ratio - 1.6) < 0.01}] [format "outline %.3f to 1, expected 1.6" $ratio]
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cqp_part"} {
      lappend parts [list [[$inst getBBox] xMin] $inst]
    }
  }
  judge [expr {[llength $parts] == 4}] "four partitions ([llength $parts] found)"
  set previous ""
  set part_top 0
  foreach entry [lsort -integer -index 0 $parts] {
    set box [[lindex $entry 1] getBBox]
    # The rows under the partitions hold the south ports' buffers, four at most
    judge [expr {[um [expr {[$box yMin] - [$core yMin]}]] < 4 * 3.78 + 0.01}] "[[lindex $entry 1] getName] on the south edge of the core"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      judge [expr {$gap >= 19.9 && $gap <= 25.0}] [format "channel of %.2f um before %s, at most 25" $gap [[lindex $entry 1] getName]]
    }
    set previous $box
    set part_top [expr {max($part_top, [$box yMax])}]
  }
  foreach inst $macros {
    if {[string match RM_* [[$inst getMaster] getName]]} {
      judge [expr {[[$inst getBBox] yMin] >= $part_top}] "[$inst getName] in the north strip"
    }
  }
}

# Scan chains: from scan_in to scan_out, through buffers, each on one clock
# Output net of a buffer, inverter or delay cell whose input this is; repair may put them on a chain
proc repeater_output {iterm} {
  if {![$iterm isInputSignal]} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return ""
}

proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
      set through [repeater_output $iterm]
      if {$through ne ""} {
        lappend pending $through
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set through [repeater_output $iterm]
      if {$through ne ""} {
        lappend pending $through
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set index 0
foreach expected $chain_clocks {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set clocks {}
  set length 0
  set last ""
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set flop [next_in_chain $net]
    if {$flop eq ""} {
      break
    }
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  set closed [expr {$last ne "" && [reaches_port $net "scan_out\[$index\]"]}]
  judge [expr {$closed && $length > 0}] "chain $index runs from scan_in to scan_out ($length flops)"
  judge [expr {$clocks eq [list $expected]}] "chain $index on one clock, $expected (found: $clocks)"
  judge [expr {$last eq "" || ![string match *stage1* [$last getName]]}] "chain $index does not end on a first synchronizer stage"
  incr chained $length
  incr index
}
if {[llength $chain_clocks] > 0} {
  judge [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"
  set enable [$block findBTerm scan_en]
  set enable_loads [expr {$enable eq "NULL" ? -1 : [llength [[$enable getNet] getITerms]]}]
  judge [expr {$enable_loads > 0 && $enable_loads <= 16}] "scan_en drives a buffer tree ($enable_loads loads at the port)"
}

puts "check_floorplan $level: $passes passed, $faults failed"
if {$faults > 0} {
  exit 1
}
