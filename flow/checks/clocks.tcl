# ----------------------------------------------------------------------------
# clocks.tcl
# Clock insertion delay and skew per clock and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check clocks

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The specification's bound on cfg_clk mean insertion against core_clk's,
# in ps at SS
set balance_limit [setting CLOCK_BALANCE 30.0]

# The early SRAM clock, each macro's lead on the registers that drive its
# inputs, in ps. It is set to about 50 ps at SS, and shrinks with the tree
# at FF, where it only has to stay positive.
set lead_min [dict create ss [setting SRAM_LEAD_MIN_SS 20.0] ff [setting SRAM_LEAD_MIN_FF 0.0]]
set lead_max [setting SRAM_LEAD_MAX 100.0]
set tree_fanout   [setting TREE_FANOUT 64]
set database      [setting DB $tso_root/build/tso/final.odb]
set corners       {ss ff}
set clocks        {core_clk cfg_clk}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

set spef [spef_files $corners]
load_design $database $corners
lassign [widest_clock_net] widest_net widest_count
set tree_built [expr {$widest_count <= $tree_fanout}]
read_constraints $tree_built
set parasitics [load_parasitics $corners $spef]

# Insertion delays are nominal: the SDC's derates would stretch both
# clocks by 5% and hide part of their difference.
set_propagated_clock [all_clocks]
unset_timing_derate

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ----------------------------------------------------------------------------
# Arrival at every register and macro clock pin
# ----------------------------------------------------------------------------

set macro_masters [macro_masters]

# Rising source edge reaching the pin rising, late arrival, per corner
set registers {}
set register_arrival {}
set macros    {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {^\d+ \S+ [v^](min|max) unclocked } $tag]} continue
    if {![regexp {^\d+ (\S+) ([v^])(min|max) (\S+) ([v^]) \(clock (\w+)\)} $tag -> corner pin_edge side clock source_edge kind]} {
      $paths finish
      error "cannot read the path tag '$tag' at [get_full_name $pin]"
    }
    if {$source_edge ne "^" || $kind ne "prop"} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {[dict exists $found $clock $corner]} { set arrival [expr {max($arrival, [dict get $found $clock $corner])}] }
    dict set found $clock $corner $arrival
  }
  $paths finish

  set name [get_full_name $pin]
  if {[dict size $found] != 1 || [dict size [lindex [dict values $found] 0]] != [llength $corners]} {
    lappend unclocked $name
    continue
  }
  set clock [lindex [dict keys $found] 0]
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    dict set macros $name [list $clock [get_property [$pin instance] ref_name] [dict get $found $clock]]
  } else {
    dict lappend registers $clock [dict get $found $clock]
    dict set register_arrival [get_full_name [$pin instance]] [dict get $found $clock]
  }
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

report "Database         $database"
report "Parasitics       $parasitics"
report "Clocks           propagated, late arrival of the rising edge, SDC derates removed"
report "Widest clock net $widest_net, $widest_count clock pins"
report ""
report "Register clock pins, insertion delay in ps"
report [format "%-9s %-6s %6s %8s %8s %8s %8s" clock corner pins min mean max skew]

set means {}
foreach clock $clocks {
  if {![dict exists $registers $clock]} {
    verdict 0 "no register clock pin is reached by $clock"
  }
  set arrivals [dict get $registers $clock]
  foreach corner $corners {
    set values [lmap arrival $arrivals { dict get $arrival $corner }]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    report [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

# The lead of a macro is the mean arrival at the registers whose outputs
# reach its inputs, less the arrival at its own clock pin.
report ""
report "Macro clock pins, insertion delay in ps, and lead on their driving registers"
report [format "%-44s %-18s %-9s %9s %8s %8s %8s %8s" pin master clock registers ss ff "ss lead" "ff lead"]
set lead_misses {}
foreach name [lsort [dict keys $macros]] {
  lassign [dict get $macros $name] clock master arrival
  set instance [get_cells [file dirname $name]]
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set inputs [lmap pin $inputs { if {[get_property $pin lib_pin_name] eq "clk"} continue; set pin }]
  set sums {}
  foreach corner $corners { dict set sums $corner 0.0 }
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set driver [get_full_name [$start instance]]
    if {![dict exists $register_arrival $driver]} continue
    incr count
    foreach corner $corners {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $register_arrival $driver $corner]}]
    }
  }
  if {!$count} {
    lappend lead_misses "$name has no clocked driving register"
    continue
  }
  set leads {}
  foreach corner $corners {
    set lead [expr {[dict get $sums $corner] / $count - [dict get $arrival $corner]}]
    dict set leads $corner $lead
    if {$lead < [dict get $lead_min $corner] || $lead > $lead_max} {
      lappend lead_misses [format "%s leads by %.1f ps at %s" $name $lead $corner]
    }
  }
  report [format "%-44s %-18s %-9s %9d %8.1f %8.1f %8.1f %8.1f" $name $master $clock $count \
    [dict get $arrival ss] [dict get $arrival ff] [dict get $leads ss] [dict get $leads ff]]
}
report [format "Lead bounds: %.0f to %.0f ps at SS, %.0f to %.0f ps at FF" \
  [dict get $lead_min ss] $lead_max [dict get $lead_min ff] $lead_max]

report ""
report "Mean of cfg_clk less mean of core_clk, in ps"
foreach corner $corners {
  set difference($corner) [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]
  report [format "%-6s %8.1f  (limit %.1f)" $corner $difference($corner) $balance_limit]
}

if {[llength $unclocked]} {
  report ""
  report "Clock pins without exactly one rising clock at every corner: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] { report "  $name" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
if {!$tree_built} {
  lappend misses "no clock tree ($widest_net drives $widest_count clock pins, tree leaves stay under $tree_fanout)"
}
foreach corner $corners {
  if {abs($difference($corner)) > $balance_limit} {
    lappend misses [format "cfg_clk mean is %.1f ps from core_clk mean at %s, limit %.1f" $difference($corner) $corner $balance_limit]
  }
}
if {[llength $lead_misses]} {
  lappend misses "SRAM lead out of bounds: [join [lrange $lead_misses 0 2] ", "][expr {[llength $lead_misses] > 3 ? " and [expr {[llength $lead_misses] - 3}] more" : ""}]"
}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] clock pins without one rising clock"
}
set summary [format "core_clk %.1f ps, cfg_clk %.1f ps mean at ss, %s" \
  [dict get $means core_clk ss] [dict get $means cfg_clk ss] [lindex [split $parasitics " ("] 0]]
if {[llength $misses]} {
  verdict 0 "[join $misses ", "] ($summary)"
}
verdict 1 [format "cfg_clk mean %.1f ps from core_clk at ss, %.1f ps at ff, SRAM leads within bounds (%s)" \
  $difference(ss) $difference(ff) $summary]
