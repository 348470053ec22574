# ----------------------------------------------------------------------------
# eco_hold.tcl
# Delay cells for hold misses left after the swaps
# ----------------------------------------------------------------------------

# Run in a build folder of its own (TSO_BUILD), so that flow/eco_route.tcl,
# flow/eco_report.tcl and flow/eco_swap.tcl then route, extract and swap its
# result there as they do the ECO's. ECO_HOLD_INPUT and ECO_HOLD_SPEF name
# the swapped ECO database and its extraction.

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

# Every edit of this stage is followed by a timing update from scratch.
# Incrementally, the timer stopped on a vertex whose level had changed
# while it waited in a search queue (STA-2300 on hold_left_1/A, level 161
# against 162, after four delay cells had gone in and their trials had come
# out again, run signoff-11). Invalidating every delay after each edit
# empties those queues, keeps the extracted parasitics, and costs a full
# update at each of the stage's few dozen queries.
rename tso_estimate_changed tso_estimate_changed_nets
proc tso_estimate_changed {} {
  set estimated [tso_estimate_changed_nets]
  sta::delays_invalid
  return $estimated
}

read_db $::env(ECO_HOLD_INPUT)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

remove_fillers
read_mode $sdc_func
foreach corner $::tso_corners { read_spef -corner $corner $::env(ECO_HOLD_SPEF) }
eco_snapshot
eco_read_parasitics $::env(ECO_HOLD_SPEF)
eco_read_mode $sdc_func
report_eco "hold, before, func"
eco_read_mode $sdc_shift
report_eco "hold, before, shift"
eco_read_mode $sdc_func

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Routing the ECO's nets moved wires of others, and inputs such as
# host_tuser_payload_len[10] lost up to 6.6 ps of hold that the ECO had
# not seen (run signoff-8). Where such a path's cells are the slowest
# flavour already, the swaps can't mend it, so each endpoint under the
# margin gets a delay cell and only a few nets are routed again.
set hold_margin  3
set setup_margin 8
set hold_cells   {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set shift_cells [tso_repair_shift_hold $hold_margin $shift_hold_cell]
set func_cells  [tso_repair_hold_leftovers $hold_margin $setup_margin $hold_cells]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "eco_hold: $shift_cells delay cells on scan inputs, $func_cells in functional mode"

# Legalisation moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_original [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
tso_estimate_changed

report_eco "hold, after legalisation, func"
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
eco_read_mode $sdc_shift
report_eco "hold, after legalisation, shift"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set rerouted [lsort [eco_changed_nets]]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "eco_hold: changed net $name"
}
puts "eco_hold: [llength $rerouted] nets changed"

set channel [open $build_dir/eco_changed.txt w]
puts $channel [join $rerouted "\n"]
close $channel
write_db $build_dir/eco_placed.odb
