# ----------------------------------------------------------------------------
# port_gates.tcl
# No clock gate in front of a port-path register
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check port_gates

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clocks, resets and scan ports are outside these patterns.
set port_patterns {host_* cipher_* axil_*}
set database      [setting DB $tso_root/build/tso/place.odb]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

load_design $database {}
lassign [widest_clock_net] widest_net widest_count
read_constraints [expr {$widest_count <= [setting TREE_FANOUT 64]}]

set inputs  [get_ports -quiet -filter "direction == input"  $port_patterns]
set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
if {![llength $inputs] || ![llength $outputs]} {
  verdict 0 "no ports match $port_patterns in $database"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

# {instance {sides}}, where a side is "in" or "out"
set registers {}
set enables   {}
set others    {}
foreach {side pins} [list in [get_fanout -from $inputs -endpoints_only -flat] \
                          out [get_fanin -to $outputs -startpoints_only -flat]] {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      dict set others [get_full_name $pin] 1
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} {
      if {![dict exists $registers $instance] || $side ni [dict get $registers $instance]} {
        dict lappend registers $instance $side
      }
    } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set enables $instance 1
    } else {
      dict set others [get_full_name $pin] 1
    }
  }
}
if {![dict size $registers]} { verdict 0 "no register on a path to or from $port_patterns" }

# ----------------------------------------------------------------------------
# Clock path of each register
# ----------------------------------------------------------------------------

proc net_driver {pin} {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_driver]} { set driver $other }
  }
  $iterator finish
  return $driver
}

# Back from a clock pin to its port, through buffers, inverters and clock
# gates. Returns {port {gates}}. Any other cell on the way is an error,
# because its effect on the clock is unknown here.
proc clock_source {pin} {
  set gates {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $pin]
    if {$driver eq ""} { error "[get_full_name $pin] has no driver" }
    if {[$driver is_top_level_port]} { return [list [get_full_name $driver] $gates] }
    set instance [$driver instance]
    set cell [get_property $instance ref_name]
    set library_cell [$instance liberty_cell]
    if {[string match ICG* $cell]} {
      lappend gates "[get_full_name $instance] ($cell)"
      set pin [$instance find_pin CLK]
    } elseif {[$library_cell is_buffer] || [$library_cell is_inverter]} {
      set pin [$instance find_pin A]
    } else {
      error "the clock of [get_full_name $pin] comes from [get_full_name $driver] ($cell)"
    }
    if {$pin eq "NULL"} { error "no clock input on [get_full_name $instance] ($cell)" }
  }
  error "clock path of [get_full_name $pin] is longer than 100 cells"
}

set macro_masters [macro_masters]
set checked [dict create in 0 out 0]
set clock_ports {}
set macros 0
set gated {}
dict for {instance sides} $registers {
  set clock_pin [dict get $clock_pin_of $instance]
  lassign [clock_source $clock_pin] port gates
  dict incr clock_ports $port
  foreach side $sides { dict incr checked $side }
  if {[get_property [$clock_pin instance] ref_name] in $macro_masters} { incr macros }
  if {[llength $gates]} { lappend gated [list $instance [join $sides /] $port $gates] }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Database         $database"
report "Ports            [llength $inputs] inputs, [llength $outputs] outputs ($port_patterns)"
report "Registers        [dict size $registers] on port paths, [dict get $checked in] from inputs, [dict get $checked out] to outputs, $macros macros"
dict for {port count} $clock_ports {
  report [format "  %-14s %6d clocked from this port" $port $count]
}
if {[dict size $enables]} {
  report "Clock gates whose enable a port reaches (not registers): [join [dict keys $enables] {, }]"
}
if {[dict size $others]} {
  report "Path ends that are not registers: [dict size $others], first [lrange [dict keys $others] 0 4]"
}
report ""
report "Port-path registers behind a clock gate: [llength $gated]"
foreach row $gated {
  lassign $row instance side port gates
  report [format "  %-48s %-6s %-9s %s" $instance $side $port [join $gates ", "]]
}

if {[llength $gated]} {
  verdict 0 "[llength $gated] of [dict size $registers] port-path registers are behind a clock gate, first [lindex $gated 0 0]"
}
verdict 1 "[dict size $registers] port-path registers, none behind a clock gate"
