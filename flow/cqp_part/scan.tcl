# Partition scan: six chains, four on core_clk, one each on wclk and rclk
if {![info exists scan_step] || $scan_step eq "swap"} {
  replace_scan_flops scan_en
} else {
  stitch_scan_chains $scan_chains scan_in scan_out
}
