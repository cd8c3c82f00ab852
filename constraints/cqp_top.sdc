# Top-level constraints, shared by the mode files

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name wclk -period $write_period [get_ports wclk]
foreach group {0 1 2 3} {
  create_clock -name rclk$group -period $read_period [get_ports rclk$group]
}

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {wclk rclk*}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode and scan enable select the mode
set_case_analysis $scan_value [get_ports scan_mode]
set_case_analysis $scan_value [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit on every net, clocks included
set_max_transition 1.0 [current_design]

# Port delays count from the mean clock arrival at the registers
set mean [dict create]
foreach clock [list core_clk wclk rclk0 rclk1 rclk2 rclk3] {
  dict set mean $clock [at_mean_arrival $clock]
}

# Ingress, fetch requests, releases and status, north edge
set ingress [get_ports {ig_valid ig_data*}]
set_input_delay {*}[dict get $mean core_clk] -max 3.2 $ingress
set_input_delay {*}[dict get $mean core_clk] -min 0.0 $ingress

set north_outputs [get_ports {ig_ready fr_* dr_* st_*}]
set_output_delay {*}[dict get $mean core_clk] -max 2.9 $north_outputs
set_output_delay {*}[dict get $mean core_clk] -min 0.0 $north_outputs

# The PHY budgets of the symbols count from the clock pins in function. Shift
# has no budget of its own there, so it keeps the mean arrival.
set symbol [dict create]
foreach clock [list wclk rclk0 rclk1 rclk2 rclk3] {
  if {$pin_timing} {
    dict set symbol $clock [list -clock $clock]
  } else {
    dict set symbol $clock [dict get $mean $clock]
  }
}

# Write symbols, 9.1 ns setup and 1.0 ns hold at the write PHY
set_output_delay {*}[dict get $symbol wclk] -max 9.1 [get_ports ws_sym*]
set_output_delay {*}[dict get $symbol wclk] -min -1.0 [get_ports ws_sym*]

# Read-back symbols, valid 2.0 to 11.4 ns after their group's rclk
foreach group {0 1 2 3} {
  set_input_delay {*}[dict get $symbol rclk$group] -max 11.4 [get_ports rb${group}_sym*]
  set_input_delay {*}[dict get $symbol rclk$group] -min 2.0 [get_ports rb${group}_sym*]
}

# Scan chains 0 and 1 on core_clk, 2 on wclk, then six for each partition
# (four on core_clk, one on wclk, one on its rclk)
set chain_clocks [list core_clk core_clk wclk]
foreach group {0 1 2 3} {
  lappend chain_clocks core_clk core_clk core_clk core_clk wclk rclk$group
}
set chain 0
foreach clock $chain_clocks {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $mean $clock] -max 2.0 $scan_in
  set_input_delay {*}[dict get $mean $clock] -min 0.0 $scan_in
  set_output_delay {*}[dict get $mean $clock] -max 2.0 $scan_out
  set_output_delay {*}[dict get $mean $clock] -min 0.0 $scan_out
  incr chain
}

# Crossings
#
# Every path between two clocks ends in a two-flop synchronizer or in data
# that a synchronized count qualifies. We bound each one to 6.0 ns, under one
# core_clk period, so the bits of a Gray count settle before the next count
# can follow. Hold is not checked because the two ends are never in phase.
set crossing_bound 6.0

# Write stop flag and the write-side clear into wclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks wclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks wclk]

# Completed-set Gray count into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks wclk] -to [get_clocks core_clk]

foreach group {0 1 2 3} {
  # Core reset into the rclk reset synchronizer inside the partition
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk$group]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk$group]
}

# Asynchronous inputs
#
# rst_n, write_stop and sig_lost act at once on reset synchronizers and stop
# flags. We bound them to 5.0 ns, half the 10 ns minimum pulse, so every load
# sees a pulse before it ends.
set async_inputs [get_ports {rst_n write_stop sig_lost*}]
set_max_delay 5.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
