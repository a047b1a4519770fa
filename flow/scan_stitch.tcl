# Scan chain stitching

# Chains 0 to 13 take the core_clk flops and chains 14 and 15 the flops of each receive clock, so that
# no chain crosses between clock trees. Each domain's flops are ordered along a serpentine of
# horizontal bands and cut into chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 5.4
set chain_domains [list]
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend chain_domains core_clk }
lappend chain_domains rxa_clk rxb_clk

# Sort the scan flops by clock
# Timing-driven placement may already have sized some of them.
set domain_flops [dict create core_clk {} rxa_clk {} rxb_clk {}]
set flop_domain [dict create]
foreach pin [get_pins */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $domain_flops $clocks]} {
    error "scan stitch: [$inst getName] is clocked by {$clocks}"
  }
  dict lappend domain_flops $clocks $inst
  dict set flop_domain $inst $clocks
}

# Find the flop that a net reaches through buffers and inverters only
# Placement repair can add a buffer behind the inverter between two synchronizer stages, so the
# search goes a few levels deep.
proc next_flop {net {depth 0}} {
  global scan_flops
  if {$net eq "NULL" || $depth > 4} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $scan_flops [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set found [next_flop [$out getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Find the flop that drives a net through buffers and inverters only
# A reset status crosses from a flop with thousands of loads, so its buffer tree can be deep.
proc driving_flop {net} {
  global flop_domain
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[dict exists $flop_domain $driver]} { return $driver }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { return "" }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return ""
}

# Find synchronizer first stages
# A first stage takes its D from a flop of another clock. Its second stage must follow it in the
# chain, so that the first stage feeds no flop but its own second stage.
set second_stage [dict create]
foreach {domain flops} $domain_flops {
  foreach inst $flops {
    set driver [driving_flop [[$inst findITerm D] getNet]]
    if {$driver eq "" || [dict get $flop_domain $driver] eq $domain} continue
    set second [next_flop [[$inst findITerm QN] getNet]]
    if {$second eq "" || [dict get $flop_domain $second] ne $domain} {
      error "scan stitch: first stage [$inst getName] has no second stage in $domain"
    }
    dict set second_stage $inst $second
  }
}
puts "scan stitch: [dict size $second_stage] synchronizer first stages"

# Order each domain along the serpentine
proc serpentine {flops} {
  global dbu band_height
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / double($dbu) / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Cut the chains and keep each second stage behind its first stage
set chains {}
foreach domain {core_clk rxa_clk rxb_clk} {
  set count [llength [lsearch -all -exact $chain_domains $domain]]
  set seconds [dict values [dict filter $second_stage script {first second} {
    expr {[dict get $flop_domain $first] eq $domain}
  }]]
  set ordered {}
  foreach inst [serpentine [dict get $domain_flops $domain]] {
    if {$inst ni $seconds} { lappend ordered $inst }
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set low [expr {$part * $total / $count}]
    set high [expr {($part + 1) * $total / $count - 1}]
    set chain {}
    foreach inst [lrange $ordered $low $high] {
      lappend chain $inst
      if {[dict exists $second_stage $inst]} { lappend chain [dict get $second_stage $inst] }
    }
    lappend chains $chain
  }
}

# Return a flop's QN net, making one if the output is unread
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Wire the chains to their ports
set report [report_file build/place/scan_chains.rpt]
puts $report [format "%-6s %-8s %6s  %s" chain domain flops "first .. last"]
set dropped_ties {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend dropped_ties [$old_net getName]
  }
  $out_port connect $previous
  puts $report [format "%-6d %-8s %6d  %s .. %s" $chain [lindex $chain_domains $chain] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Remove the ties that held the scan outputs low
foreach name [lsort -unique $dropped_ties] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
  }
  if {$loads} continue
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
}
puts "scan stitch: [llength $chains] chains"
