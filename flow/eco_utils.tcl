# ----------------------------------------------------------------------------
# eco_utils.tcl
# Extraction and reports of the timing ECO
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

# Hold and setup slack (ps) at a data pin with one delay cell of MASTER in
# front of it; the cell is taken out again before returning.
proc tso_hold_trial {iterm name master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set ::tso_hold_trial_xy [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set source [$iterm getNet]
  set buffer [tso_insert_buffer $master [list $iterm] {*}$::tso_hold_trial_xy hold_trial]
  global_connect
  tso_estimate_changed
  set pin [get_pins $name]
  set result [list [get_property $pin slack_min] [get_property $pin slack_max]]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  tso_estimate_changed
  return $result
}

# repair_timing -hold can stop with endpoints left (RSZ-0064), for example
# where one buffer on the path would cost more setup than the path has. Each
# data pin left under the margin in the mode loaded gets one delay cell of
# the list (shortest first) in front of it, next to the pin, tried one at a
# time. Scan inputs are the shift pass's. Returns the number of cells
# placed.
proc tso_repair_hold_leftovers {margin setup_margin delay_cells} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set kept 0
  set left 0
  # The endpoints are listed first: a slack query after an edit renews the
  # search and leaves the paths found before it invalid.
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { incr left; continue }
    if {[get_property $pin lib_pin_name] eq "SI"} continue
    lappend names [get_full_name $pin]
  }
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { incr left; continue }
    set pin   [get_pins $name]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    # The first cell that lifts hold to the margin with setup above its
    # own margin stays; failing that, the one that lifts hold most.
    set best ""
    set best_hold $hold
    set chosen ""
    foreach cell $delay_cells {
      lassign [tso_hold_trial $iterm $name $cell] trial_hold trial_setup
      if {$trial_setup < $setup_margin} continue
      if {$trial_hold >= $margin} { set chosen $cell; break }
      if {$trial_hold > $best_hold} { set best $cell; set best_hold $trial_hold }
    }
    if {$chosen eq "" && $best ne ""} { set chosen $best }
    if {$chosen eq ""} {
      puts [format "hold left: %s unmended, hold %.1f ps, setup %.1f ps" $name $hold $setup]
      incr left
      continue
    }
    lassign $::tso_hold_trial_xy x y
    tso_insert_buffer $chosen [list $iterm] $x $y hold_left
    global_connect
    tso_estimate_changed
    set pin [get_pins $name]
    set new_hold  [get_property $pin slack_min]
    set new_setup [get_property $pin slack_max]
    puts [format "hold left: %s %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
            $name $chosen $hold $new_hold $setup $new_setup]
    incr kept
    if {$new_hold < $margin} { incr left }
  }
  puts "hold left: $kept delay cells kept, $left endpoints still within $margin ps"
  return $kept
}
