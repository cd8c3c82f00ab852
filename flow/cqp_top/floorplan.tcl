# Top floorplan: four partitions in a row on the south edge, the top's logic and SRAMs in the north strip
source flow/cqp_top/setup.tcl
source flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parts {}
foreach index {0 1 2 3} {
  lappend parts [$block findInst u_part$index]
}
set part_master [[lindex $parts 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# Die: the row of partitions sets the width, and the 1.6 to 1 outline the height
set row_width [expr {4 * $part_width + 3 * $part_gap}]
set die_width [expr {$row_width + 2 * $edge_margin}]
set die_height [expr {$die_width / $aspect_ratio}]
set core_x0 [expr {20 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set sites [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set rows [expr {int(($die_height - 2 * $core_y0) / $row_height)}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_layer_tracks TopMetal2

# Partitions near the south edge of the core, north pins up. The rows under them hold the
# buffers and the rclk tree cells of the south ports, and the one next to the partitions is
# cut away with the halo.
set part_y [expr {$core_y0 + $port_rows * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, strip %.2f um high" \
  $die_width $die_height $part_width $part_height [expr {$core_y1 - $part_y - $part_height}]]
set x [expr {($die_width - $row_width) / 2.0}]
foreach part $parts {
  place_macro_at $part $x $part_y R0
  set x [expr {$x + $part_width + $part_gap}]
}

# SRAMs at the north edge of the strip, pins south towards the top's logic: the rewrite queue
# at the west end over partition 0, the bitmap at the east end over partition 3. Each blocks
# Metal1 to Metal4 over its width and the strip's height, so no east-west wire must pass
# under it. Over the channels between partitions, the wires of the strip crowded the rows
# under the rewrite queue, and global routing overflowed there.
set queue [lindex [macros_of $queue_master] 0]
set bitmap [lindex [macros_of $bitmap_master] 0]
set pin_exclusions {}
foreach {inst part side} [list $queue [lindex $parts 0] west $bitmap [lindex $parts 3] east] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$side eq "west"} {
    set x0 [expr {$site_width * ceil([[$part getBBox] xMin] / double($dbu) / $site_width)}]
  } else {
    set x0 [expr {$site_width * floor(([[$part getBBox] xMax] / double($dbu) - $width) / $site_width)}]
  }
  set y0 [expr {$core_y1 - $row_height * ceil($height / $row_height)}]
  place_macro_at $inst $x0 $y0 R0
  placement_keepout [expr {$x0 - $pin_halo}] [expr {$y0 - $pin_halo}] [expr {$x0 + $width + $pin_halo}] $core_y1
  lappend pin_exclusions -exclude [format "top:%.2f-%.2f" [expr {$x0 - $pin_halo}] [expr {$x0 + $width + $pin_halo}]]
}
set middle [expr {$die_width / 2.0}]

# No rows under the partitions, in the channels between them or under the SRAMs
cut_rows -halo_width_x [expr {$part_gap / 2.0 + $site_width}] -halo_width_y 1.0

# cut_rows also takes away the port rows below the partitions, so these are made again over
# the core's width, all but the one next to the partitions
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
for {set row 0} {$row < $port_rows - 1} {incr row} {
  odb::dbRow_create $block port_row_$row $site [expr {round($core_x0 * $dbu)}] \
    [expr {round(($core_y0 + $row * $row_height) * $dbu)}] [expr {$row % 2 ? "MX" : "R0"}] \
    HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}

# The port rows are kept free during global placement, which would otherwise spread the
# strip's logic into them and draw its wires down the channels. Placement opens them for
# the port buffers.
placement_keepout $core_x0 $core_y0 $core_x1 $part_y

source flow/cqp_top/scan.tcl

# Pins: each partition's south signals under it, everything else on the north edge
set part_x [expr {($die_width - $row_width) / 2.0}]
foreach index {0 1 2 3} {
  set first [expr {36 * $index}]
  set symbols {}
  for {set bit $first} {$bit < $first + 36} {incr bit} {
    lappend symbols "ws_sym\[$bit\]"
  }
  set south [concat [get_ports $symbols] [get_ports "rb${index}_sym*"] [get_ports "rclk$index"] [get_ports "sig_lost\[$index\]"]]
  set_io_pin_constraint -pin_names $south \
    -region [format "bottom:%.2f-%.2f" $part_x [expr {$part_x + $part_width}]]
  lappend south_ports {*}$south
  set part_x [expr {$part_x + $part_width + $part_gap}]
}
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_ports $port] < 0} {
    lappend north_ports $port
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$middle - 240.0}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name wclk -layer Metal4 -location [list [expr {$middle + 480.0}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 40 {*}$pin_exclusions

source flow/cqp_top/pdn.tcl

save_stage 1_floorplan
