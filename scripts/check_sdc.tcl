# Reads a hand-off SDC alone on the routed netlist of its level, with the three
# corners loaded, and writes it again so that a dropped constraint shows as a difference
set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set rewritten $::env(CHECK_REWRITTEN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

array set stdcell_lib {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
array set macro_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set stream [open $netlist]
set masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]]
close $stream
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell_lib($corner).lib
  foreach master $masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_lib($corner).lib
  }
  foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}] {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}
read_verilog $netlist
link_design $level

read_sdc $sdc
write_sdc -no_timestamp -digits 4 $rewritten

# Commands of a file, continuations joined and comments dropped, in sorted order
# since the writers order the exceptions differently
proc sdc_commands {path} {
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set commands {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return [lsort $commands]
}

set failures {}
set given [sdc_commands $sdc]
set again [sdc_commands $rewritten]
foreach command $given {
  if {[regexp {^(source|read_sdc)\M} $command]} {
    lappend failures "reads another file: $command"
  }
}
foreach command $given {
  if {$command ni $again} {
    lappend failures "lost on reading: $command"
  }
}
foreach command $again {
  if {$command ni $given} {
    lappend failures "added on reading: $command"
  }
}
puts "check_sdc: $level read [file tail $sdc], [llength $given] commands, [llength [all_clocks]] clocks"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  puts "check_sdc: FAIL, [llength $failures] differences"
  exit 1
}
puts "check_sdc: PASS"
