# Top power grid: Metal1 rails and TopMetal1 straps in the strip, TopMetal2 over the whole die,
# which reaches the partitions' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The strip's TopMetal1 pitch divides the partition pitch into whole steps near 78.5 um, so
# that no strap falls into a channel, where it would clash with the channel straps
set channel_pitch [expr {$part_width + $part_gap}]
set strip_pitch [expr {$channel_pitch / round($channel_pitch / 78.5)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strip_pitch -offset 10.0 -spacing [expr {$strip_pitch / 2.0 - 2.2}]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -spacing 32.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# One pair of TopMetal1 straps in each channel between partitions ties the strip's straps
# to the TopMetal2 straps over the partitions; the straps above stop at the partitions
set channel_offset [expr {($die_width - $row_width) / 2.0 + $part_width + $part_gap / 2.0 - 3.6 - $core_x0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $channel_pitch -offset $channel_offset -spacing 2.8
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: joined from TopMetal2 to their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells cqp_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name srams -macro -cells [list $queue_master $bitmap_master] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
