# Top level, functional mode
set core_period 7.14
set write_period 22.72
set read_period 22.72
set pin_timing 1
set scan_value 0
source [file join [file dirname [info script]] cqp_top.sdc]
