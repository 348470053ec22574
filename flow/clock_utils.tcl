# ----------------------------------------------------------------------------
# clock_utils.tcl
# Clock arrival measurements shared by the clock-tree and later stages
# ----------------------------------------------------------------------------

# The port budgets' own measurement (clock_arrival) is loaded by the SDC.
# Times here are in the session's unit (ps), midway between early and late.

# {corner ps} at one pin for one clock, rising edge, not inverted
proc tso_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock]} { return {} }
  return [dict map {corner seconds} [dict get $found $clock] { sta::time_sta_ui $seconds }]
}

# {corner ps} averaged over the registers of one clock, macros left out
proc tso_mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means { sta::time_sta_ui $seconds }]
}

# {corner {min max}} over the registers of one clock, macros left out
proc tso_latency_range {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set range {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      set t [sta::time_sta_ui $seconds]
      if {![dict exists $range $corner]} {
        dict set range $corner [list $t $t]
      } else {
        lassign [dict get $range $corner] lo hi
        dict set range $corner [list [expr {min($lo, $t)}] [expr {max($hi, $t)}]]
      }
    }
  }
  return $range
}

# The clock pins of the registers whose outputs reach the given pins
proc tso_driving_clock_pins {pins} {
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set inst [$start instance]
    foreach name {CLK clk} {
      set clock_pin [sta::find_pin "[get_full_name $inst]/$name"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} { dict set found [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $found]
}

proc tso_report_clock_latency {} {
  foreach clock {core_clk cfg_clk} {
    set means [tso_mean_latency $clock]
    set ranges [tso_latency_range $clock]
    dict for {corner mean} $means {
      lassign [dict get $ranges $corner] lo hi
      puts [format "clock latency %-8s %-3s mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f" \
        $clock $corner $mean $lo $hi [expr {$hi - $lo}]]
    }
  }
}

# A buffer of the given master at (x, y) um, between the net of the first
# load and the loads given. Built on the database directly, because the
# resizer's insert_buffer crashed in legalisation at global routing.
proc tso_insert_buffer {master_name iterms x y prefix} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![info exists ::tso_buffer_count($prefix)]} { set ::tso_buffer_count($prefix) 0 }
  while {[$block findInst ${prefix}_$::tso_buffer_count($prefix)] ne "NULL"} { incr ::tso_buffer_count($prefix) }
  set index $::tso_buffer_count($prefix)
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
  set net    [odb::dbNet_create $block ${prefix}_net_$index]
  set source [[lindex $iterms 0] getNet]
  $net setSigType [$source getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Input pins on a net
proc tso_net_loads {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# cfg_clk's pin is on the south edge, far from its tree, and the port's
# driver in the SDC (BUFx2) can't drive that wire within the limit. A
# strong buffer stands at the pin, ahead of the delay chain.
proc tso_buffer_cfg_port {buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm cfg_clk]
  if {[tso_cfg_chain_net] ne [$bterm getNet]} return
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMin]) / $dbu + 1.0}]
  tso_insert_buffer $buffer_cell [tso_net_loads [$bterm getNet]] $x $y cfg_clk_port
  global_connect
}

# The net that the delay chain hangs from: the port buffer's output, or
# the port's own net
proc tso_cfg_chain_net {} {
  set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match cfg_clk_port* [[[lindex $loads 0] getInst] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# cfg_clk's lateness on core_clk in ps, the mean over the corners loaded,
# with a line for the log
proc tso_cfg_gap {} {
  set core [tso_mean_latency core_clk]
  set cfg  [tso_mean_latency cfg_clk]
  set gaps {}
  set line "cfg_clk balance: cfg_clk later than core_clk by"
  dict for {corner arrival} $cfg {
    set gap [expr {$arrival - [dict get $core $corner]}]
    lappend gaps $gap
    append line [format " %6.1f ps at %s" $gap [string toupper $corner]]
  }
  set late [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
  puts [format "%s, mean %6.1f ps" $line $late]
  return $late
}

# One buffer more or less at the head of the delay chain
proc tso_step_cfg_chain {direction buffer_cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set head  [tso_cfg_chain_net]
  set loads [tso_net_loads $head]
  if {$direction > 0} {
    lassign [[lindex $loads 0] getAvgXY] ok x y
    tso_insert_buffer $buffer_cell $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] cfg_clk_delay
    global_connect
    return 1
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match cfg_clk_delay* [$first getName]]} {
    puts "cfg_clk balance: no delay buffer left at the chain's head"
    return 0
  }
  set output_net [[$first findITerm Y] getNet]
  set moved [tso_net_loads $output_net]
  odb::dbInst_destroy $first
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $head
  }
  odb::dbNet_destroy $output_net
  return 1
}

# cfg_clk's mean register arrival is brought to core_clk's by its delay
# chain. The chain's buffers scale differently from the core tree between
# corners, so the gap is balanced on its mean over the corners loaded, to
# within aim ps: a buffer goes in at the chain's head while cfg_clk is
# early, and the first one comes out while it is late. With estimates
# from placement each step is measured. Where the session's parasitics
# cannot follow an edit (global routes, extracted wires), the steps are
# counted from the delay of one chain buffer and made at once.
proc tso_balance_cfg_clk {aim buffer_cell {measured 1}} {
  set late [tso_cfg_gap]
  if {abs($late) <= $aim} { return 0 }
  set direction [expr {$late < 0 ? 1 : -1}]

  if {!$measured} {
    set loads [tso_net_loads [tso_cfg_chain_net]]
    set first [[lindex $loads 0] getInst]
    if {![string match cfg_clk_delay* [$first getName]]} {
      puts "cfg_clk balance: no delay buffer to measure at the chain's head"
      return 0
    }
    set name [$first getName]
    set rise [tso_pin_arrival [sta::find_pin $name/Y] cfg_clk]
    set fall [tso_pin_arrival [sta::find_pin $name/A] cfg_clk]
    set delays [lmap corner [dict keys $rise] { expr {[dict get $rise $corner] - [dict get $fall $corner]} }]
    set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set steps [expr {max(0, int(round((abs($late) - $aim) / $delay + 0.5)))}]
    set made 0
    for {set step 0} {$step < $steps} {incr step} {
      if {![tso_step_cfg_chain $direction $buffer_cell]} break
      incr made
    }
    puts [format "cfg_clk balance: %d buffers %s at %.1f ps each" $made [expr {$direction > 0 ? "added" : "removed"}] $delay]
    return [expr {$direction * $made}]
  }

  set made 0
  for {set step 0} {$step < 40} {incr step} {
    if {![tso_step_cfg_chain $direction $buffer_cell]} break
    incr made
    estimate_parasitics -placement
    set late [tso_cfg_gap]
    if {abs($late) <= $aim || ($late < 0) == ($direction < 0)} break
  }
  return [expr {$direction * $made}]
}

# Placement estimates again after an edit, where the session works with
# them. Global routes and extracted wires cannot follow an edit made on the
# database, so the caller then makes one round only.
proc tso_estimate_changed {} {
  if {[info exists ::tso_parasitics] && $::tso_parasitics ne "placement"} { return 0 }
  estimate_parasitics -placement
  return 1
}

# Worst slew (ps) over the loads of one net, any corner
proc tso_net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The tree builder's last level joins up to fifteen leaf buffers with one
# wire, which behind the wide clock gates spans over 140 um, and the
# repair of the flow leaves clock nets alone. Each such net over the limit
# is split along its longer side into runs of loads no wider than span um,
# and every run away from the driver gets a buffer of the driver's type at
# its centre. Trunk nets, with two to four loads, are long by design and
# are left alone: split, they put a stage on some branches only.
proc tso_repair_clock_slew {limit span} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [tso_net_loads $net]] <= 4} continue
    if {[tso_net_load_slew $net] <= $limit} continue

    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]

    set runs {}
    set run {}
    set start ""
    foreach load [lsort -integer -index $axis $loads] {
      set position [lindex $load $axis]
      if {$start ne "" && $position - $start > $span * $dbu} {
        lappend runs $run
        set run {}
        set start ""
      }
      if {$start eq ""} { set start $position }
      lappend run $load
    }
    lappend runs $run

    # The run nearest the driver stays on it.
    lassign [$driver getAvgXY] ok dx dy
    set nearest -1
    set nearest_distance 1e18
    set index 0
    foreach run $runs {
      foreach load $run {
        set distance [expr {abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy)}]
        if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $index }
      }
      incr index
    }

    set master [[[$driver getInst] getMaster] getName]
    set index 0
    foreach run $runs {
      if {$index == $nearest && [llength $runs] > 1} { incr index; continue }
      set sx 0.0
      set sy 0.0
      foreach load $run {
        lassign $load x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $run]
      tso_insert_buffer $master [lmap load $run { lindex $load 2 }] \
        [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}] clkslew_buf
      incr inserted
      incr index
    }
  }
  global_connect
  puts "clock slew repair: $inserted buffers"
  return $inserted
}

# Shift-mode hold misses on the scan inputs get a delay cell on the pin.
# A general hold repair under the shift constraints would not see the
# functional setup (the shift clocks are 10 ns) and slowed host input
# paths by 34 ps in a trial, while an SI pin is only timed in shift.
proc tso_repair_shift_hold {margin delay_cell} {
  global sdc_shift sdc_func
  read_mode $sdc_shift
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    set others 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pins $pin
      } else {
        incr others
      }
    }
    if {![llength $pins]} break
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin $pins {
      # By object, not by name: the database escapes bus brackets that
      # get_full_name leaves bare.
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      tso_insert_buffer $delay_cell [list $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] shift_hold
      incr inserted
    }
    global_connect
    if {![tso_estimate_changed]} break
  }
  puts "shift hold: $inserted delay cells on scan inputs, $others other endpoints within $margin ps left to the functional repair"
  read_mode $sdc_func
  return $inserted
}

# The tree builder's repair of long clock wires strings weak repeaters
# (wire*, BUFx4f to BUFx6f) from a clock pin on the die edge to the tree's
# root, five of them on core_clk. They are replaced by one strong buffer
# beside the pin, which drives the wire to the root alone.
proc tso_replace_port_repeaters {port master} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set chain {}
  set net $port_net
  while {1} {
    set loads [tso_net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $chain]} { return 0 }

  set root_loads [tso_net_loads $net]
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $net} { odb::dbNet_destroy $output }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMin]) / $dbu + 1.0}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  global_connect
  puts "$port: [llength $chain] repeaters replaced by one $master at the pin"
  return [llength $chain]
}
