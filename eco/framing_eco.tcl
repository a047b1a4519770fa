# Receive front framing ECO, metal only

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/common.tcl
source flow/corners.tcl
source eco/framing_settings.tcl
source $::env(FRAMING_NETS)
set start_db $::env(ECO_START_DB)
set out_dir $backend_dir/eco
file mkdir $out_dir

read_corners
read_db $start_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set log [report_file $out_dir/eco_changes.rpt]
puts $log "Receive front framing ECO on $start_db"

# Note every net's pins and wiring and every cell's master and place
# Fillers and taps are cells like any other here: the base layers must not change.
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before_wires [$net getName] [wire_shapes $net] }
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco framing: [dict size $before_pins] nets and [dict size $before_cells] cells noted"

# Take each front's spare AO22 off its ties
# The spare computes the open decision or the acknowledgment term: decision, decision, top kind
# bits zero, data bit 60.
set changed_nets {}
foreach front $framing_fronts {
  lassign $front unit group decision_name top_name data_name loads
  set spare [$block findInst "spare_${group}_$framing_spare_kind"]
  if {$spare eq "NULL"} { error "eco framing: no spare spare_${group}_$framing_spare_kind" }
  if {[[$spare getMaster] getName] ne $framing_spare_master} {
    error "eco framing: [$spare getName] is [[$spare getMaster] getName], not $framing_spare_master"
  }
  if {[[$spare findITerm Y] getNet] ne "NULL"} { error "eco framing: [$spare getName] output is in use" }
  set decision [$block findNet $decision_name]
  set top_zero [$block findNet $top_name]
  set data60 [$block findNet $data_name]
  foreach net [list $decision $top_zero $data60] name [list $decision_name $top_name $data_name] {
    if {$net eq "NULL"} { error "eco framing: no net $name" }
  }
  # Free the held spare for the edit, and hold it again after
  $spare setDoNotTouch 0
  foreach {pin net} [list A1 $decision A2 $decision B1 $top_zero B2 $data60] {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match "spare_${group}_low*" [$tie getName]]} {
      error "eco framing: [$spare getName]/$pin is not on a tie net"
    }
    lappend changed_nets [$tie getName]
    $iterm disconnect
    $iterm connect $net
  }
  set open_net [odb::dbNet_create $block "${unit}.framing_open_eco"]
  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne $decision} { error "eco framing: $inst_name/$pin is not on $decision_name" }
    $iterm disconnect
    $iterm connect $open_net
  }
  if {[llength [$decision getITerms]] != 3} {
    error "eco framing: $decision_name keeps loads other than the spare"
  }

  # Put the group's buffer in front of the wire back to the loads
  set buffer [$block findInst "spare_${group}_$framing_buffer_kind"]
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $framing_buffer_master} {
    error "eco framing: no $framing_buffer_master spare_${group}_$framing_buffer_kind"
  }
  if {[[$buffer findITerm Y] getNet] ne "NULL"} { error "eco framing: [$buffer getName] output is in use" }
  set input [$buffer findITerm A]
  set tie [$input getNet]
  if {$tie eq "NULL" || ![string match "spare_${group}_low*" [$tie getName]]} {
    error "eco framing: [$buffer getName]/A is not on a tie net"
  }
  lappend changed_nets [$tie getName]
  $buffer setDoNotTouch 0
  set gate_net [odb::dbNet_create $block "${unit}.framing_open_unbuffered"]
  [$spare findITerm Y] connect $gate_net
  $input disconnect
  $input connect $gate_net
  [$buffer findITerm Y] connect $open_net
  $spare setDoNotTouch 1
  $buffer setDoNotTouch 1
  lappend changed_nets $decision_name $top_name $data_name [$gate_net getName] [$open_net getName]
  puts $log "Front $unit: spare [$spare getName] takes $decision_name, $top_name and $data_name, and\
    [$buffer getName] drives [$open_net getName] to [llength $loads] loads"
}
set changed_nets [lsort -unique $changed_nets]
puts "eco framing: [llength $changed_nets] nets change pins"

# Hold every other net's wires as special wires
# The router leaves special nets alone, so only the changed nets are routed. Each held net keeps its
# own wire record as well, which is given back once the route is done.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed_nets} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "eco framing: [llength $held] nets held"

# Route the changed nets on the layers that the ECO may change
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal $framing_route_layers
file delete $out_dir/congestion.rpt
global_route -congestion_report_file $out_dir/congestion.rpt
source $::env(ECO_ROUTE_HOOK)
eco_detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $framing_route_layers -] 0] -top_routing_layer [lindex [split $framing_route_layers -] 1]

# Give the held nets back their own wires
# The router's closing count sees each held via twice, in its wire and in its copy, and reports every
# one as a cut short. The rule check below, on the wires as they are saved, is the count that stands.
foreach net $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}

# Stop if any other cell or wire changed
set moved 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} { error "eco framing: cell $name was added" }
  lassign [dict get $before_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed [expr {[dict size $before_cells] - [llength [$block getInsts]]}]
set other_wires 0
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  set same [expr {[dict exists $before_wires $name] && [dict get $before_wires $name] eq [wire_shapes $net]}]
  if {$same} continue
  if {$name in $changed_nets || ![dict exists $before_wires $name]} {
    lappend rerouted $name
  } else {
    incr other_wires
    puts $log "Wire changed on a held net: $name"
  }
}
puts $log "\nCells moved $moved, resized $resized, removed $removed, added 0"
puts $log "Held nets with changed wires $other_wires"
proc wire_length {shapes} {
  set length 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} continue
    lassign $shape layer x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
  }
  expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
puts $log "\nNets routed ([llength $rerouted]): wire before and after in um"
foreach name [lsort $rerouted] {
  set before [expr {[dict exists $before_wires $name] ? [wire_length [dict get $before_wires $name]] : 0.0}]
  puts $log [format "  %s %.1f %.1f" $name $before [wire_length [wire_shapes [$block findNet $name]]]]
}
puts "eco framing: [llength $rerouted] nets routed; cells moved $moved, resized $resized, removed $removed;\
  held nets changed $other_wires"
if {$moved || $resized || $removed || $other_wires} {
  close $log
  error "eco framing: the ECO changed more than the framing nets"
}

# Check the wiring and save
check_placement -verbose
drt::check_drc -output_file $out_dir/drc.rpt
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [set channel [open $out_dir/drc.rpt]]]]
  close $channel
}
puts "eco framing: $markers router rule markers"
puts $log "Router rule markers $markers"
close $log
set summary [report_file $out_dir/timing.rpt]
puts $summary "eco router violations $markers"
close $summary
write_db $out_dir/eco.odb
