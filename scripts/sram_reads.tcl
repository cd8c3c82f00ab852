# SRAM read paths of a level and its partitions: access time, capture registers, clock skew and slack

set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED) eq "1"}]

if {!$placed} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  # Placed database of one level
  # The router writes no SPEF before routing, and its DEF holds one level only, so a
  # partition placed in the top is timed by its abstract and Liberty view. Wires are
  # estimated from the placement, and clocks stay ideal because no tree is built yet.
  source [file join [file dirname [info script]] timer_inputs.tcl]

  if {[info commands read_def] eq ""} {
    error "the placed DEF needs openroad, since this timer has no read_def"
  }

  set platform [env_or PLATFORM_DIR ""]
  if {$platform eq ""} {
    error "PLATFORM_DIR is not set"
  }

  set def [need_file [env_or DEF_$level $build/$level/layout/2_place.def]]
  set stream [open $def]
  set text [read $stream]
  close $stream
  set sram_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
  unset text
  set blocks {}
  if {$level eq "cqp_top"} {
    set blocks {cqp_part}
  }

  read_lef [need_file $platform/lef/sg13g2_tech.lef]
  read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
  foreach master $sram_masters {
    read_lef [need_file $pdk_ref/sg13g2_sram/lef/$master.lef]
  }
  foreach block $blocks {
    read_lef [need_file $build/$block/views/$block.lef]
  }

  read_liberty [need_file $pdk_ref/sg13g2_stdcell/lib/$stdcell_lib($corner).lib]
  foreach master $sram_masters {
    read_liberty [need_file $pdk_ref/sg13g2_sram/lib/${master}_$macro_lib($corner).lib]
  }
  foreach block $blocks {
    read_liberty [need_file $build/$block/views/${block}_$corner.lib]
  }

  read_def $def

  set ::clock_tree_built 0
  read_sdc [need_file $constraints/$level.$mode.sdc]
  source $platform/setRC.tcl
  estimate_parasitics -placement

  set partition_instances {}
  puts "placed: $level from [file tail $def], corner $corner, mode $mode"
  if {[llength $blocks]} {
    puts "partitions are timed by their views ([join $blocks {, }]), and their SRAM reads are checked on their own placed databases"
  }
}

set failures {}
set grade [env_or GRADE 160]

# Read ports
# Each entry names the instance, its master, the read port and the clock of that port.
# A partition's entries are repeated for every copy that the level places.
set level_reads(cqp_top) {
  {u_residency.u_bitmap.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist A core_clk}
  {u_rewrite_queue.u_queue.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist A core_clk}
}
set level_reads(cqp_part) {
  {u_fifo0.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist B wclk}
  {u_fifo1.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist B wclk}
  {u_fifo2.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist B wclk}
  {u_fifo3.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist B wclk}
}

set reads $level_reads($level)
foreach instance $partition_instances {
  set partition [get_property [get_cells $instance] ref_name]
  foreach read $level_reads($partition) {
    lappend reads [lreplace $read 0 0 $instance/[lindex $read 0]]
  }
}

# Skew budget of a read pair in ns, by clock
# A core_clk read keeps about 0.4 ns of setup margin at the slow corner after the
# derates, so a capture register may see its clock at most 0.2 ns before the macro
# does. The wclk reads have the whole 20 ns period and no budget.
set skew_budgets {core_clk 0.2}

# Every SRAM of the view must be listed, so a new one can't go unchecked
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $cell]
  if {$name ni [lmap read $reads {lindex $read 0}]} {
    lappend failures "SRAM $name ([get_property $cell ref_name]) has no read port in the list"
  }
}

# Clock latency at a pin, midway between its early and late arrival so that the
# derates stay in the slack and don't count as skew (as in the clock report)
proc clock_latency {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $edge}]
}

proc ns {value {digits 3}} {
  if {$value eq ""} {
    return -
  }
  if {![string is double $value]} {
    return $value
  }
  return [format %.${digits}f $value]
}

set rows {}
foreach read $reads {
  lassign $read instance master port clock
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    lappend failures "SRAM $instance not found"
    continue
  }
  set found_master [get_property $cell ref_name]
  if {$found_master ne $master} {
    lappend failures "SRAM $instance is $found_master, expected $master"
    continue
  }
  set clock_pin [get_pins -quiet $instance/${port}_CLK]
  set douts [get_pins -quiet $instance/${port}_DOUT*]
  if {![llength $clock_pin] || ![llength $douts]} {
    lappend failures "SRAM $instance has no port $port"
    continue
  }
  set clock_pin_name [get_full_name $clock_pin]
  if {$clock ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
    lappend failures "$clock_pin_name is not clocked by $clock"
    continue
  }

  # Data outputs with loads; each must start a timed path
  set loaded {}
  foreach pin $douts {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded [get_full_name $pin]
    }
  }
  if {![llength $loaded]} {
    lappend failures "no data output of $instance port $port has a load"
    continue
  }

  # Worst path to every endpoint, through each data output that reaches it. The path
  # objects go stale once pin arrivals are queried, so names and figures are copied first.
  set ends [find_timing_paths -from $clock_pin -through $douts -path_delay max -group_path_count 10000000 \
    -endpoint_path_count [llength $douts] -unique_paths_to_endpoint]
  set paths {}
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    set register_clock ""
    set clock_pin_end [get_property $end endpoint_clock_pin]
    if {$clock_pin_end ne "" && $clock_pin_end ne "NULL"} {
      set register_clock [get_full_name $clock_pin_end]
    }
    lappend paths [list [get_full_name [$end pin]] [get_property $end slack] $points $register_clock]
  }
  if {![llength $paths]} {
    lappend failures "no timed path from $clock_pin_name through its data outputs"
    continue
  }

  set started {}
  set worst ""
  foreach path $paths {
    lassign $path endpoint slack points register_clock
    lappend started [lindex $points 0 0]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst $path
    }
  }
  foreach pin $loaded {
    if {$pin ni $started} {
      lappend failures "$pin has loads but no timed path"
    }
  }

  # Access time: the clock-to-output arc as the worst path has it, derated and at the
  # pin's own slew and load. It is read from the report, because before the tree is
  # built the path takes the ideal clock while the pin's arrival is the propagated one.
  lassign $worst endpoint slack points register_clock
  set dout [lindex $points 0 0]
  with_output_to_variable report [list report_checks -from $clock_pin -through [get_pins $dout] \
    -to [get_pins $endpoint] -path_delay max -format full -digits 4]
  set access ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)} $line -> delay pin] && $pin eq $dout} {
      set access $delay
    }
  }
  if {$access eq ""} {
    lappend failures "no clock-to-output delay of $dout in the report of its worst path"
  }
  set between {}
  foreach point [lrange $points 1 end-1] {
    set owner [get_full_name [[get_pins [lindex $point 0]] instance]]
    if {$owner ni $between} {
      lappend between $owner
    }
  }

  # Capture registers, by their clock pins
  set registers {}
  set others {}
  foreach path $paths {
    lassign $path other_endpoint - - other_clock
    if {$other_clock eq ""} {
      lappend others $other_endpoint
    } elseif {$other_clock ni $registers} {
      lappend registers $other_clock
    }
  }
  if {[llength $others]} {
    puts "note: $instance port $port also reaches [llength $others] endpoints without a register clock: [join $others {, }]"
  }

  # Skew to every capture register: its clock latency less the macro's. Before the tree
  # is built every clock pin sees the ideal clock, so there is no skew to judge.
  set budget -
  if {[dict exists $skew_budgets $clock]} {
    set budget [dict get $skew_budgets $clock]
  }
  set macro_latency ideal
  set worst_latency ideal
  set path_skew ideal
  set worst_skew ideal
  set worst_register -
  set over -
  if {!$placed} {
    set macro_latency [clock_latency $clock_pin $clock]
    if {$macro_latency eq ""} {
      lappend failures "$clock_pin_name has no clock arrival"
      continue
    }
    set worst_latency ""
    set path_skew ""
    set worst_skew ""
    set over 0
    foreach register $registers {
      set latency [clock_latency [get_pins $register] $clock]
      if {$latency eq ""} {
        lappend failures "$register has no clock arrival"
        continue
      }
      set skew [expr {$latency - $macro_latency}]
      if {$register eq $register_clock} {
        set worst_latency $latency
        set path_skew $skew
      }
      if {$worst_skew eq "" || $skew < $worst_skew} {
        set worst_skew $skew
        set worst_register $register
      }
      if {$budget ne "-" && -$skew > $budget} {
        incr over
      }
    }
    if {$over} {
      lappend failures [format "%s read %s port %s: %d registers see the clock more than %.2f ns before the macro, worst %s by %.3f ns" \
        $clock $instance $port $over $budget $worst_register [expr {-$worst_skew}]]
    }
  }

  lappend rows [list $instance $port $clock $access $macro_latency $worst_latency $path_skew $slack \
    $between $endpoint [llength $registers] $worst_skew $budget $over $worst_register]
}

puts ""
puts "core_clk [ns [get_property [get_clocks core_clk] period] 2] ns, wclk [ns [get_property [get_clocks wclk] period] 2] ns (grade $grade)"
if {$placed} {
  puts "clocks are ideal before the tree is built, so skew is not judged"
}

puts ""
puts "worst read path of each port (clock arrivals midway between early and late)"
puts [format "%-32s %4s %-8s %9s %12s %10s %7s %8s %5s %s" instance port clock access_ns macro_clk_ns reg_clk_ns \
  skew_ns slack_ns cells endpoint]
foreach row $rows {
  lassign $row instance port clock access macro_latency worst_latency path_skew slack between endpoint
  set count [expr {[llength $between] ? [llength $between] : "none"}]
  puts [format "%-32s %4s %-8s %9s %12s %10s %7s %8s %5s %s" $instance $port $clock [ns $access] \
    [ns $macro_latency] [ns $worst_latency] [ns $path_skew] [ns $slack] $count $endpoint]
}

puts ""
puts "cells between the data output and the worst capture register"
set listed 0
foreach row $rows {
  lassign $row instance port - - - - - - between
  if {[llength $between]} {
    puts "$instance $port: [join $between {, }]"
    incr listed
  }
}
if {!$listed} {
  puts "none: every worst path goes straight from the macro to its register"
}

puts ""
puts "skew to every capture register, its clock less the macro's (a negative skew costs the read)"
puts [format "%-32s %4s %9s %13s %9s %4s %s" instance port registers worst_skew_ns budget_ns over register]
foreach row $rows {
  lassign $row instance port - - - - - - - - registers worst_skew budget over worst_register
  puts [format "%-32s %4s %9d %13s %9s %4s %s" $instance $port $registers [ns $worst_skew] $budget $over $worst_register]
}
if {![llength $rows]} {
  lappend failures "no SRAM read was timed"
}

set stage [expr {$placed ? "placed" : "routed"}]
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "sram_reads: FAIL ($level $stage $mode $corner, grade $grade)"
  exit 1
}
puts "sram_reads: PASS ($level $stage $mode $corner, grade $grade)"
exit 0
