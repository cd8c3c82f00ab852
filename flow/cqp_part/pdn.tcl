# Partition power grid: Metal1 rails, Metal5 straps over the bands, and TopMetal1 straps that the top reaches and that feed the FIFOs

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

# Metal5 straps: VSS and VDD at half the pitch, each in the middle of a row, so that they
# clear the rails' via stacks. At 1.8 um wide they left the stacks of the VSS rails below
# them no room, and pdngen reported those rails as channels.
set band_strap_width 1.2
set band_strap_pitch [expr {20 * $row_height}]
set band_strap_offset [expr {$row_height / 2.0 - $band_strap_width / 2.0}]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $band_strap_width -pitch $band_strap_pitch \
  -offset $band_strap_offset -spacing [expr {$band_strap_pitch / 2.0 - $band_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# FIFO macros: stacked vias from the TopMetal1 straps down to their Metal4 pins.
# A TopMetal1 grid of their own would cut the core's straps over them and be left unjoined.
define_pdn_grid -name fifo -macro -cells $fifo_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen

# Metal5 straps of the columns
# pdngen drops every core strap that would cross the FIFOs' row, so the columns between the
# FIFOs get theirs here: the same width and phase as the band straps, from one FIFO edge to
# the next, with the via that pdngen used on the band straps where a TopMetal1 strap of the
# same net crosses.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set strap_dbu [expr {round($band_strap_width * $dbu)}]
set first_strap ""
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set band_straps($net_name) {}
  set columns_via($net_name) ""
  set top_straps($net_name) {}
  foreach swire [$net getSWires] {
    set wire($net_name) $swire
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal5"} {
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $metal5 && [$shape getDY] == $strap_dbu} {
              set columns_via($net_name) $via
            }
          }
        }
      } elseif {[$box getTechLayer] eq $metal5 && [$box getDY] == $strap_dbu} {
        lappend band_straps($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box getTechLayer] eq $top_metal} {
        lappend top_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $band_straps($net_name)] == 0 || $columns_via($net_name) eq ""} {
    error "pdn: pdngen made no Metal5 straps of $net_name"
  }
}
set vss_first [lindex [lsort -integer $band_straps(VSS)] 0]
set half_pitch [expr {round($band_strap_pitch * $dbu / 2.0)}]

set fifo_boxes {}
foreach fifo [macros_of $fifo_master] {
  lappend fifo_boxes [list [[$fifo getBBox] xMin] [[$fifo getBBox] xMax] [[$fifo getBBox] yMin] [[$fifo getBBox] yMax]]
}
set fifo_boxes [lsort -integer -index 0 $fifo_boxes]
set column_straps 0
set column_vias 0
for {set index 1} {$index < [llength $fifo_boxes]} {incr index} {
  lassign [lindex $fifo_boxes [expr {$index - 1}]] - x0 y0 y1
  lassign [lindex $fifo_boxes $index] x1
  if {$x1 - $x0 < 10 * $dbu} {
    continue
  }
  set step [expr {int(ceil(double($y0 + $strap_dbu / 2 - $vss_first) / $half_pitch))}]
  for {set center [expr {$vss_first + $step * $half_pitch}]} {$center + $strap_dbu / 2 <= $y1} {incr center $half_pitch} {
    set net_name [expr {(($center - $vss_first) / $half_pitch) % 2 == 0 ? "VSS" : "VDD"}]
    odb::dbSBox_create $wire($net_name) $metal5 $x0 [expr {$center - $strap_dbu / 2}] \
      $x1 [expr {$center + $strap_dbu / 2}] STRIPE
    incr column_straps
    foreach top $top_straps($net_name) {
      lassign $top left right
      if {$left >= $x0 && $right <= $x1} {
        odb::dbSBox_create $wire($net_name) $columns_via($net_name) [expr {($left + $right) / 2}] $center STRIPE
        incr column_vias
      }
    }
  }
}
puts [format "pdn: Metal5 straps %d over the bands, %d over the columns with %d vias" \
  [expr {[llength $band_straps(VSS)] + [llength $band_straps(VDD)]}] $column_straps $column_vias]
