# Top level, functional mode at the speed grade
source [file join [file dirname [info script]] grade.tcl]
set pin_timing 1
set scan_value 0
source [file join [file dirname [info script]] cqp_top.sdc]
