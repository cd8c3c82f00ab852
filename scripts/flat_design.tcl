# Flat view of a level and every partition placed in it, at one corner and in one mode

source [file join [file dirname [info script]] timer_inputs.tcl]

# Partitions that each level places, by module name
set partitions(cqp_top) {cqp_part}
set partitions(cqp_part) {}
if {![info exists partitions($level)]} {
  error "unknown level $level"
}

# Routed netlist and parasitics of a level, as the layout flow writes them
proc level_netlist {name} {
  return [need_file [env_or NETLIST_$name $::build/$name/layout/final.v]]
}

proc level_parasitics {name} {
  return [need_file [env_or SPEF_$name $::build/$name/layout/final.spef]]
}

set netlists [list [level_netlist $level]]
foreach partition $partitions($level) {
  lappend netlists [level_netlist $partition]
}

# SRAM masters are taken from the netlists, so a new macro needs no edit here
set sram_masters {}
foreach netlist $netlists {
  set stream [open $netlist]
  foreach master [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]] {
    if {$master ni $sram_masters} {
      lappend sram_masters $master
    }
  }
  close $stream
}

read_liberty [need_file $pdk_ref/sg13g2_stdcell/lib/$stdcell_lib($corner).lib]
foreach master $sram_masters {
  read_liberty [need_file $pdk_ref/sg13g2_sram/lib/${master}_$macro_lib($corner).lib]
}

# The router reads the kit's LEFs before it links; the timer needs none
if {[info commands read_lef] ne ""} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
  }
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

# Parasitics of each level; a partition's are read once for every copy
read_spef [level_parasitics $level]
set partition_instances {}
foreach partition $partitions($level) {
  set spef [level_parasitics $partition]
  foreach instance [get_cells * -filter "ref_name == $partition"] {
    set name [get_full_name $instance]
    read_spef -path $name $spef
    lappend partition_instances $name
  }
  if {![llength $partition_instances]} {
    error "$level places no $partition"
  }
}

# The port budgets in the SDC count from the propagated tree
set ::clock_tree_built 1
read_sdc [need_file $constraints/$level.$mode.sdc]
if {[file exists $constraints/$level.flat.sdc]} {
  read_sdc $constraints/$level.flat.sdc
}
set_propagated_clock [all_clocks]

# Instance of a pin or cell name: a partition copy, or the level itself
proc owner_of {name} {
  foreach instance $::partition_instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return $::level
}

puts "flat: $level with [llength $partition_instances] partitions, corner $corner, mode $mode"
