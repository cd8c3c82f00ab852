# Clock periods of the speed grade
#
# The layout is made at 160 MHz, and the same layout is also judged at 140 MHz.
# GRADE in the environment selects the grade; without it the constraints are the
# layout's own.
set grade 160
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}

switch -- $grade {
  160 {
    set core_period 6.25
    set write_period 20.0
  }
  140 {
    set core_period 7.14
    set write_period 22.72
  }
  default {
    error "unknown speed grade $grade: 160 or 140"
  }
}
set read_period $write_period
