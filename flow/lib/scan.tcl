# Scan flops: swap after the floorplan, stitch by location after a first placement

array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Extra area in square microns that the swap will bring
proc scan_swap_area {} {
  global scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set extra 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
      set twin [$db findMaster $scan_twin([$master getName])]
      set extra [expr {$extra + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $extra
}

# Each flop becomes its scan twin, with the test input looped to its own output until stitched
proc replace_scan_flops {enable_port} {
  global scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
    foreach {term net} $connections {
      [$twin findITerm $term] connect $net
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set term [[$input getMTerm] getName]
        if {$term in {A CLK}} {
          set next $input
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

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# A first synchronizer stage is named so by its wrapper, or samples a flop of another clock
proc is_first_sync_stage {inst domain} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]]} {
      set other [clock_source [[$iterm getInst] findITerm CLK]]
      return [expr {$other ne $domain}]
    }
  }
  return 0
}

# Flop that the output of a flop feeds directly, in the same domain
proc next_sync_stage {inst domain} {
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]
        && [clock_source [$load findITerm CLK]] eq $domain} {
      return $load
    }
  }
  return ""
}

# Flops of one clock in snake order over strips of rows, from north to south
proc snake_order {flops strip} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set band [expr {int([$box yMax] / $strip)}]
    set x [$box xMin]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch chains by location: each clock's flops go in snake order and are cut into equal chains.
# A synchronizer's second stage follows its first, so no chain ends on a first stage.
proc stitch_scan_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(4 * 3.78 * $dbu)}]

  array set members {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend members([clock_source [$inst findITerm CLK]]) $inst
    }
  }

  set clocks {}
  foreach chain $chains {
    lassign $chain index clock
    lappend chain_index($clock) $index
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  foreach domain [array names members] {
    if {$domain ni $clocks} {
      error "scan: [llength $members($domain)] flops on '$domain' belong to no chain"
    }
  }

  foreach clock $clocks {
    set followers {}
    foreach inst $members($clock) {
      if {[is_first_sync_stage $inst $clock]} {
        set second [next_sync_stage $inst $clock]
        if {$second ne ""} {
          set follower([$inst getName]) $second
          lappend followers [$second getName]
        }
      }
    }
    set placed_order {}
    foreach inst [snake_order $members($clock) $strip] {
      if {[$inst getName] in $followers} {
        continue
      }
      lappend placed_order $inst
      set name [$inst getName]
      while {[info exists follower($name)]} {
        set inst $follower($name)
        lappend placed_order $inst
        set name [$inst getName]
      }
    }

    set count [llength $chain_index($clock)]
    set length [expr {([llength $placed_order] + $count - 1) / $count}]
    set position 0
    foreach index $chain_index($clock) {
      set flops [lrange $placed_order $position [expr {$position + $length - 1}]]
      incr position $length
      set scan_in [$block findBTerm "$in_port\[$index\]"]
      set scan_out [$block findBTerm "$out_port\[$index\]"]
      set previous [$scan_in getNet]
      foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
      }
      set last [lindex $flops end]
      if {[is_first_sync_stage $last $clock]} {
        error "scan: chain $index ends on the first synchronizer stage [$last getName]"
      }
      set old [$scan_out getNet]
      $scan_out connect $previous
      remove_dangling $old
      puts "scan: chain $index on $clock, [llength $flops] flops"
    }
  }
}

# Net and tie cell left behind when a port is rewired
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *tie* [[$inst getMaster] getName]] && [llength [$inst getITerms]] <= 3} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
