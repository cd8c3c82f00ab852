# Metal-only ECO of a level: spare cells wired by a committed mapping, every cell held
#
# The route stage reads the released DEF, applies the mapping and routes only the nets whose
# pins changed. The router also moves neighbouring wires, whatever their wire type, so every
# other net is held as special wiring in this session, and scripts/splice_def.py then puts
# the new routes into the edited DEF, in which all other wires are the released ones. The
# final stage reads the spliced DEF and writes the database, netlist, extraction and reports.
# No cell is added, removed, moved or resized, fill and ties included, and nothing is repaired.
source flow/lib/common.tcl

set top [env_or LEVEL cqp_top]
set part_views [env_or PART_VIEWS build/cqp_part/views]
if {$top eq "cqp_part"} {
  set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
  set block_views {}
} else {
  set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  set block_views [list $part_views/cqp_part_CORNER.lib]
}
set dir [layout_dir]
set stage [env_or METAL_STAGE route]
set ::spare_mapping [read_spare_mapping $::env(ECO_MAP)]
set new_net_prefix [env_or ECO_NEW_NETS eco_]
set route_layers [env_or ECO_ROUTE_LAYERS {Metal1 Metal5}]
set guide_layers [env_or ECO_GUIDE_LAYERS {Metal2 Metal3}]

# The tie fanout of the spare insertion, which the spare check reads
set spare_tie_fanout 8

read_kit_lefs $macros
if {[llength $block_views]} {
  read_lef $part_views/cqp_part.lef
}

proc mapping_nets {mapping} {
  set nets {}
  dict for {cell pins} $mapping {
    dict for {pin net} $pins {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Route stage
if {$stage eq "route"} {
  read_def $::env(START_DEF)
  set block [ord::get_db_block]
  set_thread_count [env_or THREADS 8]

  # Edits. A spare leaves its tie on every pin, and its tie cell stays, driving whatever
  # inputs of its group are still unused.
  set touched [dict create]
  set losing [dict create]
  dict for {cell pins} $::spare_mapping {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: no cell $cell in the database"
    }
    if {[string match spare_* $cell] && ![is_spare_cell $inst]} {
      error "eco: $cell is a tie cell"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $cell has no pin $pin"
      }
      set net [$block findNet $name]
      if {[string match $new_net_prefix* $name]} {
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $name]
          $net setSigType SIGNAL
        }
      } elseif {$net eq "NULL"} {
        error "eco: net $name of $cell/$pin is not in the database and not named as new"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set losing [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
      }
      $iterm connect $net
      dict set touched $name 1
      puts "eco: $cell/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $name"
    }
    $inst setDoNotTouch $held

    # A used spare must leave its ties on every pin, as the level check asks later
    if {[is_spare_cell $inst]} {
      set faults [used_spare_faults $inst $pins]
      if {[llength $faults] > 0} {
        error "eco: [join $faults {; }]"
      }
    }
  }
  set touched [lsort [dict keys $touched]]
  set stream [open $dir/7_metal.nets.txt w]
  puts $stream [join $touched "\n"]
  close $stream
  puts "eco: [llength $touched] nets change pins: $touched"
  write_def $dir/7_metal_edits.def

  # Held wires: every other net becomes special, with its shapes as special wires. The
  # special writer rejects a rectangle that is odd in both directions, such as a pin patch,
  # so such a rectangle is held one unit wider; these shapes only block the router here.
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    # A net that only gains pins keeps its released wires, and the router adds the branches.
    # A net that loses pins is routed again, since its old wires would still reach them.
    if {[lsearch -sorted $touched [$net getName]] >= 0} {
      if {$wire ne "NULL" && [dict exists $losing [$net getName]]} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco: net [$net getName] holds a via that is not a technology via"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set x1 [$shape xMax]
        if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x1
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
  }
  puts "eco: $held_nets nets held as special wiring"

  # Routes of the changed nets. The detailed router rips up a net whose wires reach above
  # its top layer, and the flag's and config_value[0]'s released nets run on Metal4 and
  # Metal5, so it may use every layer up to Metal5; the global routes stay on the lower ones.
  set bottom [lindex $route_layers 0]
  set top_layer [lindex $route_layers end]
  set_routing_layers -signal [lindex $guide_layers 0]-[lindex $guide_layers end]
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
    -output_drc $dir/7_metal_route.drc.rpt -verbose 1
  write_def $dir/7_metal_routed.def
  puts "eco: routed on $bottom to $top_layer, guides on $guide_layers"
  exit
}

# Final stage: the spliced DEF as the routed level
read_def $dir/7_metal_spliced.def
set block [ord::get_db_block]

# A DEF holds neither the spare marks nor their count, so both come back from the release:
# the marks by name, as the placement set them, and the count from its spare list
protect_spare_cells
set released_spares 0
set stream [open $::env(START_SPARES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^spare_} $line]} {
    incr released_spares
  }
}
close $stream
odb::dbIntProperty_create $block spare_cells $released_spares
read_kit_libs $macros $block_views
set sdc [env_or SDC constraints/$top.func.sdc]
read_constraints $sdc
set_thread_count [env_or THREADS 8]
set_routing_layers -signal Metal2-TopMetal1

write_routed_stage final $sdc
report_stage 7_metal
report_clock_trees 7_metal

# New nets by layer, from the routed database: centre-line length of each wire and the via count
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set dbu [$block getDbUnitsPerMicron]
set stream [open $dir/7_metal.wires.rpt w]
puts $stream [format "%-34s %-10s %10s %6s" net layer length_um vias]
set changed_layers {}
foreach name [lsort [split [string trim [read [set nets_file [open $dir/7_metal.nets.txt]]]] "\n"]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  array unset length
  array unset vias
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set cut [[$shape getTechVia] getName]
        incr vias($cut)
        lappend changed_layers $cut
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      incr length($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
      lappend changed_layers $layer
    }
  }
  foreach layer [lsort [array names length]] {
    puts $stream [format "%-34s %-10s %10.2f %6s" $name $layer [expr {double($length($layer)) / $dbu}] ""]
  }
  foreach cut [lsort [array names vias]] {
    puts $stream [format "%-34s %-10s %10s %6d" $name $cut "" $vias($cut)]
  }
  if {$wire eq "NULL"} {
    puts $stream [format "%-34s %-10s %10s %6s" $name none 0 0]
  }
}
close $nets_file
close $stream
puts "eco: wires of the changed nets on [lsort -unique $changed_layers]"

# Every path through a new net at both corners
set stream [open $dir/7_metal.paths.rpt w]
puts $stream [format "%-34s %-6s %-6s %9s  %s" net corner check slack_ns endpoint]
foreach name [mapping_nets $::spare_mapping] {
  if {![string match $new_net_prefix* $name]} {
    continue
  }
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]
      foreach path $paths {
        puts $stream [format "%-34s %-6s %-6s %9.3f  %s" $name $corner $check [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
      if {[llength $paths] == 0} {
        puts $stream [format "%-34s %-6s %-6s %9s  %s" $name $corner $check none "no timed path"]
      }
    }
  }
}
close $stream

# Distance of each used spare from the other pins of its nets, for the choice of groups
set stream [open $dir/7_metal.distances.rpt w]
puts $stream [format "%-20s %-4s %-34s %-30s %8s" spare pin net other_pin distance_um]
dict for {cell pins} $::spare_mapping {
  set inst [$block findInst $cell]
  if {![is_spare_cell $inst]} {
    continue
  }
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    foreach other [[$block findNet $name] getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      puts $stream [format "%-20s %-4s %-34s %-30s %8.1f" $cell $pin $name \
        "[[$other getInst] getName]/[[$other getMTerm] getName]" [expr {double(abs($x - $ox) + abs($y - $oy)) / $dbu}]]
    }
  }
}
close $stream

detailed_route -check_only -output_drc $dir/7_metal.drc.rpt
puts "eco: [routed_violations 0.0] ends or pins that miss setup, hold or a limit"
check_level_clean
