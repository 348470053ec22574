# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The port budgets count from the register at the mean clock arrival, which
# the constraints pick when they are read. Read before the parasitics (run
# signoff-1), they picked it with unloaded clock wires, and the session
# then read the worst hold at FF as +2.65 ps where sign-off, one corner at a
# time, read -11.1 ps on the input host_tuser_payload_len[15]. They are read
# after the extraction here, and the parasitics once more after them, since
# a load set after the SPEF is timed wrongly until it is read again.
extract_routed $build_dir/eco_before.spef
read_mode $sdc_func
foreach corner $::tso_corners { read_spef -corner $corner $build_dir/eco_before.spef }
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

# The clock edits above move arrivals, and with them the register that the
# port budgets count from, so the constraints are read again.
read_mode $sdc_func

# Slew first, then setup, then hold in each mode. The margins cover the
# estimates of the new wires.
set eco_setup_margin 5
set eco_hold_margin  3
set hold_leftover_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
repair_design -slew_margin $post_tree_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
tso_repair_shift_hold $eco_hold_margin $shift_hold_cell
tso_repair_hold_leftovers $eco_hold_margin $eco_setup_margin $hold_leftover_cells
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

# The router runs in a session of its own (eco_route.tcl). Beside the
# extraction, both corners' parasitics and the incremental global route,
# its session outgrew the machine's 47 GB.
write_db $build_dir/eco_placed.odb
