# Channel partition floorplan: four write FIFOs stacked between logic bands
source flow/cqp_part/setup.tcl
source flow/lib/scan.tcl

# Core height from the utilization target
# The cells counted are those at placement: the netlist, its scan flops and the growth that
# placement repair was seen to add. Macros count as used area.
set fifos [macros_of $fifo_master]
if {[llength $fifos] != 4} {
  error "floorplan: expected 4 macros of $fifo_master, found [llength $fifos]"
}
set fifo_master_db [[lindex $fifos 0] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width [expr {double([$fifo_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$fifo_master_db getHeight]) / $dbu}]

set cell_area [expr {([standard_cell_area] + [scan_swap_area]) * (1.0 + $placement_growth)}]
set used_area [expr {$cell_area + 4 * $macro_width * $macro_height}]

set core_x0 $site_width
set core_y0 $row_height
set sites [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($used_area / $target_utilization / $core_width / $row_height))}]

# Rows taken by each macro, its halos and the gap between the backs of FIFO 1 and FIFO 2
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set pin_halo_rows [expr {int(round($pin_halo / $row_height))}]
set back_halo_rows [expr {int(round($back_halo / $row_height))}]
set gap_rows [expr {int(round($back_to_back_gap / $row_height))}]
set fixed_rows [expr {4 * $macro_rows + 4 * $pin_halo_rows + 2 * $back_halo_rows + $gap_rows}]
set free_rows [expr {$rows - $fixed_rows}]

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
set total_band_area [expr {$band_area(north) + $band_area(a) + $band_area(b) + $band_area(south)}]
foreach band {a b south} {
  set band_rows($band) [expr {int(round($free_rows * $band_area($band) / $total_band_area))}]
}
set band_rows(north) [expr {$free_rows - $band_rows(a) - $band_rows(b) - $band_rows(south)}]

set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_y0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %d rows" \
  $cell_area [expr {4 * $macro_width * $macro_height}] $core_width $core_height $rows]
foreach band {north a b south} {
  puts [format "floorplan: band %-5s %6.0f um2 of cells, %3d rows" $band $band_area($band) $band_rows($band)]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
make_layer_tracks Metal5

# Macro stack, from south to north
# Each slot is whole rows. A macro with its pins south sits at the bottom of its slot, one
# with its pins north at the top, so the pins are flush with the halo rows.
set macro_x [expr {$site_width * round(($die_width - $macro_width) / 2.0 / $site_width)}]
set row 0
proc row_y {row} {
  global core_y0 row_height
  return [expr {$core_y0 + $row * $row_height}]
}

set band_bottom(south) [row_y $row]
incr row $band_rows(south)
set band_top(south) [row_y $row]

# FIFO 3, pins north into band B
set keepout_bottom [row_y $row]
incr row $back_halo_rows
set slot_top [row_y [expr {$row + $macro_rows}]]
place_macro_at [lindex $fifos 3] $macro_x [expr {$slot_top - $macro_height}] MX
incr row $macro_rows
incr row $pin_halo_rows
placement_keepout $core_x0 $keepout_bottom [expr {$core_x0 + $core_width}] [row_y $row]

set band_bottom(b) [row_y $row]
incr row $band_rows(b)
set band_top(b) [row_y $row]

# FIFO 2, pins south into band B, then FIFO 1 back to back, pins north into band A
set keepout_bottom [row_y $row]
incr row $pin_halo_rows
place_macro_at [lindex $fifos 2] $macro_x [row_y $row] R0
incr row $macro_rows
incr row $gap_rows
set slot_top [row_y [expr {$row + $macro_rows}]]
place_macro_at [lindex $fifos 1] $macro_x [expr {$slot_top - $macro_height}] MX
incr row $macro_rows
incr row $pin_halo_rows
placement_keepout $core_x0 $keepout_bottom [expr {$core_x0 + $core_width}] [row_y $row]

set band_bottom(a) [row_y $row]
incr row $band_rows(a)
set band_top(a) [row_y $row]

# FIFO 0, pins south into band A
set keepout_bottom [row_y $row]
incr row $pin_halo_rows
place_macro_at [lindex $fifos 0] $macro_x [row_y $row] R0
incr row $macro_rows
incr row $back_halo_rows
placement_keepout $core_x0 $keepout_bottom [expr {$core_x0 + $core_width}] [row_y $row]

set band_bottom(north) [row_y $row]
incr row $band_rows(north)
set band_top(north) [row_y $row]

# Rows under the macros, beside them in the side channels and next to their edges go,
# so no rail runs on a macro
cut_rows -halo_width_x [expr {$macro_x + $site_width}] -halo_width_y 1.0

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
puts [format "floorplan: %d driven macro inputs, hold delay room %.0f um2 in bands A and B of %.0f um2" \
  $driven_inputs [expr {2 * $driven_inputs * $delay_area}] \
  [expr {($band_top(a) - $band_bottom(a) + $band_top(b) - $band_bottom(b)) * $core_width}]]

# The south band's units, the read group's flops and the write symbol output flops stay in
# the south band, near their pins, which keeps the rclk tree short and the symbol wires out of
# the macro stack. The whole of each unit is held there, its logic too, because cells of no
# group may not stand in the band and would be pushed across FIFO 3.
set south_region [odb::dbRegion_create [ord::get_db_block] south_band]
$south_region setRegionType INCLUSIVE
odb::dbBox_create $south_region [expr {round($core_x0 * $dbu)}] [expr {round($band_bottom(south) * $dbu)}] \
  [expr {round(($core_x0 + $core_width) * $dbu)}] [expr {round($band_top(south) * $dbu)}]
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
