# Spare output on a logic load

source scripts/check_views.tcl
set database [setting SPARE_DB]
set bad_database [setting SPARE_BAD_DB]

read_check_views
puts "spare output: reading $database"
set block [read_check_db $database]

# Take the first spare NAND gate
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_nand0 [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} { error "spare output: no spare gate in $database" }
set box [$spare getBBox]
set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Find the nearest logic input on a driven signal net
# Registers are left out, so that the moved load is a plain gate input.
set load NULL
set nearest Inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" ||
      [regexp {^(FILLER|TAPCELL|TIE)} [$master getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) +
    abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
  if {$distance >= $nearest} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [$net getFirstOutput] eq "NULL"} continue
    set load $iterm
    set nearest $distance
    break
  }
}
if {$load eq "NULL"} { error "spare output: no logic input in $database" }

# Move the load onto the spare's output
# The ECO holds the spares against repair, so the hold is taken off first.
set old_net [$load getNet]
$spare setDoNotTouch 0
[$load getInst] setDoNotTouch 0
$load disconnect
set net [odb::dbNet_create $block eco_spare_output]
[$spare findITerm Y] connect $net
$load connect $net
puts "spare output: [$load getName] moved from [$old_net getName] to [$spare getName]/Y"

file mkdir [file dirname $bad_database]
write_db $bad_database
puts "spare output: wrote $bad_database"
