# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC RTL_FILES..
lassign $argv level out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Kit views, slow corner; the stdcells come first because they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
if {$level eq "cqp_top"} {
  lappend macros RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# The top takes the hardened partition as a black box, timed by its slow view once the layout has written one
if {$level eq "cqp_top"} {
  set views [file join [file dirname [file dirname $out_dir]] cqp_part views]
  if {[file exists $views/cqp_part_slow.lib]} {
    read_liberty $views/cqp_part_slow.lib
    read_lef -library $views/cqp_part.lef
  } else {
    flow_warning "no views of cqp_part in $views: paths into the partitions are estimated"
  }
  read_rtl -blackbox cqp_part
}

# Cells that logic must not use
set_dont_use -quiet {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold}

# The library bars the scan clock gate, which only the clock gate wrapper instantiates
unset_dont_use sg13g2_slgcp_1

# Registers stay as written, with the polarity of the source, so that sign-off and
# the equivalence check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units are kept as groups of cells so that each one can be counted
set_keep_hierarchy -all -across

read_rtl -top $level {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Every instantiated clock gate stays, the always-enabled ones included
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -digits 3 > $out_dir/timing.txt
report_wns -digits 3 > $out_dir/wns.txt
report_tns -digits 3 > $out_dir/tns.txt
