# Top ECO: repairs on the routed database against its extracted wires
source flow/cqp_top/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set sdc [env_or SDC constraints/$top.func.sdc]
read_routed_parasitics [layout_dir]/5_route.spef $sdc

repair_routed_level $fill_cells $eco_hold_margin [list -cap_margin $load_margin -slew_margin $load_margin -max_wire_length $max_wire_length]

write_routed_stage final $sdc
report_stage 6_eco
report_clock_trees 6_eco
puts "eco: [routed_violations $eco_hold_margin] ends or pins left"
check_level_clean
