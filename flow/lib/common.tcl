# Procedures that the layout steps of both levels use

# Environment of a step, set by the make include
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc layout_dir {} {
  set dir [env_or LAYOUT_DIR build/[env_or LEVEL cqp_part]/layout]
  file mkdir $dir
  return $dir
}

# Kit views: LEF for a new design, Liberty at the slow and fast corners
proc read_kit_lefs {macros} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
  }
}

# A session that writes a timing view loads its one corner alone, since with both
# loaded the fast view takes the slow clock-to-output
proc read_kit_libs {macros {extra_libs {}}} {
  set corners [env_or VIEW_CORNER {slow fast}]
  array set stdcell_lib {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
  array set macro_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(STDCELL_DIR)/lib/$stdcell_lib($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macro_lib($corner).lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# A step starts from the netlist or from the database of the step before
proc read_design {top macros lefs netlist database {extra_libs {}}} {
  if {$database ne ""} {
    read_db $database
  } else {
    read_kit_lefs $macros
    foreach lef $lefs {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $top
  }
  read_kit_libs $macros $extra_libs
}

# Constraints, sign-off derates and wire values
proc read_constraints {sdc} {
  read_sdc $sdc
  # The sign-off on-chip variation, set again here in case the SDC leaves it out
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Routing tracks on the cells' grid, 0.48 um in x and 0.42 um in y up to Metal5.
# The kit's own pitches miss the cells' pins.
proc make_layer_tracks {top_layer} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  if {$top_layer eq "TopMetal2"} {
    make_tracks TopMetal2
  }
}

proc save_stage {name} {
  set dir [layout_dir]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

# Macros of one master, ordered by the channel number in their instance names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set index 0
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Cell that drives a net, or nothing for a port or an open net
proc driver_cell {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Keep-out box in microns, for placement only
proc placement_keepout {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  return $blockage
}

proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Area of the standard cells in square microns
proc standard_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}

# Utilization, cell count and slow-corner slack of each clock
proc report_stage {name} {
  set dir [layout_dir]
  set report [open $dir/$name.rpt w]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match *fill* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set utilization [expr {100.0 * ([standard_cell_area] + [macro_area]) / [core_area]}]
  puts $report [format "utilization_pct %.2f" $utilization]
  puts $report "placed_cells $cells"
  puts $report [format "cell_area_um2 %.0f" [standard_cell_area]]
  foreach clock [all_clocks] {
    set worst([get_name $clock]) ""
    set total([get_name $clock]) 0.0
    set ends([get_name $clock]) 0
  }
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set clock_name [get_name $clock]
    set slack [get_property $path slack]
    if {$worst($clock_name) eq "" || $slack < $worst($clock_name)} {
      set worst($clock_name) $slack
    }
    if {$slack < 0} {
      set total($clock_name) [expr {$total($clock_name) + $slack}]
      incr ends($clock_name)
    }
  }
  foreach clock_name [lsort [array names worst]] {
    if {$worst($clock_name) eq ""} {
      puts $report "wns_${clock_name}_ns none"
      continue
    }
    puts $report [format "wns_%s_ns %.3f" $clock_name $worst($clock_name)]
    puts $report [format "tns_%s_ns %.3f" $clock_name $total($clock_name)]
    puts $report "failing_ends_$clock_name $ends($clock_name)"
  }
  close $report
  puts [exec cat $dir/$name.rpt]
}

# What must hold before a placed level is handed on: every endpoint constrained,
# every macro legal and every supply pin on its net
proc check_level_clean {} {
  set block [ord::get_db_block]
  set faults {}

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained [regexp -all -line {^\s+\S} $text]
  if {[regexp {unconstrained endpoints} $text] || $unconstrained > 0} {
    lappend faults "unconstrained endpoints:\n$text"
  }

  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "grid of $net: $message"
    }
  }

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "check: $fault"
    }
    error "check: [llength $faults] faults"
  }
  puts "check: constraints, macros and supplies clean"
}
