# Channel partition, functional mode at the speed grade
source [file join [file dirname [info script]] grade.tcl]
set scan_value 0
source [file join [file dirname [info script]] cqp_part.sdc]
