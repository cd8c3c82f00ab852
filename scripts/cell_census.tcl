# Cells of one level counted by the flow stage that added them and by class
# Environment: CENSUS_LEVEL, CENSUS_LAYOUT (the level's layout folder), CENSUS_NETLIST,
# CENSUS_LEFS, CENSUS_DIR (where LEVEL.csv and LEVEL.txt are written)
set level $::env(CENSUS_LEVEL)
set layout $::env(CENSUS_LAYOUT)
set netlist $::env(CENSUS_NETLIST)
set out_dir $::env(CENSUS_DIR)

proc fail {message} {
  puts "census: FAIL $message"
  exit 1
}

# Saved stages: the stage name, the file, and the flow report that counts its cells
set saved_stages [list \
  [list synthesis $netlist {}] \
  [list 1_floorplan $layout/1_floorplan.def {}] \
  [list 2_place $layout/2_place.def $layout/2_place.rpt] \
  [list 3_cts $layout/3_cts.def $layout/3_cts.rpt] \
  [list 4_groute $layout/4_groute.def $layout/4_groute.rpt] \
  [list 5_route $layout/5_route.def $layout/5_route.rpt] \
  [list final $layout/final.def $layout/6_eco.rpt]]
foreach saved $saved_stages {
  lassign $saved stage file report
  foreach needed [list $file $report] {
    if {$needed ne "" && ![file readable $needed]} {
      fail "$needed is missing or unreadable"
    }
  }
}

set classes {logic flop clock_gate clock_buffer reset_buffer config_buffer enable_buffer data_buffer
  constant_buffer hold_delay tie antenna physical spare macro}
set headings {logic flop gate clock reset config enable data const hold tie diode phys spare macro}
set flow_stages {synthesis floorplan {placement repair} {clock tree} {setup and hold repair} routing eco}

# Cells that pass a signal on unchanged (or inverted) and are looked through when tracing nets
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock nets: every net that reaches a clock pin through repeaters and clock gates. A clock pin
# is CLK of a flop or clock gate, an SRAM's *_CLK, or a hardened block's input named *clk.
proc clock_pins {master} {
  global clock_pins_of
  set master_name [$master getName]
  if {![info exists clock_pins_of($master_name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$master isBlock] ? [string match *clk $pin] || [string match *_CLK $pin] : $pin eq "CLK"} {
        lappend pins $pin
      }
    }
    set clock_pins_of($master_name) $pins
  }
  return $clock_pins_of($master_name)
}

proc mark_clock_nets {block} {
  global clock_net
  array unset clock_net
  foreach inst [$block getInsts] {
    foreach pin [clock_pins [$inst getMaster]] {
      set net [[$inst findITerm $pin] getNet]
      while {$net ne "NULL" && ![info exists clock_net([$net getName])]} {
        set clock_net([$net getName]) 1
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [$driver getMaster]
        if {[is_clock_gate $master]} {
          set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
          set net [[$driver findITerm A] getNet]
        } else {
          break
        }
      }
    }
  }
}

# Ends of a net, followed through repeaters: counts of reset, enable and mux select pins and
# of every other end, output ports included and antenna diodes left out
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match *rst_n $pin] || [string match *clear_n $pin]} {
      return reset
    }
    if {[regexp {^[AB]_(BIST_)?(MEN|WEN|REN|EN)$} $pin] || [string match *_en $pin]} {
      return enable
    }
    return other
  }
  if {$pin in {RESET_B SET_B}} {
    return reset
  }
  if {$pin in {SCE SE} || ($pin eq "GATE" && [is_clock_gate $master])} {
    return enable
  }
  if {[regexp {^sg13g2_mux} [$master getName]] && [regexp {^S[0-9]?$} $pin]} {
    return select
  }
  return other
}

proc net_ends {net} {
  global ends_of
  if {$net eq "NULL"} {
    return {0 0 0 0}
  }
  set name [$net getName]
  if {[info exists ends_of($name)]} {
    return $ends_of($name)
  }
  set ends_of($name) {0 0 0 1}
  array set count {reset 0 enable 0 select 0 other 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^sg13g2_antenna} [[$load getMaster] getName]]} {
      continue
    }
    if {[is_repeater [$load getMaster]]} {
      set output [output_iterm $load]
      if {$output ne ""} {
        lassign [net_ends [$output getNet]] reset enable select other
        incr count(reset) $reset
        incr count(enable) $enable
        incr count(select) $select
        incr count(other) $other
      }
      continue
    }
    set kind [end_kind $iterm]

    # Gates in front of the reset pins, such as a reset synchronizer's input and its scan
    # mode bypass, count as reset ends when all that they drive is reset
    set output [output_iterm $load]
    if {$kind eq "other" && $output ne "" && ![[$load getMaster] isBlock]
        && [[$load getMaster] findMTerm CLK] eq "NULL"} {
      lassign [net_ends [$output getNet]] reset enable select other
      if {$reset > 0 && $enable + $select + $other == 0} {
        set kind reset
      }
    }
    incr count($kind)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count(other)
    }
  }
  set ends_of($name) [list $count(reset) $count(enable) $count(select) $count(other)]
  return $ends_of($name)
}

# Root driver of a net upstream through repeaters: {port name}, {cell name master}, or nothing
proc net_root {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_repeater [$driver getMaster]] || [$driver findITerm A] eq "NULL"} {
      return [list cell [$driver getName] [[$driver getMaster] getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Class of a master, where the master alone decides it
proc master_class {master} {
  global master_classes
  set master_name [$master getName]
  if {[info exists master_classes($master_name)]} {
    return $master_classes($master_name)
  }
  set signal_pins 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^sg13g2_antenna} $master_name]} {
    set class antenna
  } elseif {$signal_pins == 0 || [regexp {^sg13g2_(fill|decap)} $master_name]} {
    set class physical
  } elseif {[regexp {^sg13g2_tie} $master_name]} {
    set class tie
  } elseif {[is_clock_gate $master]} {
    set class clock_gate
  } elseif {[$master findMTerm CLK] ne "NULL" || [regexp {^sg13g2_dl[hl]} $master_name]} {
    set class flop
  } elseif {[regexp {^sg13g2_dlygate} $master_name]} {
    set class hold_delay
  } elseif {[is_repeater $master]} {
    set class repeater
  } elseif {$outputs > 0} {
    set class logic
  } else {
    set class ""
  }
  set master_classes($master_name) $class
  return $class
}

# Class of a cell. Buffers and inverters that synthesis placed are logic. Those of the flow
# are clock buffers on a clock net, hold buffers by their name, and the rest go by the net
# they drive: constant when a tie cell drives it (the flops without a reset have RESET_B tied
# high, and repair buffers that net like any other), reset when every end is an asynchronous
# reset or set pin or a gate in front of one, configuration when the root driver is a
# configuration register (u_config) or a cfg_* port, enable when every end is a scan enable,
# clock gate enable, SRAM enable or one of eight or more mux selects, and data otherwise.
proc class_of {inst} {
  global synthesized clock_net
  set name [$inst getName]
  if {[string match spare_* $name]} {
    return spare
  }
  set class [master_class [$inst getMaster]]
  if {$class ne "repeater"} {
    return $class
  }
  if {[info exists synthesized($name)]} {
    return logic
  }
  set output [output_iterm $inst]
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  if {[regexp {^(clkbuf_|clkload)|_clock_delay} $name]
      || ($net ne "NULL" && [info exists clock_net([$net getName])])} {
    return clock_buffer
  }
  if {[string match hold* $name]} {
    return hold_delay
  }
  lassign [net_root [[$inst findITerm A] getNet]] root_kind root root_master
  if {$root_kind eq "cell" && [regexp {^sg13g2_tie} $root_master]} {
    return constant_buffer
  }
  lassign [net_ends $net] reset enable select other
  if {$reset > 0 && $enable + $select + $other == 0} {
    return reset_buffer
  }
  if {($root_kind eq "port" && [string match cfg_* $root])
      || ($root_kind eq "cell" && [string match u_config.* $root])} {
    return config_buffer
  }
  if {$reset + $other == 0 && $enable + $select > 0 && ($select == 0 || $select >= 8)} {
    return enable_buffer
  }
  return data_buffer
}

# Unit: the first level of the instance name. Cells without one are the level's glue
# logic when synthesis made them, and the flow's own otherwise.
proc unit_of {name is_block} {
  global synthesized
  if {[string first . $name] >= 0 || $is_block} {
    return [lindex [split $name .] 0]
  }
  return [expr {[info exists synthesized($name)] ? "(glue)" : "(flow)"}]
}

# Each saved stage in turn
suppress_message ORD 2011
foreach lef $::env(CENSUS_LEFS) {
  read_lef $lef
}
set stage_names {}
foreach saved $saved_stages {
  lassign $saved stage file report
  lappend stage_names $stage
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  if {$stage eq "synthesis"} {
    set read_error [catch {read_verilog $file; link_design $level} message]
  } else {
    set read_error [catch {read_def $file} message]
  }
  set block [ord::get_db_block]
  if {$read_error || $block eq "NULL"} {
    fail "$file could not be read: $message"
  }
  if {[$block getName] ne $level} {
    fail "$file holds design [$block getName], not $level"
  }
  set insts [$block getInsts]
  if {[llength $insts] == 0} {
    fail "$file holds no cells"
  }
  array unset ends_of
  mark_clock_nets $block
  set flow_count($stage) 0
  set unclassed {}
  foreach inst $insts {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$stage eq "synthesis"} {
      set synthesized($name) 1
    }
    set class [class_of $inst]
    if {$class eq ""} {
      lappend unclassed "$name ($master_name)"
      continue
    }
    set cell_master($stage,$name) $master_name
    set cell_class($stage,$name) $class
    set all_names($name) 1
    if {$class ni {macro spare} && ![string match sg13g2_fill_* $master_name]} {
      incr flow_count($stage)
    }
    if {$stage eq "final"} {
      set cell_unit($name) [unit_of $name [expr {$class eq "macro"}]]
    }
  }
  if {[llength $unclassed] > 0} {
    fail "$stage: [llength $unclassed] cells fit no class: [join [lrange $unclassed 0 9] {, }]"
  }
  puts "census: $stage read, [llength $insts] cells"
}

# Counts start at zero for every row and class
proc tally {row class {amount 1}} {
  global counts
  if {![info exists counts($row,$class)]} {
    set counts($row,$class) 0
  }
  incr counts($row,$class) $amount
}
foreach class $classes {
  foreach stage $flow_stages {
    foreach change {added removed resized} {
      tally [list $change $stage] $class 0
    }
  }
  foreach stage $stage_names {
    tally [list present $stage] $class 0
  }
}

# The flow stage of a change seen in a saved stage. Clock tree synthesis and the repairs
# after it share 3_cts, so there the cell's class decides.
proc flow_stage {stage class} {
  switch -- $stage {
    synthesis { return synthesis }
    1_floorplan { return floorplan }
    2_place { return {placement repair} }
    3_cts { return [expr {$class eq "clock_buffer" ? "clock tree" : "setup and hold repair"}] }
    4_groute - 5_route { return routing }
    final { return eco }
  }
}

# A cell is classed as it stands in the last saved stage of each stretch in which it is
# present, so each class's additions less its removals give the final count
set last_index [expr {[llength $stage_names] - 1}]
foreach name [array names all_names] {
  set start -1
  for {set index 0} {$index <= $last_index} {incr index} {
    set stage [lindex $stage_names $index]
    set present [info exists cell_master($stage,$name)]
    if {$present} {
      tally [list present $stage] $cell_class($stage,$name)
    }
    if {$present && $start < 0} {
      set start $index
    }
    if {$start >= 0 && (!$present || $index == $last_index)} {
      set end [expr {$present ? $index : $index - 1}]
      set class $cell_class([lindex $stage_names $end],$name)
      tally [list added [flow_stage [lindex $stage_names $start] $class]] $class
      if {!$present} {
        tally [list removed [flow_stage $stage $class]] $class
      }
      for {set step [expr {$start + 1}]} {$step <= $end} {incr step} {
        set before [lindex $stage_names [expr {$step - 1}]]
        set after [lindex $stage_names $step]
        if {$cell_master($before,$name) ne $cell_master($after,$name)} {
          tally [list resized [flow_stage $after $class]] $class
        }
      }
      set start -1
    }
  }
  if {[info exists cell_class(final,$name)]} {
    tally [list unit $cell_unit($name)] $cell_class(final,$name)
    set unit_seen($cell_unit($name)) 1
  }
}

# Units in name order, the unnamed groups last
set units [lsort [array names unit_seen]]
set units [concat [lsearch -all -inline -not -glob $units (*)] [lsearch -all -inline -glob $units (*)]]
foreach unit $units {
  foreach class $classes {
    tally [list unit $unit] $class 0
  }
}

proc row_total {row} {
  global classes counts
  set total 0
  foreach class $classes {
    incr total $counts($row,$class)
  }
  return $total
}

# Placed cells leave out fill and other cells without function, spares and macros
proc placed_count {row} {
  global counts
  return [expr {[row_total $row] - $counts($row,physical) - $counts($row,spare) - $counts($row,macro)}]
}

# Checks: the ledger closes on the final stage, and the placed cells match the flow's reports
foreach class $classes {
  set balance 0
  foreach stage $flow_stages {
    incr balance $counts([list added $stage],$class)
    incr balance [expr {-$counts([list removed $stage],$class)}]
  }
  if {$balance != $counts([list present final],$class)} {
    fail "$class: additions less removals give $balance, the final stage holds $counts([list present final],$class)"
  }
}

# The flow counts every cell but macros, spare cells with their ties and sg13g2_fill_*, so decap
# and tap cells are in its figure and not in ours. The two agree while the level holds none of
# them, and the check holds the census to the flow's own rule, which must always give the
# report's figure.
foreach saved $saved_stages {
  lassign $saved stage file report
  if {$report eq ""} {
    continue
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^placed_cells (\d+)$} $text -> reported]} {
    fail "$report has no placed_cells line"
  }
  if {$flow_count($stage) != $reported} {
    fail "$stage holds $flow_count($stage) cells besides macros and fill, $report says $reported"
  }
  set reported_cells($stage) $reported
}

# CSV, long format
file mkdir $out_dir
set csv [open $out_dir/$level.csv w]
puts $csv "level,stage,change,unit,class,count"
foreach change {added removed resized} {
  foreach stage $flow_stages {
    if {$change ne "added" && $stage eq "synthesis"} {
      continue
    }
    foreach class $classes {
      puts $csv "$level,$stage,$change,all,$class,$counts([list $change $stage],$class)"
    }
  }
}
foreach stage $stage_names {
  foreach class $classes {
    puts $csv "$level,$stage,present,all,$class,$counts([list present $stage],$class)"
  }
  puts $csv "$level,$stage,placed,all,all,[placed_count [list present $stage]]"
}
foreach unit $units {
  foreach class $classes {
    puts $csv "$level,final,present,$unit,$class,$counts([list unit $unit],$class)"
  }
}
close $csv

# Text table
proc table_line {label row} {
  global classes counts
  set line [format "%-24s" $label]
  foreach class $classes {
    append line [format "%7d" $counts($row,$class)]
  }
  append line [format "%8d" [row_total $row]]
  append line [format "%8d" [placed_count $row]]
  return $line
}

proc table_head {label} {
  global headings
  set line [format "%-24s" $label]
  foreach heading $headings {
    append line [format "%7s" $heading]
  }
  append line [format "%8s%8s" total placed]
  return $line
}

set lines {}
lappend lines "Cell census of $level, read from $layout"
lappend lines ""
lappend lines [table_head "added by"]
foreach stage $flow_stages {
  lappend lines [table_line $stage [list added $stage]]
}
lappend lines ""
lappend lines [table_head "removed by"]
foreach stage [lrange $flow_stages 1 end] {
  lappend lines [table_line $stage [list removed $stage]]
}
lappend lines ""
lappend lines [table_head "resized by"]
foreach stage [lrange $flow_stages 1 end] {
  lappend lines [table_line $stage [list resized $stage]]
}
lappend lines ""
lappend lines "[table_head {held in}]  flow report"
foreach saved $saved_stages {
  set stage [lindex $saved 0]
  set line [table_line $stage [list present $stage]]
  if {[info exists reported_cells($stage)]} {
    append line [format "%13d" $reported_cells($stage)]
  }
  lappend lines $line
}
lappend lines ""
lappend lines [table_head "final, by unit"]
foreach unit $units {
  lappend lines [table_line $unit [list unit $unit]]
}
lappend lines [table_line total [list present final]]
lappend lines ""
lappend lines "gate: clock gates. clock: clock buffers and inverters. reset, config, enable, data, const:"
lappend lines "the flow's buffers and inverters by the net they drive. hold: hold buffers and delay cells."
lappend lines "diode: antenna diodes. phys: fill and other cells without function. placed: all but"
lappend lines "phys, spare and macro. The flow report counts all but macros, spares and fill. A cell is counted"
lappend lines "in the class it has when last saved, and resized means the same name on another master"
lappend lines "(the floorplan's are the scan flop swap)."
set table [open $out_dir/$level.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
