# Partition power grid: Metal1 rails, TopMetal1 straps that the top reaches, Metal5 over the FIFOs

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
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# FIFO macros: their supply pins run upright on Metal4 and are crossed by Metal5 straps.
# The pitch puts four straps of each net over the short VSS! pins along the pin edge.
define_pdn_grid -name fifo -macro -cells $fifo_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid fifo -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 2.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen
