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
  global platform dont_use
  read_constraints
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Read the functional constraints with the flow's changes
proc read_constraints {} {
  global func_sdc
  read_sdc $func_sdc

  # Free scan_en so that repair gives it a buffer tree and later stages see the shift paths for
  # hold. scan_mode stays at 0, so the clock muxes still pass the functional clocks.
  unset_case_analysis [get_ports scan_en]

  # Time each scan input against the clock of its chain's first flop
  # The shift mode's tester budgets count from the mean clock arrival, as the adapters' do, so hold
  # repair pads each scan input for the first flop's arrival past the mean. Chains 14 and 15 start in
  # the receive domains.
  set chain_inputs [get_ports {scan_in[*]}]
  unset_case_analysis $chain_inputs
  set receive_chains [dict create 14 rxa_clk 15 rxb_clk]
  foreach clock {core_clk rxa_clk rxb_clk} { dict set budgets $clock [at_mean_arrival $clock] }
  for {set chain 0} {$chain < [llength $chain_inputs]} {incr chain} {
    set clock core_clk
    if {[dict exists $receive_chains $chain]} { set clock [dict get $receive_chains $chain] }
    set port [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[dict get $budgets $clock] -max 0 $port
    set_input_delay {*}[dict get $budgets $clock] -min 0 $port
  }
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
