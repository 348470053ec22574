# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalisation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/pdn.odb
set sdc_messages [read_place_constraints]

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own repair would buffer the scan enable as one long chain,
# so the net is left alone until its fanout tree is built after stitching.
set_dont_touch [get_nets scan_en]

# An initial placement without pins gives the positions that the pin order
# follows. The timing-driven pass then places against the final pins.
global_placement -skip_io -skip_nesterov_place -density $place_density
place_block_pins
spread_host_pins
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# The port that clocks a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order along rows of the die, west to east and back, so that each chain
# is a run of neighbours.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(10.0 * $dbu)}]
set chains {}
foreach {clock count} [list core_clk $scan_core_chains cfg_clk $scan_cfg_chains] {
  set flops [serpentine [dict get $domains $clock] $band]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $flops $first $last]]
  }
}

set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [$block findNet "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
    }
    set previous [$output getNet]
  }

  # scan_out is tied low in the RTL through an output buffer or straight
  # from a tie cell. Either is moved onto the chain's last QN.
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
  puts [format "scan chain %d: %-8s %5d flops" $index $clock [llength $flops]]
  incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Legalisation without repair
# ----------------------------------------------------------------------------

# With TSO_PLACE_STOP=global the stage ends here, as CI runs it, because
# repair takes longer than the rest of CI together. The stitched netlist
# gets its port buffers, so that the gate netlist has no assign statements,
# and is legalised as placed. CI runs place_faults.tcl on it beside its
# other checks.
if {[info exists ::env(TSO_PLACE_STOP)] && $::env(TSO_PLACE_STOP) eq "global"} {
  unset_dont_touch [get_nets scan_en]
  buffer_ports
  global_connect
  detailed_placement -max_displacement {500 200}
  write_db $build_dir/global.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $port
}

unset_dont_touch [get_nets scan_en]
buffer_ports
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]

# The margin leaves room for legalisation, which lengthens some nets.
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Repair can drop a buffer over a macro, up to 42 um from the nearest row,
# so the legaliser's reach (in um) is widened beyond its default of 27 um.
detailed_placement -max_displacement {500 200}

# Setup repair with a small margin for the tree. Hold waits for the
# propagated clocks. The new buffers need their supplies joined again.
repair_timing -setup -setup_margin 10
global_connect
detailed_placement -max_displacement {500 200}
write_db $build_dir/place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {core_clk cfg_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {slew cap fanout} -digits 1
}
report_checks -path_delay max -from [get_ports {core_rst_n cfg_rst_n}] -group_path_count 4 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Faults that stop the flow
# ----------------------------------------------------------------------------

set placed_db $build_dir/place.odb
source $flow_dir/place_faults.tcl
