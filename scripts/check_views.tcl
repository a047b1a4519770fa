# Shared steps of the layout checks

source flow/settings/platform.tcl

# Take a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "check: $name is not set" }
  return $default
}

set_thread_count [setting CHECK_THREADS 3]

# Read the technology and cell views, with the Liberty of one corner if asked
proc read_check_views {{corner ""}} {
  global tech_lef cell_lefs macro_lef slow_libs
  foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] {
    if {![file readable $lef]} { error "check: missing $lef" }
    read_lef $lef
  }
  if {$corner eq ""} return
  switch $corner {
    ss { set libs $slow_libs }
    ff { set libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "check: unknown corner $corner" }
  }
  foreach lib $libs {
    if {![file readable $lib]} { error "check: missing $lib" }
    read_liberty $lib
  }
}

# Read a layout database or DEF
proc read_check_db {path} {
  if {$path eq "" || ![file readable $path]} { error "check: missing database '$path'" }
  if {[file extension $path] eq ".def"} {
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "check: $path holds no placed design" }
  return $block
}

# Give every net parasitics: extracted once the design is routed, estimated before
proc check_parasitics {block} {
  global platform
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
      break
    }
  }
  if {$wired} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # Pass the extraction to the timer through a SPEF file
    # The timer does not read the extracted values from the database, and without this step it
    # times every wire as zero.
    close [file tempfile spef /tmp/check_parasitics.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set source extracted
  } else {
    estimate_parasitics -placement
    set source "estimated from placement"
  }

  # Stop when the timer sees drivers without wires
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "check: no parasitic annotation report"
  }
  set nets [llength [$block getNets]]
  if {$missing > 0.01 * $nets} {
    error "check: $missing of $nets drivers have no parasitics"
  }
  puts "check: parasitics $source, $missing of $nets drivers without wires"
  return $source
}

# Open a report file, making its folder
proc open_report {path} {
  file mkdir [file dirname $path]
  open $path w
}
