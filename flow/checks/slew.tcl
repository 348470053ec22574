# ----------------------------------------------------------------------------
# slew.tcl
# Worst sink transition of every net at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check slew

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The specification's limit is 150 ps for A0 and 110 ps for B0. Nets
# between the two are counted, because B0 must bring each one down. Clock
# nets have a limit of their own, 110 ps at SS in both revisions
# (specification, sections 8 and 11). The sign-off command's report judged
# the clock root's input against 150 ps (run signoff-4), and its clocks
# class reads register clock pins at TT.
set slew_limit  [setting SLEW_LIMIT 150.0]
set next_limit  [setting SLEW_NEXT_LIMIT 110.0]
set clock_limit [setting SLEW_CLOCK_LIMIT 110.0]
set bin_edges  {20 40 60 80 100 110 120 130 140 150}
set list_count 20
set database   [setting DB $tso_root/build/tso/final.odb]

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

set spef [spef_files {}]
load_design $database {}
lassign [widest_clock_net] widest_net widest_count
set tree_built [expr {$widest_count <= [setting TREE_FANOUT 64]}]
read_constraints $tree_built

# scan_en is held at 0 in the functional SDC, but its buffer tree is a net
# like any other and gets a slew here too.
unset_case_analysis [get_ports scan_en]
set parasitics [load_parasitics {} $spef]

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ----------------------------------------------------------------------------
# Worst sink of every net
# ----------------------------------------------------------------------------

set loads [get_pins -hierarchical *]
foreach port [get_ports -filter "direction == output" *] {
  lappend loads [sta::find_pin [get_full_name $port]]
}

# Before the tree a clock is one net per gate with thousands of sinks, so
# clock nets are left out until the tree is built.
set worst {}
set untreed {}
foreach pin $loads {
  if {![$pin is_load] || [$pin is_pwr_gnd]} continue
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} continue
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  set net [$pin net]
  if {$net eq "NULL"} {
    if {[$pin is_top_level_port]} { set net [[$pin term] net] }
    if {$net eq "NULL"} continue
  }
  set name [get_full_name $net]
  # A net counts as a clock net if the timer finds a clock on it or the
  # database types it as one.
  set is_clock [sta::is_clock $pin]
  if {!$is_clock && ![$pin is_top_level_port]} {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { set is_clock 1 }
  }
  if {$is_clock && !$tree_built} {
    dict set untreed $name 1
    continue
  }
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew [get_full_name $pin] $is_clock]
  }
}
if {![dict size $worst]} { verdict 0 "no net with a load in $database" }

# ----------------------------------------------------------------------------
# Histogram
# ----------------------------------------------------------------------------

set labels {}
set low 0
foreach edge $bin_edges {
  lappend labels "$low-$edge"
  set low $edge
}
lappend labels "above $low"

set counts [dict create signal [lrepeat [llength $labels] 0] clock [lrepeat [llength $labels] 0]]
set between 0
set above   0
set clock_above {}
set clock_worst {}
dict for {name row} $worst {
  lassign $row slew pin is_clock
  set kind [expr {$is_clock ? "clock" : "signal"}]
  set bin 0
  while {$bin < [llength $bin_edges] && $slew > [lindex $bin_edges $bin]} { incr bin }
  dict set counts $kind [lreplace [dict get $counts $kind] $bin $bin [expr {[lindex [dict get $counts $kind] $bin] + 1}]]
  if {$kind eq "signal" && $slew > $next_limit && $slew <= $slew_limit} { incr between }
  if {$slew > $slew_limit} { incr above }
  if {$is_clock} {
    if {$clock_worst eq "" || $slew > [lindex $clock_worst 0]} { set clock_worst [list $slew $name $pin] }
    if {$slew > $clock_limit} { lappend clock_above $name $row }
  }
}

report "Database         $database"
report "Parasitics       $parasitics"
if {$tree_built} {
  report "Clocks           propagated through the tree"
} else {
  report "Clocks           no tree ($widest_net drives $widest_count clock pins), [dict size $untreed] clock nets left out"
}
report "Corner           ss"
report ""
report "Nets by worst sink transition"
report [format "%-12s %8s %8s" "ps" signal clock]
foreach label $labels signal [dict get $counts signal] clock [dict get $counts clock] {
  report [format "%-12s %8d %8d" $label $signal $clock]
}
report [format "%-12s %8d %8d" total [tcl::mathop::+ {*}[dict get $counts signal]] [tcl::mathop::+ {*}[dict get $counts clock]]]

# ----------------------------------------------------------------------------
# Slowest nets
# ----------------------------------------------------------------------------

proc net_driver {pin_name} {
  set iterator [[sta::find_pin $pin_name] connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      set instance [$pin instance]
      set driver [expr {[$pin is_top_level_port] ? "port" : [get_property $instance ref_name]}]
      set driver "[get_full_name $pin] ($driver)"
    }
  }
  $iterator finish
  return $driver
}

report ""
report "Slowest $list_count nets"
report [format "%8s %-7s %-48s %-40s %s" ps kind net "worst sink" driver]
set ranked [lsort -real -decreasing -index {1 0} -stride 2 $worst]
foreach {name row} [lrange $ranked 0 [expr {2 * $list_count - 1}]] {
  lassign $row slew pin is_clock
  report [format "%8.1f %-7s %-48s %-40s %s" $slew [expr {$is_clock ? "clock" : "signal"}] $name $pin [net_driver $pin]]
}

# ----------------------------------------------------------------------------
# Clock nets over their limit
# ----------------------------------------------------------------------------

report ""
if {$tree_built} {
  report [format "Clock nets over %.0f ps: %d" $clock_limit [expr {[llength $clock_above] / 2}]]
  foreach {name row} [lsort -real -decreasing -index {1 0} -stride 2 $clock_above] {
    lassign $row slew pin
    report [format "%8.1f %-48s %-40s %s" $slew $name $pin [net_driver $pin]]
  }
} else {
  report "Clock nets over [format %.0f $clock_limit] ps: not judged, no tree"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary [format "worst %.1f ps, %s" [lindex $ranked 1 0] [lindex [split $parasitics " ("] 0]]
if {$next_limit < $slew_limit} {
  set summary [format "%d signal nets between %.0f and %.0f ps, %s" $between $next_limit $slew_limit $summary]
}
if {$tree_built && $clock_worst ne ""} {
  set summary [format "%s, clock nets worst %.1f ps" $summary [lindex $clock_worst 0]]
}
if {$above} {
  verdict 0 [format "%d nets above %.0f ps, worst %s (%s)" $above $slew_limit [lindex $ranked 0] $summary]
}
if {[llength $clock_above]} {
  verdict 0 [format "%d clock nets above %.0f ps, worst %s at %.1f ps (%s)" [expr {[llength $clock_above] / 2}] \
    $clock_limit [lindex $clock_worst 1] [lindex $clock_worst 0] $summary]
}
if {!$tree_built} {
  set summary "$summary, clock nets not judged before the tree"
}
verdict 1 $summary
