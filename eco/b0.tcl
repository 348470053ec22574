# ----------------------------------------------------------------------------
# b0.tcl
# Hold and transition repair of A0, up to routing
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] .. flow setup.tcl]

# B0 starts from A0's final database after B0's swap stage (a0_swap.odb),
# whose flavour swaps keep A0's wires. This session counts its changes
# against it; B0's own checks count against A0's final database.
set a0_database [expr {[info exists ::env(TSO_A0_DB)] ? $::env(TSO_A0_DB) : "$build_dir/final.odb"}]
set spef_dir    [expr {[info exists ::env(TSO_A0_SPEF)] ? $::env(TSO_A0_SPEF) : "$tso_root/build/signoff/tso/parasitics"}]
set b0_dir      [expr {[info exists ::env(TSO_B0_BUILD)] ? $::env(TSO_B0_BUILD) : "$tso_root/build/tso_b0"}]
file mkdir $b0_dir/logs

set slew_margin     5
set hold_eco_margin 2
set max_move        2.0
set place_window    {20 10}

# ----------------------------------------------------------------------------
# A0 database, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $a0_database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

# Timing of every net that the ECO does not touch comes from the SPEF that
# the sign-off command extracted from A0. Placement estimates go in first,
# with the layer RC, so that the resizer estimates the nets that it changes;
# without them it timed its new nets with no wire at all (EST-0027, runs
# b0-2 to b0-4).
# The fillers go first: taken out after the estimates, with an incremental
# global route open under the repair, they stopped it (EST-0104, run b0-5's
# first try).
source $platform_dir/setRC.tcl
remove_fillers
set ::clock_tree_built 1
read_sdc $tso_root/constraints/tso_b0_func.sdc
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef_dir/[string toupper $corner].spef
}
set ::eco_estimating 1

# Shift paths are repaired in the same pass as functional ones, as in the
# flow: scan_en is left free and only its setup is cut. The port budgets
# count from the register at the mean clock arrival, which the constraints
# pick when they are read, so they are read once the wires are (read before
# them in A0's ECO, they put the worst hold at FF 13.7 ps above sign-off's),
# and the parasitics once more, since a load set after the SPEF is timed
# wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $tso_root/constraints/tso_b0_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef_dir/[string toupper $corner].spef
}

puts "A0 with B0 constraints:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "hold endpoints failing: [sta::endpoint_violation_count min]"
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# A0 state
# ----------------------------------------------------------------------------

proc is_logic_master {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

set a0_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_logic_master [$inst getMaster]]} continue
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus] [$inst getOrient]]
}
puts "A0 logic instances: [dict size $a0_cells]"

# ----------------------------------------------------------------------------
# Frozen cells and nets
# ----------------------------------------------------------------------------

# Flops and clock gates keep their masters through the dont_use list
# below. Cells that buffer a clock net are dont_touch, like the clock nets
# themselves. A dont_touch flop or clock gate would stop buffering on its
# data inputs (RSZ-3006).
set frozen_insts {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend frozen_insts $inst
      break
    }
  }
}
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else continue }]
foreach object [concat $frozen_insts $clock_nets] { $object setDoNotTouch 1 }
puts "dont_touch: [llength $frozen_insts] cells, [llength $clock_nets] clock nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Edits made on the database (the pass below for leftover hold endpoints)
# get estimates on their own nets only (tso_estimate_changed).
eco_snapshot

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning

# Delay cells are freed for hold as in the flow.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_eco_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair leaves endpoints whose own setup has no room for a buffer
# (RSZ-0064, u_host_rx.port_count[4] at -7.5 ps in run b0-2). Each gets a
# delay cell before the pin on its path with the most setup slack, as in
# A0's ECO (flow/eco_utils.tcl).
set ::tso_parasitics extracted
tso_repair_hold_leftovers $hold_eco_margin 0 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# The delay cells can drive long wires over the limit, so transition is
# repaired once more after them, and hold again after that.
repair_design -slew_margin $slew_margin -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_eco_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
tso_repair_hold_leftovers $hold_eco_margin 0 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Data pins over the aim that repair_design leaves on their extracted
# wires, which it judges by its own shorter estimate (A0's ECO, run
# signoff-3), get a repeater or a stronger driver (eco_repair_slew_left),
# and the repair runs once more on them. Clock nets stay as A0 left them.
set slew_aim [expr {110 - $slew_margin}]
set slew_left [eco_repair_slew_left [eco_slew_violators $slew_aim 1e9] 25.0 BUFx4f_ASAP7_75t_R]
puts "B0: $slew_left data nets given a repeater or a stronger driver"
set_max_transition 110 [current_design]
tso_estimate_changed
repair_design -slew_margin $slew_margin -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_eco_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

puts "After repair, before legalisation:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------

set added   {}
set resized {}
set kept    {}
foreach inst [$block getInsts] {
  if {![is_logic_master [$inst getMaster]]} continue
  set name [$inst getName]
  if {![dict exists $a0_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $a0_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend kept $inst
  }
}
set removed [lmap name [dict keys $a0_cells] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]
if {[llength $removed]} { error "b0: repair removed [llength $removed] A0 cells: [lrange $removed 0 9]" }
puts "ECO cells: [llength $added] added, [llength $resized] resized"

proc a0_move {inst} {
  global a0_cells dbu
  lassign [dict get $a0_cells [$inst getName]] master x y
  lassign [$inst getLocation] nx ny
  return [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
}

# Cells that A0 left unchanged are locked, so that only new and resized
# cells move, and get their own status back afterwards. A resized cell
# that finds no room within max_move takes its A0 master and place back
# and is locked in the next round, so that its repair is given up.
set reverted {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement -max_displacement $place_window
  foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $a0_cells [$inst getName]] 3]
  }

  set far {}
  foreach inst $resized {
    if {[a0_move $inst] > $max_move} { lappend far $inst }
  }
  if {![llength $far]} break
  foreach inst $far {
    lassign [dict get $a0_cells [$inst getName]] master x y status orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setOrient $orient
    lappend reverted [$inst getName]
  }
  set resized [lmap inst $resized { if {$inst in $far} continue else { set inst } }]
  lappend kept {*}$far
  puts "legalisation round $round: [llength $far] resized cells over $max_move um taken back to A0"
}
check_placement -verbose
puts "ECO cells: [llength $added] added, [llength $resized] resized, [llength $reverted] resizes given up"

set moved {}
set largest 0.0
foreach inst [concat $kept $resized] {
  set distance [a0_move $inst]
  if {$distance == 0} continue
  set largest [expr {max($largest, $distance)}]
  lappend moved [list [$inst getName] $distance]
}
puts [format "ECO moves: %d cells, largest %.3f um" [llength $moved] $largest]
if {$largest > $max_move} {
  error [format "b0: a cell moved %.3f um, over %.1f um: %s" $largest $max_move \
    [lrange [lsort -real -decreasing -index 1 $moved] 0 4]]
}

tso_estimate_changed
puts "After legalisation, changed nets estimated at their places:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Every net on a new, moved or resized cell loses its wires here; its pins
# have new places or shapes. A cell resized to another threshold-voltage
# flavour of the same layout (_R, _L, _SL share outline and pins) keeps
# them. The routing session (b0_wires.tcl) gives those nets alone new
# global and detailed routes among the others' wires.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc same_layout {a b} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$a getName] -> base_a] ||
      ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$b getName] -> base_b] || $base_a ne $base_b} { return 0 }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} { return 0 }
  }
  return 1
}
set relaid {}
set flavours 0
foreach inst $resized {
  set a0_master [[ord::get_db] findMaster [lindex [dict get $a0_cells [$inst getName]] 0]]
  if {[same_layout $a0_master [$inst getMaster]] && [a0_move $inst] == 0} {
    incr flavours
  } else {
    lappend relaid $inst
  }
}
puts "ECO resized cells: $flavours to another flavour of the same layout, [llength $relaid] to another layout"
set touched [dict create]
foreach inst [concat $added $relaid [lmap item $moved { $block findInst [lindex $item 0] }]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets rerouted: [dict size $touched]"

global_connect
set channel [open $b0_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Fillers and decaps go in after detailed routing (b0_wires.tcl), as in
# A0's ECO.
check_placement -verbose

# ----------------------------------------------------------------------------
# Database for routing
# ----------------------------------------------------------------------------

foreach object [concat $frozen_insts $clock_nets] { $object setDoNotTouch 0 }
write_db $b0_dir/placed.odb
