# ----------------------------------------------------------------------------
# common.tcl
# Settings, loading and verdicts common to the checks
# ----------------------------------------------------------------------------

set checks_dir [file normalize [file dirname [info script]]]
set tso_root   [file dirname [file dirname $checks_dir]]

# A setting from the environment (CHECK_NAME), else its default
proc setting {name default} {
  set key CHECK_$name
  if {![info exists ::env($key)] || $::env($key) eq ""} { return $default }
  set value $::env($key)
  if {[string is double -strict $default] && ![string is double -strict $value]} {
    error "$key is '$value', not a number"
  }
  return $value
}

set threads     [setting THREADS 4]
set output_dir  [setting OUT $tso_root/build/checks]
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

proc start_check {name} {
  set ::check_name $name
  set ::report_file [open $::output_dir/$name.rpt w]
}

proc report {{line ""}} {
  puts $::report_file $line
  puts $line
}

# The verdict line is what the runner reads, so it is always the last one.
proc verdict {passed text} {
  set line "$::check_name: [expr {$passed ? "PASS" : "FAIL"}] $text"
  report $line
  close $::report_file
  exit [expr {$passed ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are left out of every count.
proc is_standard_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc macro_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend names [$master getName] }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Databases without timing
# ----------------------------------------------------------------------------

proc open_block {path} {
  if {![file isfile $path]} { error "no database at $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no block" }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Databases and netlists with timing
# ----------------------------------------------------------------------------

# The flow's libraries at the given corners ({} is SS alone), then a
# database or a netlist.
proc load_design {path corners} {
  global tso_root
  if {![file isfile $path]} { error "no database or netlist at $path" }
  set ::env(TSO_THREADS) $::threads
  set ::tso_corners $corners
  uplevel #0 [list source $tso_root/flow/setup.tcl]
  set_thread_count $::threads

  if {[string match *.v $path]} {
    global platform_dir sram_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
      read_lef $platform_dir/lef/$master.lef
    }
    read_verilog $path
    link_design tso
  } else {
    read_db $path
  }
}

# Register and macro clock pins on the busiest net. The tree builder keeps
# every leaf far below tree_fanout, and an unbuilt clock is one net.
proc widest_clock_net {} {
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} { dict incr counts [get_full_name $net] }
  }
  set widest [list "" 0]
  dict for {net count} $counts {
    if {$count > [lindex $widest 1]} { set widest [list $net $count] }
  }
  return $widest
}

# The functional SDC of the revision (CHECK_SDC), after the tree as the
# flow reads it there
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc [setting SDC $::tso_root/constraints/tso_func.sdc]
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

# {corner file} for each corner from CHECK_SPEF_<CORNER>, or {} for the
# placement estimate. Called before the design is loaded, so that a missing
# file fails at once.
proc spef_files {corners} {
  set mode [setting PARASITICS spef]
  if {$mode eq "estimate"} { return {} }
  if {$mode ne "spef"} { error "CHECK_PARASITICS is '$mode', not spef or estimate" }
  set files {}
  foreach corner [expr {[llength $corners] ? $corners : {ss}}] {
    set file [setting SPEF_[string toupper $corner] ""]
    if {$file eq ""} { error "no SPEF named for corner $corner (CHECK_SPEF_[string toupper $corner])" }
    if {![file isfile $file]} { error "no SPEF at $file" }
    lappend files $corner $file
  }
  return $files
}

# SPEF for each corner, or the placement estimate. Returns a label for the
# reports.
proc load_parasitics {corners files} {
  if {![llength $files]} {
    # Clock nets are routed from M4 up, so they take M5's resistance and
    # not the platform's clock wire, as in the clock-tree stage.
    uplevel #0 {source $platform_dir/setRC.tcl}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimate from placement, not extracted"
  }

  foreach {corner file} $files {
    set option [expr {[llength $corners] ? [list -corner $corner] : {}}]

    # A SPEF of another database leaves nets unannotated, so any name it
    # cannot find fails the check.
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$option $file} message]
    set messages [sta::redirect_string_end]
    if {$failed} {
      error "SPEF $file cannot be read: [string trim [lindex [split $messages "\n"] end-1]] $message"
    }
    if {[regexp -line {^.*(not found|[Ee]rror).*$} $messages line]} {
      error "SPEF $file: $line"
    }
  }
  set names [lmap {corner file} $files { file tail $file }]

  # Drivers without loads (unused ports and outputs) are never annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "report_parasitic_annotation names an unknown pin $name" }
    if {[load_count $pin]} { incr missing }
  }
  if {$missing + $partial > 0} {
    error "[expr {$missing + $partial}] loaded nets lack parasitics from [join $names {, }]"
  }
  return "extracted ([join $names {, }])"
}

proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} { incr count }
  }
  $iterator finish
  return $count
}
