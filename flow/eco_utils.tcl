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

# ----------------------------------------------------------------------------
# Parasitics of an ECO session
# ----------------------------------------------------------------------------

# The extraction orders the wires of the database in place (junctions and
# pin references), and the detailed router does not take such wires up: it
# runs in a session of its own (eco_extract.tcl), and the ECO reads its SPEF.
# Placement estimates are made first, so that the resizer estimates the
# nets that it changes; the SPEF then stands for every other net. Without
# them (run signoff-2) the resizer timed its new nets by wire load models,
# with no wire at all (EST-0027), and its slack did not survive routing.
proc eco_read_parasitics {spef} {
  set ::eco_spef $spef
  estimate_parasitics -placement
  foreach corner $::tso_corners { read_spef -corner $corner $spef }
  set ::eco_estimating 1
}

# The constraints are read again after clock edits (read_mode), and a load
# that they set after the SPEF is timed wrongly until it is read again; the
# nets changed since the ECO began then get their estimates back.
proc eco_read_mode {sdc} {
  read_mode $sdc
  foreach corner $::tso_corners { read_spef -corner $corner $::eco_spef }
  tso_estimate_changed
}

# Instances as the ECO found them: name to master
proc eco_snapshot {} {
  set ::eco_original [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_original [$inst getName] [[$inst getMaster] getName]
  }
}

# Nets on instances that are new or have another master since eco_snapshot
proc eco_changed_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_original $name] && [dict get $::eco_original $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# The flow's version (clock_utils.tcl) estimates every net again from
# placement. In an ECO session only the changed nets are estimated, so
# that the rest keep their extracted wires.
proc tso_estimate_changed {} {
  if {![info exists ::eco_original]} {
    estimate_parasitics -placement
    return 1
  }
  # Before the estimates are made, edits are timed without wires, as
  # the session's extraction cannot follow them.
  if {![info exists ::eco_estimating]} { return 0 }
  foreach name [eco_changed_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }
  return 1
}

# The flow's version (clock_utils.tcl) looks the scan input up in the
# database by its timing name, whose brackets are escaped there and not in
# the database; here the timer's pin gives the database pin.
proc tso_repair_shift_hold {margin delay_cell} {
  global sdc_shift sdc_func
  eco_read_mode $sdc_shift
  set inserted 0
  set others 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    set others 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pins [get_full_name $pin]
      } else {
        incr others
      }
    }
    if {![llength $pins]} break
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] ok x y
      tso_insert_buffer $delay_cell [list $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] shift_hold
      incr inserted
    }
    global_connect
    tso_estimate_changed
  }
  puts "shift hold: $inserted delay cells on scan inputs, $others other endpoints within $margin ps left to the functional repair"
  eco_read_mode $sdc_func
  return $inserted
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

# Hold slack (ps) at the endpoint END and setup slack at the pin SITE, with
# one delay cell of MASTER in front of SITE (its database pin ITERM); the
# cell is taken out again before returning.
proc tso_hold_trial {iterm end site master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set ::tso_hold_trial_xy [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set source [$iterm getNet]
  set buffer [tso_insert_buffer $master [list $iterm] {*}$::tso_hold_trial_xy hold_trial]
  global_connect
  tso_estimate_changed
  set result [list [get_property [get_pins $end] slack_min] [get_property [get_pins $site] slack_max]]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  tso_estimate_changed
  return $result
}

# repair_timing -hold can stop with endpoints left (RSZ-0064), where a
# buffer at the endpoint would cost more setup than its longest path has,
# as on the host_tkeep inputs into u_host_rx.port_count. For each endpoint
# left under the margin in the mode loaded, a delay cell of the list
# (shortest first) goes in front of one input pin on its worst hold path:
# the pin nearest the endpoint with ROOM ps of setup beyond the setup
# margin, since the short paths of a wide cone meet there, or failing that
# the pin with the most setup. The first cell that lifts the endpoint's hold
# to the margin with the pin's setup above the setup margin stays; failing
# that, the one that lifts hold most. A cell on one branch can leave the
# next branch the worst, so the pass runs again while it places cells, four
# rounds at most. Scan inputs are the shift pass's, and output ports are left
# and counted. Returns the number of cells placed.
proc tso_repair_hold_leftovers {margin setup_margin delay_cells {room 30.0}} {
  set placed 0
  for {set round 0} {$round < 4} {incr round} {
    lassign [tso_hold_leftover_round $margin $setup_margin $delay_cells $room] kept left
    incr placed $kept
    puts "hold left: round $round, $kept delay cells placed, $left endpoints still within $margin ps"
    if {!$kept || !$left} break
  }
  return $placed
}

proc tso_hold_leftover_round {margin setup_margin delay_cells room} {
  set kept 0
  set left 0
  # Endpoints and their paths' input pins are listed first: a slack query
  # after an edit renews the search and leaves the paths found before it
  # invalid.
  set cases {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      puts [format "hold left: output %s unmended, hold %.1f ps" [get_full_name $end] [get_property $path slack]]
      incr left
      continue
    }
    if {[get_property $end lib_pin_name] eq "SI"} continue
    set sites {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      lappend sites [get_full_name $pin]
    }
    lappend cases [list [get_full_name $end] $sites]
  }
  foreach case $cases {
    lassign $case end sites
    set hold [get_property [get_pins $end] slack_min]
    if {$hold >= $margin} continue
    set site ""
    set site_setup -1e30
    set most ""
    set most_setup -1e30
    foreach name [lreverse $sites] {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup >= $setup_margin + $room} {
        set site $name
        set site_setup $setup
        break
      }
      if {$setup > $most_setup} {
        set most $name
        set most_setup $setup
      }
    }
    if {$site eq ""} {
      set site $most
      set site_setup $most_setup
    }
    set iterm [sta::sta_to_db_pin [get_pins $site]]
    set best ""
    set best_hold $hold
    set chosen ""
    foreach cell $delay_cells {
      lassign [tso_hold_trial $iterm $end $site $cell] trial_hold trial_setup
      if {$trial_setup < $setup_margin} continue
      if {$trial_hold >= $margin} { set chosen $cell; break }
      if {$trial_hold > $best_hold} { set best $cell; set best_hold $trial_hold }
    }
    if {$chosen eq "" && $best ne ""} { set chosen $best }
    if {$chosen eq ""} {
      puts [format "hold left: %s unmended, hold %.1f ps, at most %.1f ps of setup on its path (%s)" \
              $end $hold $site_setup $site]
      incr left
      continue
    }
    lassign $::tso_hold_trial_xy x y
    tso_insert_buffer $chosen [list $iterm] $x $y hold_left
    global_connect
    tso_estimate_changed
    set new_hold  [get_property [get_pins $end] slack_min]
    set new_setup [get_property [get_pins $site] slack_max]
    puts [format "hold left: %s %s before %s, hold %.1f -> %.1f ps, setup there %.1f -> %.1f ps" \
            $end $chosen $site $hold $new_hold $site_setup $new_setup]
    incr kept
    if {$new_hold < $margin} { incr left }
  }
  return [list $kept $left]
}

# ----------------------------------------------------------------------------
# Slew that the extracted wires show and the repair leaves
# ----------------------------------------------------------------------------

# Pins over AIM ps (pins of clock nets over CLOCK_AIM), as the timer
# reports them in the mode loaded, as a dict from net name to the input
# pins (database iterms) over the aim on it; a driver pin over the aim
# counts every input pin of its net. The timer applies no -clock_path limit
# to the tree's buffers, so the lower aim is set on the design and the
# pins are sorted by their net's type. The aim is set in the session only:
# read_mode puts the constraints' limits back.
proc eco_slew_violators {aim clock_aim} {
  set_max_transition [expr {min($aim, $clock_aim)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets [dict create]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    incr count
    # An instance's name holds brackets that the timer's patterns read as
    # a wildcard, and a macro's pin name a bus index, which stays as it is.
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
      puts "slew left: $name ($slew ps) is a port, not mended here"
      continue
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    if {[llength $cell] != 1} { error "eco_slew_violators: instance $inst_name of the report not found" }
    set iterm [[sta::sta_to_db_inst $cell] findITerm $term_name]
    if {$iterm eq "NULL"} { error "eco_slew_violators: pin $name of the report not found" }
    set net [$iterm getNet]
    if {$slew <= ([$net getSigType] eq "CLOCK" ? $clock_aim : $aim)} continue
    if {[$iterm isOutputSignal]} {
      set loads [tso_net_loads $net]
    } else {
      set loads [list $iterm]
    }
    foreach load $loads { dict lappend nets [$net getName] $load }
    puts [format "slew over the aim: %s %.1f ps (limit %.0f)" $name $slew $limit]
  }
  if {[regexp -all {VIOLATED} $text] != $count} {
    error "eco_slew_violators: [regexp -all {VIOLATED} $text] pins in the slew report, $count read"
  }
  return $nets
}

# Whether the point (x, y), in database units, lies on a macro or its halo
proc eco_on_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo &&
        $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} { return 1 }
  }
  return 0
}

# A long wire that the router laid longer or higher than repair_design's
# estimate of it (wire33047/A, 157.7 ps at SS behind a BUFx4f 49 um away, in
# run signoff-3's repair; clkslew_buf_1/A, 180.3 ps at the far end of a
# 100 um branch from clkbuf_6_30__f_core_clk_regs): a repeater goes in on
# the way from the driver to the far pins listed, at the first point off
# the macros from half way, and drives those pins. The repeater of a clock
# net is a copy of its driver (a clock buffer); on a data net it is
# DATA_BUFFER, and repair_design sizes it afterwards. A net whose far pins
# lie within SPAN um of the driver gets a stronger driver of the same
# function instead, if the ladder has one, as does a net whose way to its
# far pins lies over macros. Returns the number of cells
# placed or resized.
set eco_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc eco_repair_slew_left {nets span data_buffer} {
  global eco_buffer_ladder
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set mended 0
  dict for {name loads} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slew left: net $name has no driving cell (a port drives it), not mended"
      continue
    }
    set loads [lsort -unique $loads]
    lassign [$driver getAvgXY] ok dx dy
    set cx 0.0
    set cy 0.0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $loads]}]
    set cy [expr {$cy / [llength $loads]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {[$net isDoNotTouch] || [$driver_inst isDoNotTouch]} {
      puts "slew left: net $name or its driver [$driver_inst getName] is dont_touch, not mended"
      continue
    }
    set site ""
    if {$distance > $span} {
      foreach f {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
        set x [expr {$dx + $f * ($cx - $dx)}]
        set y [expr {$dy + $f * ($cy - $dy)}]
        if {![eco_on_macro $x $y [expr {2 * $dbu}]]} { set site [list $x $y]; break }
      }
      if {$site eq ""} {
        puts [format "slew left: net %s, %.1f um to its far pins, the way over macros: a stronger driver instead" $name $distance]
      }
    }

    # A data net whose driver has no stronger cell, such as a scan flop
    # (the flow keeps their flavours out), gets the repeater beside its
    # driver however near its loads are: run signoff-15 left 212 ps at SS
    # behind u_hdr_store.hs_rd_data[534] with its loads 18.3 um away.
    if {$site eq "" && !$clock && ![string match BUF* $driver_master]} {
      foreach f {0.2 0.1 0.3 0.0} {
        set x [expr {$dx + $f * ($cx - $dx)}]
        set y [expr {$dy + $f * ($cy - $dy)}]
        if {![eco_on_macro $x $y [expr {2 * $dbu}]]} { set site [list $x $y]; break }
      }
    }
    if {$site ne ""} {
      set master [expr {$clock ? $driver_master : $data_buffer}]
      if {$clock && ![string match BUF* $master]} { set master BUFx12f_ASAP7_75t_L }
      lassign $site x y
      set prefix [expr {$clock ? "clkrep" : "slewrep"}]
      set buffer [tso_insert_buffer $master $loads [expr {$x / $dbu}] [expr {$y / $dbu}] $prefix]
      puts [format "slew left: net %s, %s %s at (%.1f, %.1f) before %d pins %.1f um from %s (%s)" \
              $name $master [$buffer getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads] \
              $distance [$driver_inst getName] $driver_master]
      incr mended
      continue
    }
    if {![regexp {^(BUF[^_]+)_(ASAP7_75t_.*)$} $driver_master -> size suffix]} {
      puts [format "slew left: net %s, far pins %.1f um from %s (%s), no stronger cell on the ladder, not mended" \
              $name $distance [$driver_inst getName] $driver_master]
      continue
    }
    set index [lsearch -exact $eco_buffer_ladder $size]
    # Two steps up the ladder: the net keeps its wire, and its estimate,
    # which the session times it by from now on, is the shorter one.
    set stronger ""
    set steps 0
    foreach candidate [lrange $eco_buffer_ladder [expr {$index + 1}] end] {
      if {[[ord::get_db] findMaster ${candidate}_$suffix] eq "NULL"} continue
      set stronger ${candidate}_$suffix
      if {[incr steps] == 2} break
    }
    if {$index < 0 || $stronger eq ""} {
      puts "slew left: net $name, driver [$driver_inst getName] ($driver_master) is the strongest, not mended"
      continue
    }
    if {![$driver_inst swapMaster [[ord::get_db] findMaster $stronger]]} {
      error "eco_repair_slew_left: [$driver_inst getName] could not take $stronger"
    }
    puts [format "slew left: net %s, %s from %s to %s (far pins %.1f um)" $name [$driver_inst getName] $driver_master $stronger $distance]
    incr mended
  }
  return $mended
}
