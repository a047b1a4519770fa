# Start cells released after the ECO's repair rounds

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/common.tcl
set in_db $backend_dir/eco/eco.odb
read_views
read_db $in_db

# Give every start cell its placement status of release 1.0 again, and free it for later stages
set block [ord::get_db_block]
set start_list [open $::env(ECO_START_CELLS)]
set released 0
foreach line [split [read -nonewline $start_list] "\n"] {
  lassign $line name status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq $status} continue
  $inst setPlacementStatus $status
  incr released
}
close $start_list
puts "eco settle: $released start cells given their placement status again"
write_db $in_db
write_def $backend_dir/eco/eco.def
