# Repair settings of the release counter ECO

# Take the flow's repair settings
source $::env(ECO_FLOW_REPAIR_HOOK)

# Hold every cell of release 1.0
# Repair may size and buffer the new cells and put buffers on any net, but no start cell changes its
# size or place. Repair shifts neighbours aside to make room for a larger cell even where they are
# locked, so the start cells are fixed until the rounds end. Cells of the old cones that the edit
# removed are no longer in the layout.
set start_list [open $::env(ECO_START_CELLS)]
set held 0
foreach line [split [read -nonewline $start_list] "\n"] {
  lassign $line name status
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  set_dont_touch [sta::db_inst_to_sta $inst]
  if {$status eq "PLACED"} { $inst setPlacementStatus FIRM }
  incr held
}
close $start_list
puts "eco repair: $held start cells held"
