# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The same rules as sign-off's extraction, whose SPEF is one file for every
# corner. The technology LEF has no cut resistance, so the platform's
# figures from its RC settings (ohm per cut) are set on the layers first.
set eco_cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {spef} {
  global platform_dir eco_cut_resistance
  dict for {layer ohms} $eco_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::tso_corners { read_spef -corner $corner $spef }
}

proc report_eco {title} {
  puts "ECO $title:"
  tso_report_clock_latency
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

read_mode $sdc_func
extract_routed $build_dir/eco_before.spef
report_eco "before, func"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Nets before the edits
# ----------------------------------------------------------------------------

# A net is rerouted when an instance on it is new, moved or resized, or its
# pins changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  return [lsort $pins]
}

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# cfg_clk's delay chain, balanced at global routing, is trimmed once more
# with the extracted wires.
set ::tso_parasitics extracted
tso_buffer_cfg_port $cfg_port_buffer
tso_balance_cfg_clk $cfg_balance_aim $cfg_delay_buffer 0
tso_repair_clock_slew $clock_slew_limit $clock_slew_span

# Slew first, then setup, then hold in each mode. The margins cover the
# estimates of the new wires.
set eco_setup_margin 5
set eco_hold_margin  3
repair_design -slew_margin $post_tree_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
tso_repair_shift_hold $eco_hold_margin $shift_hold_cell
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Legalisation and incremental routing
# ----------------------------------------------------------------------------

# Cells that the repair left alone keep their places and their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
    if {[dict get $original [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted routed nets changed"
global_route -end_incremental -allow_congestion

# The fillers go back in after routing. With them, the router's session on
# the routed block outgrew the machine's 47 GB; signal routing starts on M2,
# so their M1 shapes meet no new wire.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO left alone. That net loses its wires too, and routing starts
# again.
proc route_eco {} {
  global block build_dir route_end_iteration
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/logs/eco_drc.rpt -verbose 1} message]} return
    if {![regexp {No access point for (\S+)/([^/\s]+) \(} $message -> inst_name term_name]} { error $message }
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error $message }
    puts "ECO: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
    odb::dbWire_destroy [$net getWire]
  }
  error "ECO: detailed routing stopped on pin access four times"
}
route_eco
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  global_connect
  route_eco
}
check_antennas

set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_mode $sdc_func
extract_routed $build_dir/eco_after.spef
report_eco "after, func"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
read_mode $sdc_shift
report_eco "after, shift"
