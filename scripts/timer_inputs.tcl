# Inputs of a timer session: environment settings, input files and the libraries of a corner

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  puts [format "input %-58s %s" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
  return $path
}

set level [env_or FLAT_LEVEL cqp_top]
set corner [env_or FLAT_CORNER slow]
set mode [env_or FLAT_MODE func]
set build [env_or BUILD build]
set constraints [env_or CONSTRAINTS constraints]
set pdk_ref [env_or PDK_REF $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]

# Libraries of the corner
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set macro_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
if {![info exists stdcell_lib($corner)]} {
  error "unknown corner $corner"
}
