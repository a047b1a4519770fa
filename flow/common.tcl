# Shared steps of the layout scripts

# Read the kit's views and the slow corner
proc read_views {} {
  global tech_lef cell_lefs macro_lef slow_libs dont_use thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
  foreach lib $slow_libs { read_liberty $lib }
}

# Read the constraints, wire values and barred cells
proc set_timing_views {} {
  global platform dont_use func_sdc
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use

  # Free scan_en so that repair gives it a buffer tree and later stages see the shift paths for
  # hold. scan_mode stays at 0, so the clock muxes still pass the functional clocks.
  unset_case_analysis [get_ports scan_en]
}

# Snap a length in um down to a grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Make a folder and open a report in it
proc report_file {path} {
  file mkdir [file dirname $path]
  open $path w
}
