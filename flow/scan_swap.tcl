# Scan flop swap

# Swap every plain flop for the scan flop, keeping its name, and tie its enable to scan_en.
# Flops with an asynchronous clear (reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# The scan flop has two pins more, so each flop is rebuilt under its own name rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops now $scan_flop"
