# Procedures that the layout steps of both levels use
source flow/lib/spare.tcl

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
proc loaded_corners {} {
  return [env_or VIEW_CORNER {slow fast}]
}

proc read_kit_libs {macros {extra_libs {}}} {
  set corners [loaded_corners]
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

  # A level may hold every net to a tighter transition than the constraints give
  if {[info exists ::flow_max_transition]} {
    set_max_transition $::flow_max_transition [current_design]
  }
}

# Case analysis holds the scan ports' nets constant, so the timer gives them no transition
# and repair passes them by, though the sign-off judges them. A level that lists its scan
# ports and their values (free_case_ports) has them freed while repair and its count run.
proc free_case_ports {} {
  if {[info exists ::free_case_ports]} {
    unset_case_analysis [get_ports [dict keys $::free_case_ports]]
  }
}

proc hold_case_ports {} {
  if {[info exists ::free_case_ports]} {
    dict for {port value} $::free_case_ports {
      set_case_analysis $value [get_ports $port]
    }
  }
}

proc repair_level_design {args} {
  free_case_ports
  repair_design {*}$args
  hold_case_ports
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
  write_spare_list $name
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

proc is_fill {master} {
  return [string match sg13g2_fill_* [$master getName]]
}

# Area of the standard cells in square microns, fill left out
proc standard_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} {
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

# Worst slack, total negative slack and failing ends of each clock at one corner
proc slack_by_clock {delay corner} {
  set figures [dict create]
  foreach clock [all_clocks] {
    dict set figures [get_name $clock] [list "" 0.0 0]
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    lassign [dict get $figures [get_name $clock]] worst total ends
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr ends
    }
    dict set figures [get_name $clock] [list $worst $total $ends]
  }
  return $figures
}

# Utilization, cell count, and setup and hold slack of each clock at each loaded corner.
# The spare cells and their ties are counted apart from the design's cells, and their
# area stays in the utilization and the cell area.
proc report_stage {name} {
  set dir [layout_dir]
  set report [open $dir/$name.rpt w]
  set cells 0
  set spares 0
  set spare_ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare_tie $inst]} {
      incr spare_ties
    } elseif {[is_spare_cell $inst]} {
      incr spares
    } elseif {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]]} {
      incr cells
    }
  }
  set utilization [expr {100.0 * ([standard_cell_area] + [macro_area]) / [core_area]}]
  puts $report [format "utilization_pct %.2f" $utilization]
  puts $report "placed_cells $cells"
  puts $report "spare_cells $spares"
  puts $report "spare_tie_cells $spare_ties"
  puts $report [format "cell_area_um2 %.0f" [standard_cell_area]]
  foreach corner [loaded_corners] {
    foreach {delay check} {max setup min hold} {
      if {$check eq "setup" && $corner eq "fast"} {
        continue
      }
      dict for {clock figures} [slack_by_clock $delay $corner] {
        lassign $figures worst total ends
        if {$worst eq ""} {
          puts $report "${check}_wns_${clock}_${corner}_ns none"
          continue
        }
        puts $report [format "%s_wns_%s_%s_ns %.3f" $check $clock $corner $worst]
        puts $report [format "%s_tns_%s_%s_ns %.3f" $check $clock $corner $total]
        puts $report "${check}_failing_ends_${clock}_${corner} $ends"
      }
    }
  }
  close $report
  puts [exec cat $dir/$name.rpt]
}

# What must hold before a placed level is handed on: every endpoint constrained,
# every macro legal, every supply pin on its net and the spare cells as inserted
proc check_level_clean {} {
  set block [ord::get_db_block]
  set faults {}

  # check_setup counts an endpoint that only a set_max_delay bounds (a synchronizer's first
  # stage behind an asynchronous input) as unconstrained. Such an endpoint is accepted
  # when a timed path with a finite slack ends on it, and named in the log.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set bounded 0
    if {$pin ne ""} {
      foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          set bounded 1
        }
      }
    }
    if {$bounded} {
      puts "check: $pin_name is bounded by a path delay exception alone"
    } else {
      lappend unconstrained $pin_name
    }
  }
  if {[llength $unconstrained] > 0} {
    lappend faults "unconstrained endpoints: [join $unconstrained {, }]"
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

  set mapping [expr {[info exists ::spare_mapping] ? $::spare_mapping : {}}]
  foreach fault [spare_faults $mapping] {
    lappend faults "spare cells: $fault"
  }

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "check: $fault"
    }
    error "check: [llength $faults] faults"
  }
  puts "check: constraints, macros, supplies and spare cells clean"
}

# Constraints again once the trees stand, so that port delays count from the registers'
# mean clock arrival at each corner and the clocks are propagated
proc read_constraints_with_trees {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Insertion and skew of each clock at each loaded corner
proc report_clock_trees {name} {
  set dir [layout_dir]
  set report [open $dir/$name.clocks.rpt w]
  foreach corner [loaded_corners] {
    foreach clock [all_clocks] {
      puts $report "corner $corner clock [get_name $clock]"
      sta::redirect_string_begin
      report_clock_latency -clock $clock -corner $corner -digits 3
      report_clock_skew -clock $clock -corner $corner -digits 3
      puts $report [sta::redirect_string_end]
    }
  }
  close $report
}

# Moves a reset synchronizer's clock pins onto the tree's net into the clock pin of the
# nearest hardened block, so that the release is launched late in the tree and moves with
# whatever insertion the trunk into the blocks has
proc clock_from_block_pin {clock_pins master port} {
  set block [ord::get_db_block]
  set pins [get_pins $clock_pins]
  if {[llength $pins] == 0} {
    error "clock: no synchronizer matches $clock_pins"
  }
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$first getAvgXY] found x y
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $port]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no $master to take $port from"
  }
  set net [$best getNet]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock: %s on %s, the net into %s/%s, %.0f um away" $clock_pins [$net getName] \
    [[$best getInst] getName] $port [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# Delays a reset synchronizer's clock, one buffer at a time in front of its clock pins, until
# the release that it launches meets hold and removal with the margin at the fast corner and
# its edge comes no earlier than the level's other registers of the clock see theirs. The
# synchronizer then adds no skew of its own to the tree. The scan chain's hop from the
# synchronizer into the next flop's scan input is no part of the release and is left to hold
# repair: it once set the count alone, at 15 buffers where the release needed 3.
proc delay_synchronizer_clock {clock_pins launch_cells clock buffer margin {limit 40}} {
  set pins [get_pins $clock_pins]
  set launch [get_cells $launch_cells]
  if {[llength $pins] == 0 || [llength $launch] == 0} {
    error "clock: no synchronizer matches $clock_pins"
  }
  set name [regsub -all {[^A-Za-z0-9]+} [lindex [split $launch_cells .] 0] _]
  set own [lmap pin $pins {get_full_name $pin}]
  set others {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $own && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend others $pin
    }
  }
  if {[llength $others] == 0} {
    error "clock: no register of $clock beside the synchronizer"
  }
  estimate_parasitics -placement
  set earliest [tcl::mathfunc::min {*}[lmap pin $others {get_property $pin arrival_max_rise}]]
  set added 0
  while 1 {
    estimate_parasitics -placement
    set paths {}
    foreach path [find_timing_paths -from $launch -path_delay min -corner fast -group_path_count 1000 \
        -endpoint_path_count 1] {
      if {[get_property [get_property $path endpoint] lib_pin_name] ne "SCD"} {
        lappend paths $path
      }
    }
    if {[llength $paths] == 0} {
      error "clock: no timed path from $launch_cells"
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set arrival [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {($slack >= $margin && $arrival >= $earliest) || $added >= $limit} {
      break
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    incr added
  }
  puts [format "clock: %s released with %.3f ns of hold and removal slack at the fast corner, clocked at %.3f ns against the other registers' earliest %.3f ns at the slow corner, %d delay buffers" \
    $launch_cells $slack $arrival $earliest $added]
}

# Detailed route of a level whose global routes stand, then its fill
proc route_and_fill {name fill_cells} {
  set dir [layout_dir]
  detailed_route -output_drc $dir/$name.drc.rpt -verbose 1
  check_antennas -report_file $dir/$name.antenna.rpt

  # Fill takes only the plain fill cells, since the decap cells break Metal1 spacing
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $dir/$name.drc.rpt
}

# Database, DEF and netlist of a routed stage, then its extraction, read at every loaded corner
proc write_routed_stage {name sdc} {
  set dir [layout_dir]

  # The database and DEF are written before extraction, which would drop the router's patches
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
  write_spare_list $name

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $dir/$name.spef
  read_routed_parasitics $dir/$name.spef $sdc
}

# Port delays count from the mean clock arrival, so the wires are read before the
# constraints, and again after them so that the loads that these set are timed
proc read_routed_parasitics {spef sdc} {
  foreach corner [loaded_corners] {
    read_spef -corner $corner $spef
  }
  read_constraints_with_trees $sdc
  foreach corner [loaded_corners] {
    read_spef -corner $corner $spef
  }
}

# Ends that miss setup, or hold with a margin, at any loaded corner, and pins over a
# slew, load or fanout limit
proc routed_violations {hold_margin} {
  set count 0
  foreach corner [loaded_corners] {
    foreach {delay margin} [list max 0.0 min $hold_margin] {
      incr count [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]]
    }
  }
  free_case_ports
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  hold_case_ports
  return $count
}

# ECO round on a routed level: repairs against its extracted wires, the edits routed
# incrementally, then fill again. Nothing changes where nothing is left to repair.
proc repair_routed_level {fill_cells hold_margin repair_design_args} {
  set violations [routed_violations $hold_margin]
  if {$violations == 0} {
    puts "eco: nothing left to repair"
    return
  }
  puts "eco: $violations ends or pins to repair"
  remove_fillers
  global_route -start_incremental
  repair_level_design {*}$repair_design_args
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  route_and_fill 6_eco $fill_cells
}
