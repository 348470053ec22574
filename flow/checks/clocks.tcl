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

report ""
report "Macro clock pins, insertion delay in ps, and offset from their clock's register mean"
report [format "%-44s %-18s %-9s %8s %8s %8s %8s" pin master clock ss ff "ss off" "ff off"]
foreach name [lsort [dict keys $macros]] {
  lassign [dict get $macros $name] clock master arrival
  set ss [dict get $arrival ss]
  set ff [dict get $arrival ff]
  report [format "%-44s %-18s %-9s %8.1f %8.1f %8.1f %8.1f" $name $master $clock $ss $ff \
    [expr {$ss - [dict get $means $clock ss]}] [expr {$ff - [dict get $means $clock ff]}]]
}

report ""
report "Mean of cfg_clk less mean of core_clk, in ps"
foreach corner $corners {
  set difference($corner) [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]
  report [format "%-6s %8.1f%s" $corner $difference($corner) [expr {$corner eq "ss" ? "  (limit $balance_limit)" : ""}]]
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
if {abs($difference(ss)) > $balance_limit} {
  lappend misses [format "cfg_clk mean is %.1f ps from core_clk mean at ss, limit %.1f" $difference(ss) $balance_limit]
}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] clock pins without one rising clock"
}
set summary [format "core_clk %.1f ps, cfg_clk %.1f ps mean at ss, %s" \
  [dict get $means core_clk ss] [dict get $means cfg_clk ss] [lindex [split $parasitics " ("] 0]]
if {[llength $misses]} {
  verdict 0 "[join $misses ", "] ($summary)"
}
verdict 1 [format "cfg_clk mean %.1f ps from core_clk at ss (%s)" $difference(ss) $summary]
