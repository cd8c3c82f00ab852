# Deliberate test fault: settings that break the partition's layer targets
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set grid_pin_layer TopMetal2
