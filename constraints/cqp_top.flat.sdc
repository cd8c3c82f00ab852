# Crossings inside the partitions, for timing the top flat with its four copies
#
# The top's own constraints time each partition by its Liberty view, which has
# no path between the partition's clocks, so these exceptions are read only when
# the hierarchy is flattened. They repeat the partition's own bound on the result
# FIFO: the write pointer and the stored results cross from each group's rclk into
# core_clk through two-flop synchronizers and a word qualified by the pointer.
set crossing_bound 6.0
foreach group {0 1 2 3} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk$group] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rclk$group] -to [get_clocks core_clk]
}
