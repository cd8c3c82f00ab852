# Flat timing of a level with its partitions: slack per clock and check, and the core reset release

source [file join [file dirname [info script]] flat_design.tcl]
set failures {}

# Worst path to every endpoint, late and early
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set role [$path check_role]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$role in {recovery removal}} {
      set check $role
    }
    set clock none
    catch {set clock [get_name [$path target_clk]]}
    set key [list $clock $check]
    set slack [expr {[$path slack] * 1e9}]
    if {![info exists count($key)]} {
      set count($key) 0
      set violations($key) 0
      set worst($key) $slack
      set total($key) 0.0
    }
    incr count($key)
    if {$check eq "recovery" && $clock eq "core_clk"} {
      set reset_start([get_full_name [$path pin]]) [get_full_name [[[$path path] start_path] pin]]
    }
    if {$slack <= $worst($key)} {
      set worst($key) $slack
      set worst_path($key) "[get_full_name [[[$path path] start_path] pin]] to [get_full_name [$path pin]]"
    }
    if {$slack < 0} {
      incr violations($key)
      set total($key) [expr {$total($key) + $slack}]
    }
  }
}

puts ""
puts [format "%-10s %-9s %9s %10s %9s %10s" clock check endpoints violations wns_ns tns_ns]
foreach key [lsort [array names count]] {
  lassign $key clock check
  puts [format "%-10s %-9s %9d %10d %9.3f %10.3f" $clock $check $count($key) $violations($key) \
    $worst($key) $total($key)]
  if {$worst($key) < 0} {
    lappend failures "$check on $clock: WNS [format %.3f $worst($key)] ns, from $worst_path($key)"
  }
}
if {![array size count]} {
  lappend failures "no timing path found"
}

# Core reset release
# The release leaves the second stage of the core synchronizer and must reach the
# reset pins of the level and of every partition within one core cycle. The top's
# synchronizer is found by instance name; a partition alone takes it at its port.
# Shift holds the release inactive, so only the functional mode has these paths.
if {$mode eq "func"} {
  if {$level eq "cqp_top"} {
    set source [get_cells -quiet {u_core_reset.stage2*}]
  } else {
    set source [get_ports -quiet core_rst_n]
  }
  if {[llength $source] != 1} {
    lappend failures "core reset synchronizer not found"
  } else {
    foreach pin [array names reset_start] {
      set owner [owner_of $pin]
      if {![info exists reset_pins($owner)]} {
        set reset_pins($owner) 0
      }
      incr reset_pins($owner)
    }
    foreach side {max min} {
      set check [expr {$side eq "max" ? "recovery" : "removal"}]
      foreach path [find_timing_paths -from $source -path_delay $side -group_path_count 10000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path check_role] ne $check || [get_name [$path target_clk]] ne "core_clk"} {
          continue
        }
        set pin [get_full_name [$path pin]]
        set owner [owner_of $pin]
        if {$check eq "recovery"} {
          set released($pin) 1
        }
        set key [list $owner $check]
        set slack [expr {[$path slack] * 1e9}]
        if {![info exists reached($key)]} {
          set reached($key) 0
          set release($key) $slack
        }
        incr reached($key)
        set release($key) [expr {min($release($key), $slack)}]
      }
    }
    puts ""
    puts "core reset release from [get_full_name $source]"
    puts [format "%-10s %11s %8s %12s %8s %11s" instance reset_pins reached recovery_ns reached removal_ns]
    foreach owner [concat [list $level] $partition_instances] {
      set all [expr {[info exists reset_pins($owner)] ? $reset_pins($owner) : 0}]
      set row [list $owner $all]
      foreach check {recovery removal} {
        set key [list $owner $check]
        if {![info exists reached($key)]} {
          lappend failures "core reset reaches no reset pin of $owner ($check)"
          lappend row 0 -
          continue
        }
        lappend row $reached($key) [format %.3f $release($key)]
        if {$release($key) < 0} {
          lappend failures "core reset $check in $owner: [format %.3f $release($key)] ns"
        }
      }
      puts [format "%-10s %11d %8d %12s %8d %11s" {*}$row]
    }

    # Reset pins of core registers that another core-side clear drives, by source
    foreach pin [array names reset_start] {
      if {![info exists released($pin)]} {
        set start $reset_start($pin)
        if {[string first / $start] >= 0} {
          set start [file dirname $start]
        }
        if {![info exists other($start)]} {
          set other($start) 0
        }
        incr other($start)
      }
    }
    puts ""
    puts "core_clk reset pins with another source"
    puts [format "%-64s %6s" source pins]
    foreach start [lsort [array names other]] {
      puts [format "%-64s %6d" $start $other($start)]
    }
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "flat_timing: FAIL ($level $mode $corner, grade [env_or GRADE 160])"
  exit 1
}
puts "flat_timing: PASS ($level $mode $corner, grade [env_or GRADE 160])"
exit 0
