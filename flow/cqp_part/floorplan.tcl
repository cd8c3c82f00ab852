# Channel partition floorplan: four write FIFOs turned a quarter in one row, each pair facing a logic column
source flow/cqp_part/setup.tcl
source flow/lib/scan.tcl

# FIFO master and its pin edge
set fifos [macros_of $fifo_master]
if {[llength $fifos] != 4} {
  error "floorplan: expected 4 macros of $fifo_master, found [llength $fifos]"
}
set fifo_master_db [[lindex $fifos 0] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width [expr {double([$fifo_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$fifo_master_db getHeight]) / $dbu}]

# The turns below need every signal pin of the master on its south edge, so that R90 puts
# them east and MXR90 west, and its write clock east of its read clock, so that both turns
# put the write side north of the read side
foreach mterm [$fifo_master_db getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] != 0} {
    error "floorplan: pin [$mterm getName] of $fifo_master is not on its south edge"
  }
  set pin_x([$mterm getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$pin_x(A_CLK) <= $pin_x(B_CLK)} {
  error "floorplan: A_CLK of $fifo_master lies west of B_CLK"
}
set turned_width $macro_height
set turned_height $macro_width

# Core height from the utilization target
# The cells counted are those at placement: the netlist, its scan flops and the growth that
# placement repair was seen to add. Macros count as used area.
set cell_area [expr {([standard_cell_area] + [scan_swap_area]) * (1.0 + $placement_growth)}]
set used_area [expr {$cell_area + 4 * $macro_width * $macro_height}]

set core_x0 $site_width
set core_y0 $row_height
set sites [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set rows [expr {int(ceil($used_area / $target_utilization / $core_width / $row_height))}]

# Macro row from west to east: FIFO 0 and FIFO 3 with their backs to the core edges,
# FIFO 1 and FIFO 2 back to back at the middle, column A between FIFOs 0 and 1 and
# column B between FIFOs 2 and 3.
# Every pin edge lies on the site grid, which is also the Metal2 track grid. With the east
# edge of an R90 FIFO 0.31 um off a track, the router left 0.01 um steps at its Metal2 pins,
# which the kit's Metal2 spacing rule flags.
set middle_x [expr {$core_x0 + $core_width / 2.0}]
set fifo_x [list \
  [expr {$site_width * ceil(($core_x0 + $turned_width) / $site_width) - $turned_width}] \
  [expr {$site_width * floor(($middle_x - $back_to_back_gap / 2.0 - $turned_width) / $site_width)}] \
  [expr {$site_width * ceil(($middle_x + $back_to_back_gap / 2.0 + $turned_width) / $site_width) - $turned_width}] \
  [expr {$site_width * floor(($core_x1 - $turned_width) / $site_width)}]]
set fifo_orient {R90 MXR90 R90 MXR90}
set column_width [expr {[lindex $fifo_x 1] - [lindex $fifo_x 0] - $turned_width}]
if {$column_width < 2 * $pin_halo + 10 * $site_width} {
  error "floorplan: columns of [format %.2f $column_width] um leave no room for cells"
}

# Rows of the macro row and its back halos; the north and south bands share the rest by the
# area of their units, and the units of bands A and B go to the columns
set macro_rows [expr {int(ceil($turned_height / $row_height))}]
set back_halo_rows [expr {int(round($back_halo / $row_height))}]
set free_rows [expr {$rows - $macro_rows - 2 * $back_halo_rows}]

# Area of each band's units; cells of no listed unit go to the north band
foreach band {north a b south} {
  set band_area($band) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set home north
  foreach band {a b south} {
    foreach pattern $band_units($band) {
      if {[string match $pattern [$inst getName]]} {
        set home $band
      }
    }
  }
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set band_area($home) [expr {$band_area($home) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set band_rows(south) [expr {int(round($free_rows * $band_area(south) / ($band_area(north) + $band_area(south))))}]
set band_rows(north) [expr {$free_rows - $band_rows(south)}]
set column_area [expr {2 * ($column_width - 2 * $pin_halo) * $macro_rows * $row_height}]

set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_y0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %d rows" \
  $cell_area [expr {4 * $macro_width * $macro_height}] $core_width $core_height $rows]
foreach band {north south} {
  puts [format "floorplan: band %-5s %6.0f um2 of cells, %3d rows" $band $band_area($band) $band_rows($band)]
}
puts [format "floorplan: columns %.2f um wide, bands A and B %.0f um2 of cells in %.0f um2 of rows" \
  $column_width [expr {$band_area(a) + $band_area(b)}] $column_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $core_height}]]
make_layer_tracks Metal5

# South band, then the macro row; the north band takes the rows above
proc row_y {row} {
  global core_y0 row_height
  return [expr {$core_y0 + $row * $row_height}]
}
set row 0
set band_bottom(south) [row_y $row]
incr row $band_rows(south)
set band_top(south) [row_y $row]
incr row $back_halo_rows
set macro_bottom [row_y $row]
incr row $macro_rows
set macro_top [row_y $row]

foreach fifo $fifos x $fifo_x orient $fifo_orient {
  place_macro_at $fifo $x $macro_bottom $orient
}

# Rows under the macros, in the gap between FIFO 1 and FIFO 2 and within a back halo of
# every macro edge go. The pin halo beside each pin edge keeps its rows but takes no cells.
cut_rows -halo_width_x $back_halo -halo_width_y 1.0
foreach x $fifo_x orient $fifo_orient {
  if {$orient eq "R90"} {
    set halo_x0 [expr {$x + $turned_width}]
  } else {
    set halo_x0 [expr {$x - $pin_halo}]
  }
  placement_keepout $halo_x0 [expr {$macro_bottom - $back_halo}] [expr {$halo_x0 + $pin_halo}] [expr {$macro_top + $back_halo}]
}

# Scan flops, before the grid and before any group takes the flops
source flow/cqp_part/scan.tcl

# Hold delay room: two delay cells on each macro input that logic drives.
# Constant inputs come from tie cells, through buffers that synthesis may add.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / ($dbu * $dbu)}]
set driven_inputs 0
foreach fifo $fifos {
  foreach iterm [$fifo getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set source [driver_cell [$iterm getNet]]
    while {$source ne "" && [string match *buf* [[$source getMaster] getName]]} {
      set source [driver_cell [[$source findITerm A] getNet]]
    }
    if {$source ne "" && ![string match *tie* [[$source getMaster] getName]]} {
      incr driven_inputs
    }
  }
}
puts [format "floorplan: %d driven macro inputs, hold delay room %.0f um2 in the columns" \
  $driven_inputs [expr {2 * $driven_inputs * $delay_area}]]

# The south band's units, the read group's flops and the write symbol output flops stay in
# the south band, near their pins, which keeps the rclk tree short and the symbol wires out of
# the columns. The whole of each unit is held there, its logic too, because cells of no
# group may not stand in the band and would be pushed into the columns.
set south_region [odb::dbRegion_create [ord::get_db_block] south_band]
$south_region setRegionType INCLUSIVE
odb::dbBox_create $south_region [expr {round($core_x0 * $dbu)}] [expr {round($band_bottom(south) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($band_top(south) * $dbu)}]
set south_group [odb::dbGroup_create $south_region south_flops]
set south_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set held 0
  foreach pattern $band_units(south) {
    if {[string match $pattern [$inst getName]]} {
      set held 1
    }
  }
  set clock_pin [$inst findITerm CLK]
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach bterm [[$output getNet] getBTerms] {
      if {[string match ws_sym* [$bterm getName]]} {
        set held 1
      }
    }
  }
  if {$clock_pin ne "NULL" && [clock_source $clock_pin] eq "rclk"} {
    set held 1
  }
  if {$held} {
    $south_group addInst $inst
    incr south_count
  }
}
puts "floorplan: $south_count cells held in the south band"

# Pins: clocks at the middle of their edge, buses grouped, the rest where placement wants them
set die_top $die_height
set middle [expr {$die_width / 2.0}]
set south_pins [get_ports {rclk sig_lost ws_sym[*] rb_sym[*]}]
set north_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_pins $port] < 0} {
    lappend north_pins $port
  }
}
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$middle - 9.6}] $die_top] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name wclk -layer Metal4 -location [list [expr {$middle + 9.6}] $die_top] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name rclk -layer Metal4 -location [list $middle 0] -pin_size {0.2 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {ws_sym[*]}] -group -order
set_io_pin_constraint -pin_names [get_ports {rb_sym[*]}] -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 40

source flow/cqp_part/pdn.tcl

save_stage 1_floorplan
