# ----------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps on the routed ECO database, without new routing
# ----------------------------------------------------------------------------
#
# The flavours of one ASAP7 cell (_R, _L, _SL) share their outline and pin
# shapes, so a swap among them keeps every wire and the extraction stands.
# This stage reads the routed database and its extraction, speeds up cells
# on the setup paths that miss (R to L to SL) where their hold slack has room,
# slows cells on the hold paths that miss (SL to L to R) where their setup
# slack has room, and writes the database with nothing moved or rerouted.
# ECO_SWAP_INPUT, ECO_SWAP_SPEF and ECO_SWAP_OUTPUT name the database, its
# SPEF and the result in the build folder.

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set input  [env_or ECO_SWAP_INPUT eco.odb]
set spef   [env_or ECO_SWAP_SPEF eco_after.spef]
set output [env_or ECO_SWAP_OUTPUT eco_swap.odb]

# Hold slack (ps) that a cell must keep before it is sped up, setup slack
# that it must keep before it is slowed, and the most rounds of each pass.
set swap_hold_room  10.0
set swap_setup_room 25.0
set swap_rounds     40

read_db $build_dir/$input
source $platform_dir/setRC.tcl
proc read_swap_mode {sdc} {
  global build_dir spef
  read_mode $sdc
  foreach corner $::tso_corners { read_spef -corner $corner $build_dir/$spef }
}
read_swap_mode $sdc_func
read_swap_mode $sdc_func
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
  if {$dir > 0 && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} { return 0 }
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
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      puts "swap: [$inst getName] $old -> $twin (room [format %.1f $room] ps)"
    }
    set swapped [llength $chosen]
    incr total $swapped
    read_swap_mode $::sdc_func
    puts "swap $delay round $round: $ends failing endpoints, $swapped cells swapped"
    report_worst_slack -max
    report_worst_slack -min
    if {$swapped == 0} break
  }
  return $total
}

set sped [swap_pass 1]
set slowed [swap_pass -1]
incr sped [swap_pass 1]
puts "eco_swap: $sped cells sped up, $slowed cells slowed"

# The figures again from a fresh read of the constraints and the SPEF
read_swap_mode $sdc_func
read_swap_mode $sdc_func
report_eco "routed, after swaps, func"
read_swap_mode $sdc_shift
report_eco "routed, after swaps, shift"

write_db $build_dir/$output
