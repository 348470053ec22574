# ----------------------------------------------------------------------------
# bad_inputs.tcl
# Faulty database copies for the checks' self-test
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set scan_database  [setting SCAN_DB  $tso_root/build/tso/scan.odb]
set place_database [setting PLACE_DB $tso_root/build/tso/place.odb]
set tree_database  [setting TREE_DB  $tso_root/build/tso/place.odb]
set selftest_dir   $output_dir
file mkdir $selftest_dir

proc copy_of {path} {
  if {![file isfile $path]} { error "no database at $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}

proc save {db name} {
  odb::write_db $db $::selftest_dir/$name.odb
  odb::dbDatabase_destroy $db
  puts "bad input: $::selftest_dir/$name.odb"
}

# Load pins of a net, through buffers, until a flop's D pin is found
proc first_flop_d {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} { return $iterm }
      if {![regexp {^BUF} [$master getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# SLVT share above its limit
# ----------------------------------------------------------------------------

# Cells move to their SLVT twins, same size and pins, until 35% are SLVT.
lassign [copy_of $scan_database] db block
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}
foreach inst $cells {
  if {100.0 * $slvt / [llength $cells] > 35.0} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
save $db slvt

# ----------------------------------------------------------------------------
# Hold buffers above their share
# ----------------------------------------------------------------------------

# One buffer named as hold repair names them goes in front of flop D pins
# until the buffers make 10% of the cell area.
lassign [copy_of $scan_database] db block
set dbu    [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_area [master_area $buffer $dbu]
set total 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  set total [expr {$total + [master_area $master $dbu]}]
  if {[string match SDFH* [$master getName]]} { lappend flops $inst }
}
set added 0
foreach flop $flops {
  if {$added * $buffer_area > 0.10 * ($total + $added * $buffer_area)} break
  set d [$flop findITerm D]
  set net [$d getNet]
  if {$net eq "NULL"} continue
  set hold [odb::dbInst_create $block $buffer hold$added]
  set hold_net [odb::dbNet_create $block selftest_hold_net$added]
  $d disconnect
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $hold_net
  $d connect $hold_net
  incr added
}
puts "hold buffers added: $added"
save $db hold

# ----------------------------------------------------------------------------
# Clock gate in front of a port register
# ----------------------------------------------------------------------------

lassign [copy_of $place_database] db block
set target ""
foreach name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  if {![string match host_* $name] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set target [first_flop_d [$bterm getNet]]
  if {$target ne ""} break
}
if {$target eq ""} { error "no host input reaches a flop D pin through buffers" }

set flop  [$target getInst]
set clock [$flop findITerm CLK]
set gate  [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_R] selftest_port_gate]
set gated [odb::dbNet_create $block selftest_gated_clock]
$gated setSigType CLOCK
[$gate findITerm CLK] connect [$clock getNet]
[$gate findITerm ENA] connect [$target getNet]
[$gate findITerm SE]  connect [$block findNet scan_en]
[$gate findITerm GCLK] connect $gated
$clock disconnect
$clock connect $gated
lassign [$flop getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts "clock gate in front of [$flop getName]"
save $db port_gate

# ----------------------------------------------------------------------------
# cfg_clk delayed at its root
# ----------------------------------------------------------------------------

# Twenty buffers in series after the port, about 20 ps each at SS
lassign [copy_of $tree_database] db block
set port_net [[$block findBTerm cfg_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
lassign [[lindex $loads 0] getAvgXY] - x y
set master [$db findMaster BUFx2_ASAP7_75t_R]
set net $port_net
for {set index 0} {$index < 20} {incr index} {
  set delay [odb::dbInst_create $block $master selftest_cfg_delay$index]
  set next  [odb::dbNet_create $block selftest_cfg_delay_net$index]
  $next setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $next
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
save $db cfg_delay

# ----------------------------------------------------------------------------
# ECO over its change and move limits
# ----------------------------------------------------------------------------

# One logic cell in 15 swaps to its flavour twin, over 6% of the cells resized
lassign [copy_of $place_database] db block
set index 0
set swapped 0
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  if {[incr index] % 15} continue
  if {![regexp {^(.*)_(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour]} continue
  set twin [$db findMaster ${stem}_[expr {$flavour eq "R" ? "L" : "R"}]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "eco: $swapped cells resized"
save $db eco_resized

# One logic cell moved 3 um east
lassign [copy_of $place_database] db block
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
  puts "eco: [$inst getName] moved 3 um"
  break
}
save $db eco_moved
