# Top level, scan shift at 25 MHz on every clock pin
set core_period 40.0
set write_period 40.0
set read_period 40.0
set pin_timing 0
set scan_value 1
source [file join [file dirname [info script]] cqp_top.sdc]
