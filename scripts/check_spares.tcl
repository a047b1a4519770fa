# Spare cell check

source scripts/check_views.tcl
source flow/settings/floorplan.tcl
set started [clock milliseconds]
set database [setting SPARE_DB build/eco2/final/final.odb]
set plan_file [setting SPARE_GROUPS flow/spare_groups.tcl]
set cells_file [setting SPARE_CELLS flow/settings/spares.tcl]
set failures 0

# Record one result
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Stop at once when the inputs cannot be read
proc give_up {text} {
  verdict 0 $text
  puts "check: $::failures failed"
  exit 1
}

# Print the first offenders of one item, then their count
proc list_offenders {offenders {shown 12}} {
  foreach line [lrange $offenders 0 [expr {$shown - 1}]] { puts "check:        $line" }
  if {[llength $offenders] > $shown} { puts "check:        and [expr {[llength $offenders] - $shown}] more" }
}

# Read the settings and the plan
# Each file is read in a safe interpreter, so that it can only set variables.
proc read_settings {path names} {
  if {![file readable $path]} { give_up "missing $path" }
  set reader [interp create -safe]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch { $reader eval $text } message]} { give_up "$path does not parse: $message" }
  set values {}
  foreach name $names {
    if {![$reader eval [list info exists $name]]} { give_up "$path does not set $name" }
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

puts "check: reading $cells_file and $plan_file"
set settings [read_settings $cells_file \
  {spare_mix spare_tie_master spare_ties spare_place_tolerance spare_distance_limit}]
dict with settings {}
set plan [dict get [read_settings $plan_file spare_groups] spare_groups]

# Read the spares that an ECO uses, with the net on each of their pins
# No list means that no spare is used yet, as in release 1.2
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_pins {}
if {$used_file ne ""} {
  puts "check: reading $used_file"
  foreach item [dict get [read_settings $used_file spare_used] spare_used] {
    lassign $item cell pins
    if {[llength $item] != 2 || ![string match spare_* $cell] || [llength $pins] % 2} {
      give_up "$used_file: item {$item} does not parse"
    }
    foreach {pin net} $pins { dict set used_pins "$cell $pin" $net }
  }
}

set unparsed {}
set kinds {}
foreach item $spare_mix {
  if {[llength $item] != 3 || ![regexp {^[a-z]+$} [lindex $item 0]] || ![string is integer -strict [lindex $item 2]] ||
      [lindex $item 2] < 1 || [lindex $item 0] eq "tie" || [dict exists $kinds [lindex $item 0]]} {
    lappend unparsed "mix item {$item}"
    continue
  }
  dict set kinds [lindex $item 0] [lrange $item 1 2]
}
foreach {name value} [list spare_ties $spare_ties spare_place_tolerance $spare_place_tolerance \
    spare_distance_limit $spare_distance_limit] {
  if {![string is double -strict $value] || $value <= 0} { lappend unparsed "$name {$value}" }
}
if {![string is integer -strict $spare_ties]} { lappend unparsed "spare_ties {$spare_ties}" }
set groups {}
foreach item $plan {
  lassign $item name x y
  if {[llength $item] != 4 || ![regexp {^[A-Za-z0-9_]+$} $name] || ![string is double -strict $x] ||
      ![string is double -strict $y] || [dict exists $groups $name]} {
    lappend unparsed "plan item {$item}"
    continue
  }
  dict set groups $name [list $x $y]
}
verdict [expr {![llength $unparsed]}] "settings and plan read: [dict size $kinds] kinds, $spare_ties tie cells,\
  [dict size $groups] groups ([llength $unparsed] unparsed)"
list_offenders $unparsed
if {[llength $unparsed] || ![dict size $groups] || ![dict size $kinds]} { give_up "no usable plan or mix" }

# Read the layout and the functional constraints
if {![file readable $database]} { give_up "missing database $database" }
puts "check: reading $database"
read_check_views ss
set block [read_check_db $database]
read_sdc $func_sdc
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Convert database units to um
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Return a cell's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Return the Manhattan gap between two boxes in um, 0 when they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  microns [expr {$dx + $dy}]
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tell whether two boxes share area, edges apart
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Sort the cells
# Spare names are spare_GROUP_KINDINDEX, and a kind is letters only, so the group is what stands
# before the last underscore.
set members {}
set strays {}
set macros {}
set logic_names {}
set logic_x {}
set logic_y {}
set capture {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(.+)_([a-z]+)([0-9]+)$} $name -> group kind index]} {
      lappend strays "$name does not parse as spare_GROUP_KINDINDEX"
    } elseif {![dict exists $groups $group]} {
      lappend strays "$name belongs to no planned group"
    } else {
      dict lappend members $group $inst
    }
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^u_die_rx_(a|b)\.pin_} $name -> die]} { dict lappend capture rx$die $inst }
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|TIE|DECAP)} [$master getName]] ||
      ![$inst isPlaced]} continue
  lassign [centre $inst] x y
  lappend logic_names $name
  lappend logic_x $x
  lappend logic_y $y
}
puts "check: [llength $logic_names] logic cells, [llength $macros] macros,\
  [tcl::mathop::+ 0 {*}[lmap {group cells} $members { llength $cells }]] spare cells"

# Check the count and mix of every group
puts "check: count and mix"
set wanted_count [expr {$spare_ties + [tcl::mathop::+ {*}[lmap {kind item} $kinds { lindex $item 1 }]]}]
set missing_groups {}
set mix_faults {}
dict for {group point} $groups {
  if {![dict exists $members $group]} {
    lappend missing_groups "$group planned at [join $point {, }] has no cells"
    continue
  }
  set wanted {}
  dict for {kind item} $kinds {
    lassign $item master count
    for {set index 0} {$index < $count} {incr index} { dict set wanted spare_${group}_$kind$index $master }
  }
  for {set index 0} {$index < $spare_ties} {incr index} { dict set wanted spare_${group}_tie$index $spare_tie_master }
  set found {}
  foreach inst [dict get $members $group] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set found $name $master
    if {![dict exists $wanted $name]} {
      lappend mix_faults "$group: $name ($master) is not in the mix"
    } elseif {[dict get $wanted $name] ne $master} {
      lappend mix_faults "$group: $name is $master, [dict get $wanted $name] wanted"
    }
  }
  dict for {name master} $wanted {
    if {![dict exists $found $name]} { lappend mix_faults "$group: $name ($master) is missing" }
  }
}
verdict [expr {![llength $missing_groups]}] "[expr {[dict size $groups] - [llength $missing_groups]}] of\
  [dict size $groups] planned groups present"
list_offenders $missing_groups
verdict [expr {![llength $mix_faults]}] "every present group holds exactly its $wanted_count cells of the mix\
  ([llength $mix_faults] faults)"
list_offenders $mix_faults
verdict [expr {![llength $strays]}] "no spare cell outside a planned group ([llength $strays] found)"
list_offenders $strays

# Find each group's point and spread
# A group's point is the mean of its cells' centres, and its spread the size of their bounding box.
set points {}
set place_faults {}
set farthest_placed 0.0
set farthest_placed_cell ""
dict for {group cells} $members {
  lassign [dict get $groups $group] plan_x plan_y
  set sum_x 0.0
  set sum_y 0.0
  set boxes {}
  set farthest 0.0
  set farthest_cell ""
  foreach inst $cells {
    if {![$inst isPlaced]} { lappend place_faults "[$inst getName] is not placed" }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend boxes [box_list [$inst getBBox]]
    set distance [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
    if {$distance > $spare_place_tolerance} {
      lappend place_faults [format "%s centre %.2f um from its planned point" [$inst getName] $distance]
    }
  }
  dict set points $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set width [microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] -
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] -
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]}]]
  puts [format "check: group %-11s %3d cells, spread %5.2f x %4.2f um, mean %6.2f %6.2f,\
    farthest %s %.2f um from plan" \
    $group [llength $cells] $width $height {*}[dict get $points $group] $farthest_cell $farthest]
  if {$farthest >= $farthest_placed} {
    set farthest_placed $farthest
    set farthest_placed_cell $farthest_cell
  }
}

# Check each cell's distance from its planned point
puts "check: place"
verdict [expr {![llength $place_faults]}] [format "every spare cell placed within %.1f um of its planned point\
  (farthest %s at %.2f um)" $spare_place_tolerance $farthest_placed_cell $farthest_placed]
list_offenders $place_faults

# Check that no spare cell is in a macro's halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_outs [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders {}
dict for {group cells} $members {
  foreach inst $cells {
    set box [box_list [$inst getBBox]]
    foreach keep_out $keep_outs macro $macros {
      if {[overlaps $box $keep_out]} { lappend intruders "[$inst getName] in the halo of [$macro getName]" }
    }
  }
}
verdict [expr {[llength $macros] && ![llength $intruders]}] "no spare cell in the halo of any of\
  [llength $macros] macros ([format %.2f $macro_halo_x] x [format %.2f $macro_halo_y] um, [llength $intruders] found)"
list_offenders $intruders

# Check that the die port groups are in the west strip
# The strip runs from the core's west edge to the macro array's left edge.
set strip_low [$core xMin]
set strip_high [expr {$strip_low + round($west_strip * $dbu)}]
if {[llength $macros]} {
  set array_left [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set strip_high [expr {min($strip_high, $array_left)}]
}
foreach group {rxa rxb txa txb} {
  if {![dict exists $members $group]} {
    verdict 0 "die port group $group is in the layout"
    continue
  }
  set boxes [lmap inst [dict get $members $group] { box_list [$inst getBBox] }]
  set low [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  verdict [expr {$low >= $strip_low && $high <= $strip_high}] [format "group %s spans x %.2f to %.2f um, inside\
    the west strip %.2f to %.2f um" $group [microns $low] [microns $high] [microns $strip_low] [microns $strip_high]]
}

# Collect the nets that a port drives through every cell up to the register clock pins
# A cell with a clock pin or a macro ends the walk.
proc is_register {master} {
  global register_masters
  set name [$master getName]
  if {![dict exists $register_masters $name]} {
    set found [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { set found 1 }
    }
    dict set register_masters $name $found
  }
  dict get $register_masters $name
}
set register_masters {}

proc port_fanout {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set found {}
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return $found }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register [[$iterm getInst] getMaster]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

# Collect the nets that a net reaches through buffers and inverters, forward or back
proc buffer_nets {nets direction} {
  set found {}
  set queue $nets
  set depth 0
  while {[llength $queue] && $depth < 12} {
    set further {}
    foreach net $queue {
      if {[dict exists $found [$net getName]]} continue
      dict set found [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set side [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$side} continue
        foreach other [$inst getITerms] {
          set other_side [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$other_side && [$other getNet] ne "NULL"} { lappend further [$other getNet] }
        }
      }
    }
    set queue $further
    incr depth
  }
  return $found
}

# Collect the clock nets by signal type, by the timer in the functional mode and by each clock port's fan-out
set clock_nets {}
set typed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict lappend clock_nets [$net getName] type
    incr typed
  }
}
set timed 0
foreach net [sta::find_all_clk_nets] {
  dict lappend clock_nets [get_full_name $net] timer
  incr timed
}
set tree {}
foreach clock {core_clk rxa_clk rxb_clk scan_clk} {
  dict set tree $clock [port_fanout $clock]
  dict for {name value} [dict get $tree $clock] { dict lappend clock_nets $name $clock }
  verdict [expr {[dict size [dict get $tree $clock]] > 0}] "$clock fans out to [dict size [dict get $tree $clock]] nets"
}
puts "check: clock nets: $typed by signal type, $timed by the timer, [dict size $clock_nets] in all"

# Collect the scan enable and chain nets
set scan_nets [buffer_nets [list [[$block findBTerm scan_en] getNet]] forward]
set enable_count [dict size $scan_nets]
set chain_starts {}
set chain_ends {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  if {[string match {scan_in\[*} [$bterm getName]]} { lappend chain_starts [$bterm getNet] }
  if {[string match {scan_out\[*} [$bterm getName]]} { lappend chain_ends [$bterm getNet] }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pin eq "SE"} {
      dict set scan_nets [[$iterm getNet] getName] 1
    } else {
      lappend chain_ends [$iterm getNet]
    }
  }
}
set scan_nets [dict merge $scan_nets [buffer_nets $chain_starts forward] [buffer_nets $chain_ends back]]
verdict [expr {$enable_count > 0 && [llength $chain_starts] && [dict size $scan_nets] > $enable_count}] \
  "scan enable tree of $enable_count nets and [llength $chain_starts] chains found, [dict size $scan_nets] scan nets"

# Check that the receive groups are clear of the lane capture flops and the receive clock trees
foreach group {rxa rxb} {
  if {![dict exists $members $group]} continue
  set flops [expr {[dict exists $capture $group] ? [dict get $capture $group] : {}}]
  if {![llength $flops]} {
    verdict 0 "capture flops u_die_rx_[string index $group 2].pin_* found"
    continue
  }
  set flop_boxes [lmap inst $flops { box_list [$inst getBBox] }]
  set flop_box [list [tcl::mathfunc::min {*}[lmap box $flop_boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $flop_boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $flop_boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $flop_boxes { lindex $box 3 }]]]
  set inside 0
  set gap ""
  foreach inst [dict get $members $group] {
    set box [box_list [$inst getBBox]]
    if {[overlaps $box $flop_box]} { incr inside }
    set cell_gap [box_gap $box $flop_box]
    if {$gap eq "" || $cell_gap < $gap} { set gap $cell_gap }
  }
  verdict [expr {$inside == 0}] [format "group %s clear of the box of its %d capture flops (%.2f %.2f %.2f %.2f um),\
    gap %.2f um" $group [llength $flops] {*}[lmap value $flop_box { microns $value }] $gap]

  # Find the nearest cell of the receive clock tree and any spare pin on it
  set tree_nets [dict get $tree ${group}_clk]
  set touching {}
  foreach inst [dict get $members $group] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $tree_nets [$net getName]]} {
        lappend touching "[$iterm getName] on [$net getName]"
      }
    }
  }
  set tree_gap ""
  set tree_cell ""
  dict for {name value} $tree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [string match spare_* [$inst getName]]} continue
      foreach member [dict get $members $group] {
        set cell_gap [box_gap [box_list [$member getBBox]] [box_list [$inst getBBox]]]
        if {$tree_gap eq "" || $cell_gap < $tree_gap} {
          set tree_gap $cell_gap
          set tree_cell [$inst getName]
        }
      }
    }
  }
  verdict [expr {![llength $touching] && $tree_gap ne ""}] [format "group %s neither drives nor is driven by the\
    %s tree of %d nets (nearest tree cell %s, gap %.2f um)" $group ${group}_clk [dict size $tree_nets] $tree_cell \
    [expr {$tree_gap eq "" ? 0 : $tree_gap}]]
  list_offenders $touching
}

# Check the tie-offs
puts "check: tie-offs"
set tie_faults {}
set input_count 0
set tie_nets {}
dict for {group cells} $members {
  set ties {}
  foreach inst $cells {
    if {![regexp {_tie([0-9]+)$} [$inst getName] -> index]} continue
    set output [$inst findITerm L]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend tie_faults "[$inst getName] drives no net"
      continue
    }
    set net [$output getNet]
    if {[$net getName] ne "spare_${group}_low$index"} {
      lappend tie_faults "[$inst getName] drives [$net getName], spare_${group}_low$index wanted"
    }
    dict set ties [$inst getName] $net
    dict set tie_nets [$net getName] $group
  }

  # Check that every input is on a tie net of its own group, but for the pins that an ECO uses
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[dict exists $used_pins "[$inst getName] [[$iterm getMTerm] getName]"]} continue
      incr input_count
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend tie_faults "[$iterm getName] is unconnected"
        continue
      }
      set drivers [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]}
      }]
      if {[llength $drivers] != 1 || ![dict exists $ties [lindex $drivers 0]]} {
        lappend tie_faults "[$iterm getName] is on [$net getName], driven by {$drivers}, not by a tie cell of $group"
      }
    }
  }

  # Check that each tie net carries its own group's pins alone
  dict for {tie net} $ties {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $cells} { lappend tie_faults "[$net getName] reaches [$iterm getName] outside $group" }
    }
    if {[llength [$net getBTerms]]} { lappend tie_faults "[$net getName] reaches a port" }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![dict exists $tie_nets [$net getName]]} {
    lappend tie_faults "[$net getName] is not a tie net of a planned group"
  }
}
verdict [expr {$input_count > 0 && ![llength $tie_faults]}] "every one of $input_count spare inputs on a tie net of its\
  own group, [dict size $tie_nets] tie nets with their own group's pins alone ([llength $tie_faults] faults)"
list_offenders $tie_faults

# Check that every output is open
puts "check: open outputs"
set output_faults {}
set output_count 0
dict for {group cells} $members {
  foreach inst $cells {
    if {[regexp {_tie[0-9]+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] eq "INPUT"} continue
      if {[dict exists $used_pins "[$inst getName] [[$iterm getMTerm] getName]"]} continue
      incr output_count
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set others [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : [$other getName]} }]
        lappend others {*}[lmap bterm [$net getBTerms] { string cat "port " [$bterm getName] }]
        lappend output_faults "[$iterm getName] drives [$net getName] with {$others}"
      }
    }
  }
}
verdict [expr {$output_count > 0 && ![llength $output_faults]}] "every one of $output_count spare outputs\
  unconnected ([llength $output_faults] connected)"
list_offenders $output_faults

# Check the pins that an ECO uses
# Each must be on its listed net, and a used output must drive at least one cell besides the spare.
if {[dict size $used_pins]} {
  puts "check: used spares"
  set used_faults {}
  dict for {key net_name} $used_pins {
    lassign $key cell pin
    set inst [$block findInst $cell]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      lappend used_faults "$cell/$pin is not in the layout"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      lappend used_faults "$cell/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], $net_name wanted"
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
      lappend used_faults "$cell/$pin drives $net_name, which reaches no other cell"
    }
  }
  verdict [expr {![llength $used_faults]}] "each of [dict size $used_pins] used spare pins on its listed net\
    ([llength $used_faults] faults)"
  list_offenders $used_faults
}

# Check that no spare pin is on a clock or scan net
puts "check: clock and scan"
set control_faults {}
set pin_count 0
dict for {group cells} $members {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr pin_count
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name [$net getName]
      if {[dict exists $clock_nets $name]} {
        lappend control_faults "[$iterm getName] on clock net $name ([join [dict get $clock_nets $name] {, }])"
      }
      if {[dict exists $scan_nets $name]} { lappend control_faults "[$iterm getName] on scan net $name" }
    }
  }
}
verdict [expr {$pin_count > 0 && ![llength $control_faults]}] "none of $pin_count spare pins on a clock or scan net\
  ([llength $control_faults] found)"
list_offenders $control_faults

# Check the spare flop's clock, data and scan pins
set flop_faults {}
set flop_count 0
dict for {group cells} $members {
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} continue
    incr flop_count
    foreach pin {CLK D SI SE} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $group} {
        lappend flop_faults "[$inst getName]/$pin is not on a tie net of $group"
      }
    }
    set timer_clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $timer_clocks]} {
      lappend flop_faults "[$inst getName]/CLK is clocked by the timer ([get_name $timer_clocks])"
    }
  }
}
verdict [expr {$flop_count > 0 && ![llength $flop_faults]}] "CLK, D, SI and SE of each of\
  $flop_count spare flops on its own tie net, no clock at CLK ([llength $flop_faults] faults)"
list_offenders $flop_faults

# Measure the farthest logic cell's distance to its nearest group
puts "check: distance"
proc farthest_cell {names xs ys points} {
  set group_x [lmap {group point} $points { lindex $point 0 }]
  set group_y [lmap {group point} $points { lindex $point 1 }]
  set group_names [dict keys $points]
  set farthest -1.0
  set farthest_name ""
  set farthest_group ""
  foreach name $names x $xs y $ys {
    set nearest Inf
    set nearest_index 0
    set index 0
    foreach gx $group_x gy $group_y {
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_index $index
      }
      incr index
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name $name
      set farthest_group [lindex $group_names $nearest_index]
    }
  }
  list $farthest $farthest_name $farthest_group
}
if {[llength $logic_names] && [dict size $points]} {
  lassign [farthest_cell $logic_names $logic_x $logic_y $points] farthest name group
  verdict [expr {$farthest <= $spare_distance_limit}] [format "every one of %d logic cells within %.1f um of a group:\
    farthest %s at %.2f um from group %s" [llength $logic_names] $spare_distance_limit $name $farthest $group]
} else {
  verdict 0 "logic cells ([llength $logic_names]) and groups ([dict size $points]) to measure"
}

# Print the overall figures
set spare_count [tcl::mathop::+ 0 {*}[lmap {group cells} $members { llength $cells }]]
puts [format "check: %d groups of %d planned, %d spare cells, %.1f s" [dict size $members] [dict size $groups] \
  $spare_count [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
