# ----------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps on a routed database, without new routing
# ----------------------------------------------------------------------------
#
# The flavours of one ASAP7 cell (_R, _L, _SL) share their outline and pin
# shapes, so a swap among them keeps every wire and the extraction stands.
# This stage reads the routed database and its extraction, speeds up the
# drivers of pins whose transition is over the aim, speeds up cells on the
# setup paths that miss (R to L to SL) where their hold slack has room,
# slows cells on the hold paths that miss (SL to L to R) where their setup
# slack has room, and writes the database with nothing moved or rerouted.
#
# ECO_SWAP_INPUT, ECO_SWAP_SPEF and ECO_SWAP_OUTPUT name the database, its
# SPEF (a file, or a folder of one file a corner) and the result, in the
# build folder (TSO_BUILD) unless given as absolute paths. ECO_SWAP_FUNC_SDC,
# ECO_SWAP_SHIFT_SDC and ECO_SWAP_SLEW_LIMIT (ps) give the revision's
# constraints and transition limit; ECO_SWAP_FROZEN = 1 keeps registers and
# the clock tree as they are (B0, whose A0 flops and tree are frozen).

set ::tso_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set input      [env_or ECO_SWAP_INPUT eco.odb]
set spef       [env_or ECO_SWAP_SPEF eco_after.spef]
set output     [env_or ECO_SWAP_OUTPUT eco_swap.odb]
set sdc_func   [file normalize [env_or ECO_SWAP_FUNC_SDC $sdc_func]]
set sdc_shift  [file normalize [env_or ECO_SWAP_SHIFT_SDC $sdc_shift]]
set slew_limit [env_or ECO_SWAP_SLEW_LIMIT 150.0]
set frozen     [env_or ECO_SWAP_FROZEN 0]
puts "eco_swap: $input with $spef to $output; [file tail $sdc_func], [file tail $sdc_shift];\
  transition limit $slew_limit ps; registers and clock tree [expr {$frozen ? "frozen" : "free"}]"

# Hold slack (ps) that a cell must keep before it is sped up, setup slack
# that it must keep before it is slowed, and the most rounds of each pass.
set swap_hold_room  10.0
set swap_setup_room 25.0
set swap_rounds     40

# Transition aims, a little under the limits, since sign-off extracts the
# wires again: every pin at every corner under the constraints' limit,
# clock-net pins at SS under the specification's 110 ps for clock nets
# (which B0, whose tree is A0's, must meet too), and clock sinks at TT
# under the sign-off command's 60 ps for ASAP7 (its clocks class). A cell
# is not slowed for hold if its output is within slow_slew_share of the
# data limit at SS.
set slew_margin       3.0
set clock_pin_limit   60.0
set clock_slew_margin 1.5
set clock_net_limit   [env_or ECO_SWAP_CLOCK_NET_LIMIT 110.0]
set slow_slew_share   0.8

read_db [file join $build_dir $input]
source $platform_dir/setRC.tcl
# A SPEF that names a folder holds one file for each corner (SS.spef,
# TT.spef, FF.spef), as the sign-off command writes them; a file serves
# every corner, as the flow's extraction does.
proc read_swap_mode {sdc} {
  global build_dir spef
  read_mode $sdc
  set path [file join $build_dir $spef]
  foreach corner $::tso_corners {
    if {[file isdirectory $path]} {
      read_spef -corner $corner [file join $path [string toupper $corner].spef]
    } else {
      read_spef -corner $corner $path
    }
  }
}
# Drivers without parasitics, from the timer's annotation report
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "unannotated_drivers: no count in the annotation report"
  }
  return $count
}

# A swap between flavours that the timer finds equivalent (the same pins,
# functions and timing arcs) keeps the extracted parasitics of the nets on
# the cell, and the timing updates incrementally: on a routed test block
# three such swaps gave the same worst slack before and after the SPEF was
# read again. Each of the first rounds' reads of the constraints and the
# SPEF at three corners then is not needed. After the swaps of a round,
# swaps_timed reads the SPEF again only if a swap was not between
# equivalent cells or a driver has lost its parasitics; it returns 1 if it
# read them again.
proc swap_equivalent {old_master new_master} {
  set from [lindex [get_lib_cells -quiet */$old_master] 0]
  set to [lindex [get_lib_cells -quiet */$new_master] 0]
  if {$from eq "" || $to eq ""} { return 0 }
  return [sta::equiv_cells $from $to]
}
# The first round with swaps is timed both ways, incrementally and after
# the SPEF is read again; if the worst slacks differ, every later round
# reads the SPEF again, as before.
set ::swap_unequivalent 0
set ::swap_compared 0
set ::swap_always_read 0
proc swap_worst {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
proc swaps_timed {} {
  if {!$::swap_compared} {
    set ::swap_compared 1
    set incremental [swap_worst]
    read_swap_mode $::sdc_func
    set again [swap_worst]
    set ::swap_unequivalent 0
    set same [expr {abs([lindex $incremental 0] - [lindex $again 0]) < 1e-15 &&
                    abs([lindex $incremental 1] - [lindex $again 1]) < 1e-15}]
    puts [format "swap: worst slack after the first swaps, incremental %.4f / %.4f ps, SPEF read again %.4f / %.4f ps: %s" \
      [expr {1e12 * [lindex $incremental 0]}] [expr {1e12 * [lindex $incremental 1]}] \
      [expr {1e12 * [lindex $again 0]}] [expr {1e12 * [lindex $again 1]}] \
      [expr {$same ? "the same, later rounds are timed incrementally" : "they differ, every round reads the SPEF again"}]]
    if {!$same} { set ::swap_always_read 1 }
    return 1
  }
  set unannotated [unannotated_drivers]
  if {$::swap_always_read || $::swap_unequivalent || $unannotated != $::unannotated_start} {
    puts "swap: read the SPEF again ($::swap_unequivalent swaps between cells\
      that are not equivalent, $unannotated drivers without parasitics against\
      $::unannotated_start before the swaps)"
    read_swap_mode $::sdc_func
    set ::swap_unequivalent 0
    return 1
  }
  return 0
}
proc swap_master {inst twin} {
  set old [[$inst getMaster] getName]
  if {![swap_equivalent $old $twin]} { incr ::swap_unequivalent }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  return $old
}

# The transition reports set an aim on the design in the session; this
# puts the constraints' own limit on the design back, which is the
# revision's limit (checked below against the constraints' text).
proc design_slew_limit {sdc} {
  set limit ""
  set text [read [set fh [open $sdc]]][close $fh]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
      set sourced [design_slew_limit $file]
      if {$sourced ne ""} { set limit $sourced }
    }
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set limit $value
    }
  }
  return $limit
}
foreach sdc [list $sdc_func $sdc_shift] {
  set limit [design_slew_limit $sdc]
  if {$limit eq "" || $limit != $slew_limit} {
    error "eco_swap: [file tail $sdc] sets '$limit' ps on the design, the stage's limit is $slew_limit ps"
  }
}
proc restore_slew_limit {} {
  set_max_transition $::slew_limit [current_design]
}

read_swap_mode $sdc_func
read_swap_mode $sdc_func
set ::unannotated_start [unannotated_drivers]
puts "eco_swap: $::unannotated_start drivers without parasitics after the SPEF"
report_eco "routed, before swaps, func"
read_swap_mode $sdc_shift
report_eco "routed, before swaps, shift"
read_swap_mode $sdc_func

# The flavour one step faster (dir 1) or slower (dir -1), or "" if none
proc swap_twin {master_name dir} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $dir}]
  if {$index < 0 || $index > 2} { return "" }
  set twin $base[lindex $order $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
  return $twin
}

# Whether an instance may be swapped: a combinational standard cell or a
# buffer of the data paths, not a clock gate, clock buffer or macro, and
# not marked dont_touch.
# A register may be slowed (DIR -1): a later output of the launching
# register mends a hold path that runs from it straight into a scan input,
# with no cell between to slow.
proc swappable {inst dir} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(ICG|TIE|FILLER|DECAP|TAP)} [$master getName]]} { return 0 }
  set register [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
  if {$register && ($dir > 0 || $::frozen)} { return 0 }
  # A cell that a transition pass sped up is not slowed again.
  if {$dir < 0 && [dict exists $::slew_sped [$inst getName]]} { return 0 }
  if {$dir < 0 && [dict exists $::near_slew_limit [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
  }
  return 1
}

# Driver pins of the cells on the worst path to each failing endpoint
proc failing_path_drivers {delay} {
  set drivers {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max -0.0001 -sort_by_slack]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_driver] && ![$pin is_top_level_port]} { lappend drivers $pin }
    }
  }
  return [list [llength $ends] [lsort -unique $drivers]]
}

# One pass: DIR 1 speeds up setup paths, -1 slows hold paths
proc swap_pass {dir} {
  global swap_hold_room swap_setup_room swap_rounds
  set delay [expr {$dir > 0 ? "max" : "min"}]
  set total 0
  for {set round 0} {$round < $swap_rounds} {incr round} {
    lassign [failing_path_drivers $delay] ends drivers
    if {$ends == 0} break
    # Every choice of a round is made on the timing read before its first
    # swap: a swap drops the parasitics of the nets on the cell from the
    # session's timing (a setup pass read -1,155 ps after its swaps, and
    # +0.50 ps once the SPEF was read again, run eco-6), so the SPEF is
    # read again after each round, and the room on the other side is read
    # at the cell's output before anything moves.
    set chosen {}
    set seen [dict create]
    foreach pin $drivers {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![swappable $inst $dir]} continue
      set twin [swap_twin [[$inst getMaster] getName] $dir]
      if {$twin eq ""} continue
      if {$dir > 0} {
        set room [get_property $pin slack_min]
        if {$room eq "" || $room < $swap_hold_room} continue
      } else {
        set room [get_property $pin slack_max]
        if {$room eq "" || $room < $swap_setup_room} continue
      }
      lappend chosen [list $inst $twin $room]
    }
    foreach choice $chosen {
      lassign $choice inst twin room
      set old [swap_master $inst $twin]
      puts "swap: [$inst getName] $old -> $twin (room [format %.1f $room] ps)"
    }
    set swapped [llength $chosen]
    incr total $swapped
    swaps_timed
    puts "swap $delay round $round: $ends failing endpoints, $swapped cells swapped"
    report_worst_slack -max
    report_worst_slack -min
    if {$swapped == 0} break
  }
  return $total
}

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# Pins over AIM (ps) at one corner, as a list of {pin slew net name}, where pin
# is the database pin (iterm) and net its database net. The aim is set on
# the design in the session only (the timer applies no -clock_path limit to
# the tree's buffers); restore_slew_limit puts the constraints' limit back. A
# port over the aim is returned with pin "port".
# Pins at or below SINK_ONLY_BELOW (ps) are kept only if they are clock
# pins (CLK, or clk on a macro), which saves looking up the thousands of
# data pins that the clock-pin aim catches at TT.
proc slew_over {scene aim {sink_only_below 0}} {
  set block [ord::get_db_block]
  set_max_transition $aim [current_design]
  # with_output_to_variable runs its body in a scope of its own, where
  # $scene is unknown, and hides the error: the report is captured here.
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -scenes $scene} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "slew_over: report at $scene: $message" }
  set over {}
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    incr count
    if {$slew <= $sink_only_below && ![regexp {/(CLK|clk)$} $name]} continue
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
      if {$bterm eq "NULL"} { error "slew_over: port $name of the report not found" }
      lappend over [list port $slew [$bterm getNet] $name]
      continue
    }
    # The report prints brackets that the database's names escape, and
    # that the timer's patterns read as a wildcard.
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    if {[llength $cell] != 1} { error "slew_over: instance $inst_name of the report not found" }
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { error "slew_over: pin $name of the report not found" }
    lappend over [list $iterm $slew [$iterm getNet] $name]
  }
  if {[regexp -all {VIOLATED} $text] != $count} {
    error "slew_over: [regexp -all {VIOLATED} $text] pins in the $scene report, $count read"
  }
  return $over
}

# Whether the database pin ITERM is a clock sink: the clock pin of a
# register, clock gate or macro on a clock net, which is what the sign-off
# command's clock-pin limit counts (13,948 pins in run signoff-4)
proc clock_sink {iterm net} {
  if {$iterm eq "port" || $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# The limit (ps) that a pin is held to at one corner: the data limit on
# every net at every corner, the specification's limit for clock nets at
# SS (which the timer does not apply to the tree's buffers), and the
# sign-off command's clock-pin limit at TT on clock sinks
proc pin_limit {scene iterm net} {
  global slew_limit clock_net_limit clock_pin_limit
  set clock [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  if {$clock && $scene eq "ss"} { return [expr {min($slew_limit, $clock_net_limit)}] }
  if {$scene eq "tt" && [clock_sink $iterm $net]} { return [expr {min($slew_limit, $clock_pin_limit)}] }
  return $slew_limit
}

# Pins over their aims, as {scene limit pin slew net name}; the aim is the
# limit less the margin (the clock-pin margin for the clock-pin limit)
proc slew_misses {} {
  global slew_limit slew_margin clock_net_limit clock_pin_limit clock_slew_margin
  set misses {}
  foreach scene {ss tt ff} {
    set lowest $slew_limit
    if {$scene eq "ss"} { set lowest [expr {min($lowest, $clock_net_limit)}] }
    if {$scene eq "tt"} { set lowest [expr {min($lowest, $clock_pin_limit)}] }
    set sink_only_below [expr {$scene eq "tt" ? $slew_limit - $slew_margin : 0}]
    foreach item [slew_over $scene [expr {$lowest - min($slew_margin, $clock_slew_margin)}] $sink_only_below] {
      lassign $item iterm slew net
      set limit [pin_limit $scene $iterm $net]
      set margin [expr {$limit == $clock_pin_limit ? $clock_slew_margin : $slew_margin}]
      if {$slew <= $limit - $margin} continue
      lappend misses [linsert $item 0 $scene $limit]
    }
  }
  return $misses
}

# Whether the transition pass may speed up the driver INST: any standard
# cell but a macro, tie or filler; in a frozen revision, no register, clock
# gate or clock-net driver either.
proc slew_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(TIE|FILLER|DECAP|TAP)} [$master getName]]} { return 0 }
  if {!$::frozen} { return 1 }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

set slew_sped [dict create]
set near_slew_limit [dict create]

# Speeds up the driver of each net with a pin over its aim, one flavour a
# round, until no pin is over or no driver has a faster flavour. Returns
# the number of swaps; what is left is printed.
proc slew_pass {} {
  global swap_rounds
  set total 0
  set left {}
  for {set round 0} {$round < $swap_rounds} {incr round} {
    set misses [slew_misses]
    if {![llength $misses]} break
    set chosen [dict create]
    set left {}
    foreach miss $misses {
      lassign $miss scene limit iterm slew net name
      set what [format "%s %.1f ps at %s (limit %.0f)" $name $slew $scene $limit]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} { lappend left "$what: a port drives it"; continue }
      set inst [$driver getInst]
      if {[dict exists $chosen [$inst getName]]} continue
      if {![slew_swappable $inst]} { lappend left "$what: driver [$inst getName] is frozen"; continue }
      set twin [swap_twin [[$inst getMaster] getName] 1]
      if {$twin eq ""} { lappend left "$what: driver [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"; continue }
      dict set chosen [$inst getName] [list $inst $twin $what]
    }
    dict for {name choice} $chosen {
      lassign $choice inst twin what
      set old [swap_master $inst $twin]
      dict set ::slew_sped $name 1
      puts "slew swap: $name $old -> $twin for $what"
    }
    incr total [dict size $chosen]
    restore_slew_limit
    swaps_timed
    puts "slew round $round: [llength $misses] pins over the aims, [dict size $chosen] drivers swapped"
    if {![dict size $chosen]} break
  }
  foreach line [lsort -unique $left] { puts "slew left: $line" }
  restore_slew_limit
  return $total
}

# Cells whose output is near the data limit at SS are not slowed for hold.
proc mark_near_slew_limit {} {
  global slew_limit slow_slew_share
  set ::near_slew_limit [dict create]
  foreach item [slew_over ss [expr {$slow_slew_share * $slew_limit}]] {
    set net [lindex $item 2]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { dict set ::near_slew_limit [[$driver getInst] getName] 1 }
  }
  restore_slew_limit
  puts [format "hold pass: %d cells drive a pin within %.0f%% of the limit at SS and are not slowed" [dict size $::near_slew_limit] [expr {100 * (1 - $slow_slew_share)}]]
}

proc report_swap_slews {title} {
  global slew_limit clock_pin_limit clock_net_limit
  puts "eco_swap $title:"
  foreach scene {ss tt ff} {
    set over [slew_over $scene $slew_limit]
    puts "  pins over $slew_limit ps at $scene: [llength $over]"
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts "    [lindex $item 3] [lindex $item 1]" }
  }
  set over [lmap item [slew_over tt $clock_pin_limit $slew_limit] {
    if {![clock_sink [lindex $item 0] [lindex $item 2]]} continue
    set item
  }]
  puts "  clock sinks over $clock_pin_limit ps at tt: [llength $over]"
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts "    [lindex $item 3] [lindex $item 1]" }
  set over [lmap item [slew_over ss $clock_net_limit] {
    if {[lindex $item 2] eq "NULL" || [[lindex $item 2] getSigType] ne "CLOCK"} continue
    set item
  }]
  puts "  clock-net pins over $clock_net_limit ps at ss: [llength $over]"
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts "    [lindex $item 3] [lindex $item 1]" }
  restore_slew_limit
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

report_swap_slews "before swaps"
set fast [slew_pass]
set sped [swap_pass 1]
mark_near_slew_limit
set slowed [swap_pass -1]
incr fast [slew_pass]
incr sped [swap_pass 1]
puts "eco_swap: $fast drivers sped up for transition, $sped cells sped up for setup, $slowed cells slowed for hold"

# The figures again from a fresh read of the constraints and the SPEF
read_swap_mode $sdc_func
read_swap_mode $sdc_func
report_eco "routed, after swaps, func"
read_swap_mode $sdc_shift
report_eco "routed, after swaps, shift"
read_swap_mode $sdc_func
report_swap_slews "after swaps"

write_db [file join $build_dir $output]
