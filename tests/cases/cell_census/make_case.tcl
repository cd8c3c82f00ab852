# Saved stages of the small census level, each with the edits that its flow stage would make
# Environment: CASE_DIR, CASE_FAULT (none, unclassed, missing, report or garbage), PLATFORM_DIR
set case_dir $::env(CASE_DIR)
set fault $::env(CASE_FAULT)
file mkdir $case_dir

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_verilog tests/cases/cell_census/census_case.v
link_design census_case
initialize_floorplan -site CoreSite -die_area {0 0 60 60} -core_area {4.8 3.78 55.2 56.7}

set db [ord::get_db]
set block [ord::get_db_block]

# A repeater in front of some loads of a net, or of all of them
proc insert_repeater {name master net_name {loads {}}} {
  global db block
  set net [$block findNet $net_name]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $output
  return $inst
}

proc remove_repeater {name} {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc add_cell {name master} {
  global db block
  return [odb::dbInst_create $block [$db findMaster $master] $name]
}

# A stage's DEF and, where the flow writes one, its report, which counts every cell but
# macros and fill
proc save {stage {report ""}} {
  global case_dir block
  write_def $case_dir/$stage.def
  if {$report eq ""} {
    return
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
      incr cells
    }
  }
  set handle [open $case_dir/$report.rpt w]
  puts $handle "placed_cells $cells"
  close $handle
}

# Floorplan: scan flops in place of the plain ones, under the same names
foreach name {u_core.state_reg u_core.late_reg} {
  set inst [$block findInst $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [add_cell $name sg13g2_sdfrbpq_1]
  foreach {term net} $connections {
    [$twin findITerm $term] connect $net
  }
  [$twin findITerm SCE] connect [$block findNet scan_en]
  [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
}
save 1_floorplan

# Placement: a buffer on each kind of net, the synthesis buffer out, a gate resized, a tie cell
insert_repeater input1 sg13g2_buf_1 rst_n
insert_repeater input2 sg13g2_buf_1 scan_en
insert_repeater input3 sg13g2_buf_1 cfg_mode
insert_repeater fanout4 sg13g2_buf_1 d
insert_repeater rebuffer5 sg13g2_buf_1 one
remove_repeater u_core._3_
[$block findInst u_core._2_] swapMaster [$db findMaster sg13g2_nand2_2]
add_cell u_core.late_reg_tie sg13g2_tielo
save 2_place 2_place

# Clock tree, then a hold buffer, a buffer resized and one removed
insert_repeater clkbuf_0_clk sg13g2_buf_4 clk
insert_repeater hold6 sg13g2_buf_1 fanout4_net [list [[$block findInst u_core.late_reg] findITerm D]]
[$block findInst fanout4] swapMaster [$db findMaster sg13g2_buf_2]
remove_repeater rebuffer5
save 3_cts 3_cts

# Routing: a diode, then fill and a spare
set diode [add_cell ANTENNA_1 sg13g2_antennanp]
[$diode findITerm A] connect [$block findNet fanout4_net]
save 4_groute 4_groute
add_cell FILLER_0_0 sg13g2_fill_1
add_cell spare_buf_0 sg13g2_buf_1
save 5_route 5_route

# ECO: a delay cell, and the fill placed again
insert_repeater hold7 sg13g2_dlygate4sd3_1 next
odb::dbInst_destroy [$block findInst FILLER_0_0]
add_cell FILLER_1_0 sg13g2_fill_2
if {$fault eq "unclassed"} {
  add_cell keeper_0 sg13g2_sighold
}
save final 6_eco

# Faults that the census must reject
switch -- $fault {
  missing {
    file delete $case_dir/4_groute.def
  }
  report {
    set handle [open $case_dir/6_eco.rpt w]
    puts $handle "placed_cells 99"
    close $handle
  }
  garbage {
    set handle [open $case_dir/3_cts.def w]
    puts $handle "DESIGN census_case ;\nCOMPONENTS 2 ;\n- broken"
    close $handle
  }
}
