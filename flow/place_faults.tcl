# ----------------------------------------------------------------------------
# place_faults.tcl
# Faults that stop the placement stage
# ----------------------------------------------------------------------------

# Sourced at the end of place.tcl, or run on its own on the database in
# TSO_FAULTS_DB with the stage's constraints read again
if {![info exists placed_db]} {
  source [file join [file dirname [info script]] setup.tcl]
  set placed_db $::env(TSO_FAULTS_DB)
  read_db $placed_db
  set sdc_messages [read_place_constraints]
  set block [ord::get_db_block]
}

set faults {}

if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
  lappend faults "SDC: $line"
}

# Only the two reset ports may go without an input delay: they are
# asynchronous and bounded by set_max_delay.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set heading ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match "*missing set_input_delay*" $heading]} { lappend faults "check_setup: $heading" }
  } elseif {[string match "*missing set_input_delay*" $heading] && [string trim $line] ni {"" core_rst_n cfg_rst_n}} {
    lappend faults "check_setup: [string trim $line] has no input delay"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend faults "check_power_grid $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} {
  lappend faults "$floating supply pins of instances are not connected"
}

foreach fault $faults {
  puts "place: FAULT $fault"
}

# A faulty database is kept under another name, so that make runs the
# stage again.
if {[llength $faults]} {
  file rename -force $placed_db [file rootname $placed_db].failed.odb
  error "place: [llength $faults] faults"
}
