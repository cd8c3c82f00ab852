# Top placement: global placement, scan stitching, repair, detailed placement
source flow/cqp_top/setup.tcl
source flow/lib/scan.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# A first placement gives the flops' places for the chains
global_placement -timing_driven -density 0.65
set scan_step stitch
source flow/cqp_top/scan.tcl

global_placement -timing_driven -density 0.65 -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 2_place
save_stage 2_place
check_level_clean
