# ----------------------------------------------------------------------------
# eco_hold.tcl
# Delay cells for hold misses left after the swaps
# ----------------------------------------------------------------------------

# Run in a build folder of its own (TSO_BUILD), so that flow/eco_route.tcl,
# flow/eco_report.tcl and flow/eco_swap.tcl then route, extract and swap its
# result there as they do the ECO's. ECO_HOLD_INPUT and ECO_HOLD_SPEF name
# the swapped ECO database and its extraction.

set ::tso_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

# Every edit of this stage is followed by a timing update from scratch.
# Incrementally, the timer stopped on a vertex whose level had changed
# while it waited in a search queue (STA-2300 on hold_left_1/A, level 161
# against 162, after four delay cells had gone in and their trials had come
# out again, run signoff-11). Invalidating every delay after each edit
# empties those queues, keeps the extracted parasitics, and costs a full
# update at each of the stage's few dozen queries. The nets of clock sinks
# moved below are estimated with the others that the stage changed.
rename tso_estimate_changed tso_estimate_changed_nets
proc tso_estimate_changed {} {
  set estimated [tso_estimate_changed_nets]
  if {$estimated && [info exists ::moved_sink_nets]} {
    foreach name $::moved_sink_nets {
      set net [get_nets -quiet $name]
      if {$net ne ""} { est::estimate_parasitic_net $net }
    }
  }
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

# ----------------------------------------------------------------------------
# Clock sinks over the clock-pin limit
# ----------------------------------------------------------------------------

# The sign-off command holds every clock sink to 60 ps at TT (ASAP7). The
# tree put the sink u_hdr_store.hs_rd_data[402]/CLK on a net of its third
# level, among the branches to seven buffers, and it read 67.8 ps at TT
# after routing; the swap stages can do nothing for it, its driver being a
# BUFx12f of the fastest flavour (run signoff-13). A sink over the aim on a
# net that also drives clock buffers is moved behind the nearest of them,
# as its neighbours are; a sink on a net of sinks alone gets a repeater on
# its branch (eco_repair_slew_left). The aim leaves 5 ps for the sign-off
# command's own extraction. The moved sink's net and its new net are routed
# again with the stage's other changed nets.
set sink_slew_aim 55.0
set ::moved_sink_nets {}
proc clock_sinks_over {scene aim} {
  set_max_transition $aim [current_design]
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -scenes $scene} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "clock_sinks_over: report at $scene: $message" }
  set sinks {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(CLK)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> inst_name term limit slew slack]} continue
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    if {[llength $cell] != 1} { error "clock_sinks_over: instance $inst_name of the report not found" }
    set iterm [[sta::sta_to_db_inst $cell] findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend sinks [list $iterm $slew]
  }
  return $sinks
}
proc repair_clock_sinks {aim} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mended 0
  foreach item [clock_sinks_over tt $aim] {
    lassign $item sink slew
    set net  [$sink getNet]
    set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    lassign [$sink getAvgXY] ok sx sy
    set nearest ""
    foreach load [tso_net_loads $net] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [tso_net_loads $output]] == 0} continue
      lassign [$load getAvgXY] ok x y
      set distance [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $inst $distance $output] }
    }
    if {$nearest ne ""} {
      lassign $nearest buffer distance output
      $sink disconnect
      $sink connect $output
      lappend ::moved_sink_nets [$net getName] [$output getName]
      puts [format "clock sink: %s %.1f ps at TT on %s, moved behind %s (%.1f um away)" \
              $name $slew [$net getName] [$buffer getName] $distance]
    } else {
      set placed [eco_repair_slew_left [dict create [$net getName] [list $sink]] 25.0 BUFx4f_ASAP7_75t_R]
      puts [format "clock sink: %s %.1f ps at TT on %s, %d repeater placed" $name $slew [$net getName] $placed]
    }
    incr mended
  }
  tso_estimate_changed
  return $mended
}
set sinks_mended [repair_clock_sinks $sink_slew_aim]
eco_read_mode $sdc_func
puts "clock sink: $sinks_mended sinks over $sink_slew_aim ps at TT mended, [llength [clock_sinks_over tt $sink_slew_aim]] left in the estimate"
eco_read_mode $sdc_func

# ----------------------------------------------------------------------------
# cfg_clk against core_clk
# ----------------------------------------------------------------------------

# The ECO trims cfg_clk's delay chain (flow/eco.tcl) before its clock
# repeaters are routed. Routed, the repeaters and the chain's shortened
# head left cfg_clk's mean arrival 32.7 ps later than core_clk's at SS and
# 7.5 ps earlier at FF (run signoff-13), over the specification's 30 ps at
# SS. A buffer more or less in the chain is about 24 ps and needs routing,
# whose estimate was 20 ps off in that run. A flavour swap of a chain
# buffer keeps its wires, so the extracted wires time it exactly: on that
# database, BUFx2 L to SL at the chain's head took 6.2 ps off cfg_clk's
# arrival at SS and 2.4 ps at FF, and at each later buffer 2.9 and 0.9 ps.
# The chain's buffers are swapped one at a time from the port (to a faster
# flavour while cfg_clk is late on the mean of the corners, to a slower one
# while it is early) for as long as each swap lowers the largest of the
# corners' gaps and that gap is over the balance aim; a swap that does not
# lower it is undone. The swapped buffers keep their nets' routes.
proc cfg_gaps {} {
  set core [tso_mean_latency core_clk]
  set cfg  [tso_mean_latency cfg_clk]
  return [dict map {corner arrival} $cfg { expr {$arrival - [dict get $core $corner]} }]
}
proc cfg_gap_line {gaps} {
  set line ""
  dict for {corner gap} $gaps { append line [format " %6.1f ps at %s" $gap [string toupper $corner]] }
  return $line
}
proc cfg_worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]]
}
proc cfg_chain_buffers {} {
  set chain {}
  set net [tso_cfg_chain_net]
  while {1} {
    set loads [tso_net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match cfg_clk_delay* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}
proc trim_cfg_flavours {aim} {
  set gaps [cfg_gaps]
  puts "cfg_clk flavours: cfg_clk later than core_clk by[cfg_gap_line $gaps]"
  set worst [cfg_worst_gap $gaps]
  set mean  [expr {[tcl::mathop::+ {*}[dict values $gaps]] / [dict size $gaps]}]
  set order [expr {$mean > 0 ? "R L SL" : "SL L R"}]
  set swapped 0
  foreach inst [cfg_chain_buffers] {
    if {$worst <= $aim} break
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} continue
    set next [lsearch -exact $order $flavour]
    if {$next < 0 || $next == [llength $order] - 1} continue
    set twin $base[lindex $order [expr {$next + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set trial [cfg_gaps]
    set trial_worst [cfg_worst_gap $trial]
    if {$trial_worst >= $worst} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts "cfg_clk flavours: [$inst getName] to $twin undone:[cfg_gap_line $trial]"
      break
    }
    dict set ::eco_original [$inst getName] $twin
    set gaps $trial
    set worst $trial_worst
    incr swapped
    puts "cfg_clk flavours: [$inst getName] $master to $twin:[cfg_gap_line $gaps]"
  }
  puts [format "cfg_clk flavours: %d chain buffers swapped, larger gap %.1f ps (aim %.1f)" $swapped $worst $aim]
  return $swapped
}
if {[trim_cfg_flavours $cfg_balance_aim]} { eco_read_mode $sdc_func }
tso_report_clock_latency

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

set rerouted [lsort -unique [concat [eco_changed_nets] $::moved_sink_nets]]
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
