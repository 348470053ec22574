# ----------------------------------------------------------------------------
# clock_fix.tcl
# SRAM clock buffers, cfg_clk balance and post-tree repair
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl

read_db $build_dir/cts_tree.odb
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree stage leaves each SRAM's clock pin free and names its root net.
set sram_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set root [odb::dbStringProperty_find $inst tso_clock_root]
  if {$root eq "NULL" || $root eq ""} { error "SRAM [$inst getName] has no recorded clock root" }
  dict set sram_roots [$inst getName] [$root getValue]
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Nets of one tree, from its root net down through buffers and inverters
proc tree_nets {root} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM is clocked about sram_lead ps before the mean of the registers
# that drive its inputs, so that its input hold needs few buffers and its
# read paths start early. Its own buffer stands beside its clock pin, on
# the channel side, fed from the tree net whose arrival fits best.
proc pick_tree_net {candidates target own_delay location} {
  global dbu sram_feed_weight
  lassign $location px py
  set best ""
  set best_cost 1e9
  foreach {net arrival x y} $candidates {
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set cost [expr {abs($arrival + $own_delay - $target) + $sram_feed_weight * $distance}]
    if {$cost < $best_cost} { set best_cost $cost; set best [list $net $arrival $distance] }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set candidates_of {}
set rows {}
set index 0
foreach name [lsort [dict keys $sram_roots]] {
  set root [dict get $sram_roots $name]
  if {![dict exists $candidates_of $root]} {
    set list {}
    foreach net [tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set arrival [tso_pin_arrival $pin core_clk]
      if {![dict exists $arrival ss]} continue
      lassign [iterm_centre $driver] x y
      lappend list $net [dict get $arrival ss] $x $y
    }
    dict set candidates_of $root $list
  }

  set sram [$block findInst $name]
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set sum 0.0
  set count 0
  foreach clock_pin [tso_driving_clock_pins $inputs] {
    set arrival [tso_pin_arrival $clock_pin core_clk]
    if {[dict exists $arrival ss]} { set sum [expr {$sum + [dict get $arrival ss]}]; incr count }
  }
  if {!$count} { error "SRAM $name: no clocked register drives its inputs" }
  set target [expr {$sum / $count - $sram_lead}]

  # Placed beside the clock pin, on the side that faces away from the macro
  set clock_iterm [$sram findITerm clk]
  lassign [iterm_centre $clock_iterm] px py
  set box [$sram getBBox]
  set gap [expr {int(2.0 * $dbu)}]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set bx [expr {[$box xMin] - $gap - int(0.6 * $dbu)}]
  } else {
    set bx [expr {[$box xMax] + $gap}]
  }

  lassign [pick_tree_net [dict get $candidates_of $root] $target $sram_own_delay [list $bx $py]] net arrival distance
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set leaf   [odb::dbNet_create $block "sram_clk_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm A] connect $net
  $clock_iterm connect $leaf
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  dict set rows $name [list $buffer $target $root $count]
  incr index
}
global_connect
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

# The buffers' own delays are now measured, and each input moves to the
# tree net that then fits best, for a few rounds.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name row} $rows {
    lassign $row buffer target root count
    set measured [dict get [tso_pin_arrival [sta::find_pin "$name/clk"] core_clk] ss]
    if {abs($measured - $target) <= $sram_lead_tolerance} continue
    set input [$buffer findITerm A]
    set feed [[$input getNet] getFirstOutput]
    set feed_pin [sta::find_pin "[[$feed getInst] getName]/[[$feed getMTerm] getName]"]
    set own [expr {$measured - [dict get [tso_pin_arrival $feed_pin core_clk] ss]}]
    lassign [iterm_centre [$buffer findITerm Y]] bx by
    lassign [pick_tree_net [dict get $candidates_of $root] $target $own [list $bx $by]] net arrival distance
    if {$net eq [$input getNet]} continue
    $input disconnect
    $input connect $net
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} break
}

puts "SRAM clock pins against their driving registers (SS, ps):"
dict for {name row} $rows {
  lassign $row buffer target root count
  set arrival [tso_pin_arrival [sta::find_pin "$name/clk"] core_clk]
  puts [format "  %-36s %-18s registers %4d  mean-lead %6.1f  SRAM clock %6.1f  lead %5.1f (FF %6.1f)" \
    $name [$buffer getName] $count $target [dict get $arrival ss] \
    [expr {$target + $sram_lead - [dict get $arrival ss]}] [dict get $arrival ff]]
}

# ----------------------------------------------------------------------------
# cfg_clk against core_clk
# ----------------------------------------------------------------------------

# The configuration tree is small and so early. Buffers at its root bring
# its mean register arrival to that of core_clk, averaged over SS and FF,
# within the balance aim; each is measured as it goes in.
tso_buffer_cfg_port $cfg_port_buffer
estimate_parasitics -placement
tso_balance_cfg_clk $cfg_balance_aim $cfg_delay_buffer
global_connect
detailed_placement -max_displacement {500 200}

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# Chains stitched by location alone join flops on different branches of the
# tree, and each such shift path then needs hold buffers against the skew
# and the derates on the unshared clock path. The chains are stitched again
# here, leaf net by leaf net, so that most neighbours share a leaf buffer.
set chain_counts [dict create core_clk $scan_core_chains cfg_clk $scan_cfg_chains]
set leaves {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise]
  set clock [lindex [dict keys $arrival] 0]
  if {![dict exists $chain_counts $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
  dict lappend leaves $clock [[$inst findITerm CLK] getNet] $inst
}

# Leaf groups along rows of the die, west to east and back, and flops in
# each group by their own serpentine
proc serpentine_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
proc order_flops {pairs band_groups band_flops} {
  set groups {}
  foreach {net inst} $pairs { dict lappend groups $net $inst }
  set keyed {}
  dict for {net insts} $groups {
    set sx 0; set sy 0
    foreach inst $insts { lassign [$inst getLocation] x y; incr sx $x; incr sy $y }
    set n [llength $insts]
    lappend keyed [list {*}[serpentine_key [expr {$sx / $n}] [expr {$sy / $n}] $band_groups] $insts]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set members {}
    foreach inst [lindex $group 2] {
      lassign [$inst getLocation] x y
      lappend members [list {*}[serpentine_key $x $y $band_flops] $inst]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}

# The net that a port's own buffer drives, or the port's net
proc port_side_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}
set index 0
foreach clock {core_clk cfg_clk} {
  set flops [order_flops [dict get $leaves $clock] [expr {int(20.0 * $dbu)}] [expr {int(2.0 * $dbu)}]]
  set count [dict get $chain_counts $clock]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set chain [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set previous [port_side_net "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_[$flop getName]"] }
      set previous [$output getNet]
    }

    # scan_out keeps its output buffer, whose input moves to the new end
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      $port disconnect
      $port connect $previous
    }
    puts [format "scan chain %d: %-8s %5d flops" $index $clock [llength $chain]]
    incr index
  }
}

# Buffers that served the old chains now drive nothing.
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} { lappend idle $inst }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set nets [lmap iterm [$inst getITerms] { if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
  }
}
puts "scan restitch: $removed idle buffers removed"

# ----------------------------------------------------------------------------
# Port budgets after the tree, repair
# ----------------------------------------------------------------------------

read_mode $sdc_func
estimate_parasitics -placement
puts "After the SRAM buffers and the cfg_clk balance:"
tso_report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Slew is repaired below the limit, so that fewer long nets fall between
# the B0 limit and A0's.
tso_repair_clock_slew $clock_slew_limit $clock_slew_span
estimate_parasitics -placement
repair_design -slew_margin $post_tree_slew_margin -cap_margin 10
global_connect
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

repair_timing -setup -setup_margin 10

# The delay cells give hold repair one cell where it needed up to three
# buffers on each host input, whose stems crowd the west edge.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
tso_repair_shift_hold $hold_margin $shift_hold_cell
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_connect
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

write_db $build_dir/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
tso_report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set faults {}
if {[catch {check_placement -verbose} message]} { lappend faults "check_placement: $message" }
foreach fault $faults { puts "cts: FAULT $fault" }
if {[llength $faults]} {
  file rename -force $build_dir/cts.odb $build_dir/cts.failed.odb
  error "cts: [llength $faults] faults"
}
