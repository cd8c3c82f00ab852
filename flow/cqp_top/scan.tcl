# Top scan: chains 0 and 1 on core_clk, 2 on wclk; the partitions' chains pass straight through
if {![info exists scan_step] || $scan_step eq "swap"} {
  replace_scan_flops scan_en
} else {
  stitch_scan_chains $scan_chains scan_in scan_out
}
