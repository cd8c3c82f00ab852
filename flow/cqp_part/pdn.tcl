# Partition power grid: Metal1 rails, and TopMetal1 straps that the top reaches and that feed the FIFOs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps: VSS at the offset from the core's west edge, VDD half a pitch east of it
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Supply pins of the turned FIFOs
# Their Metal4 supply pins run east to west, so only the TopMetal1 straps cross them, and
# the short VDD! pins reach only 47 um in from the pin edge. The straps move by whole sites
# from the usual offset until every such pin lies under a strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set supply_pins {}
foreach fifo [macros_of $fifo_master] {
  set transform [$fifo getTransform]
  foreach iterm [$fifo getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set phase [expr {[[$iterm getNet] getName] eq "VDD" ? $strap_pitch / 2.0 : 0.0}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        lappend supply_pins [list $phase [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

# Strap offsets nearest the usual one first; a strap counts only where it lies whole on the pin
set candidates {}
for {set step 0} {$step * $site_width < $strap_pitch} {incr step} {
  foreach offset [lsort -unique -real [list [expr {$strap_offset + $step * $site_width}] [expr {$strap_offset - $step * $site_width}]]] {
    if {$offset >= 0 && $offset < $strap_pitch} {
      lappend candidates $offset
    }
  }
}
set chosen ""
foreach offset $candidates {
  set missed 0
  foreach pin $supply_pins {
    lassign $pin phase x0 x1
    set first [expr {$core_x0 + $offset + $phase}]
    set low [expr {max($x0, $core_x0) + $strap_width / 2.0}]
    set center [expr {$first + max(0.0, ceil(($low - $first) / $strap_pitch)) * $strap_pitch}]
    if {$center > min($x1, $core_x1) - $strap_width / 2.0} {
      incr missed
    }
  }
  if {$missed == 0} {
    set chosen $offset
    break
  }
}
if {$chosen eq ""} {
  error "pdn: no TopMetal1 strap offset reaches every supply pin of the FIFOs"
}
set strap_offset $chosen
puts [format "pdn: TopMetal1 straps at offset %.2f um reach all %d supply pins of the FIFOs" \
  $strap_offset [llength $supply_pins]]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# FIFO macros: stacked vias from the TopMetal1 straps down to their Metal4 pins.
# A TopMetal1 grid of their own would cut the core's straps over them and be left unjoined.
define_pdn_grid -name fifo -macro -cells $fifo_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen
