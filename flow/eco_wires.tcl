# ----------------------------------------------------------------------------
# eco_wires.tcl
# Global routes for the nets that an ECO changed
# ----------------------------------------------------------------------------

# The global router's incremental mode routes the nets that are made or
# edited while it is open, and knows only the nets that carry guides when
# it opens. An ECO's new nets, made in the repair's session, have none, and
# taking one pin off and back did not route them (an added buffer's output
# net stayed without guides or wires on a small block). Each changed net is
# therefore made anew under the open router: its pins are taken off, the
# net is destroyed and made again with the same name, type, rule and
# dont_touch mark, and its pins go back on.
proc eco_renew_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { return 0 }
  set type   [$net getSigType]
  set rule   [$net getNonDefaultRule]
  set touch  [$net isDoNotTouch]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms { $iterm disconnect }
  foreach bterm $bterms { $bterm disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  foreach iterm $iterms { $iterm connect $net }
  foreach bterm $bterms { $bterm connect $net }
  if {$touch} { $net setDoNotTouch 1 }
  return 1
}

# Opens the incremental global route, makes the nets NAMES anew and routes
# them; returns 1 if every one of them with two pins or more has guides.
proc eco_route_changed_globally {names adjustment report} {
  global route_bottom_layer route_top_layer
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $adjustment
  global_route -start_incremental
  set renewed 0
  foreach name $names { incr renewed [eco_renew_net $name] }
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  puts "eco_wires: $renewed changed nets given global routes, [llength $unguided] without one [lrange $unguided 0 9]"
  return [expr {[llength $unguided] == 0}]
}

# The instance and pin of a DRT-1231 stop (a pin without an access point),
# from the error's text, or else from the router's output TEXT, since the
# router's error result can be the message's code alone ('DRT-1231'), and
# its log file is written only when the session ends (run signoff-7).
# Returns {} for any other error.
proc eco_no_access_pin {message text} {
  foreach pattern {{No access point for (\S+)/([^/\s]+) \(} {Pin (\S+)/([^/\s]+) does not have access point}} {
    if {[regexp $pattern $message -> inst_name term_name]} { return [list $inst_name $term_name] }
  }
  if {![string match *DRT-1231* $message]} { return {} }
  set found {}
  foreach {all inst_name term_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text] {
    set found [list $inst_name $term_name]
  }
  return $found
}

# Runs detailed_route with ARGS, its output copied into a string as well as
# to the log. Returns {failed message text}.
proc eco_detailed_route {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

# The tree builder gives its root nets a non-default rule of double
# spacing. With their wires read back from the database, the router
# reported spacing faults to the rails on M1 and M2 on such nets that the
# ECO had not touched, on every pass, and never mended them (run
# signoff-7 ended at 156 violations). Nets that keep their wires therefore
# lose the rule while the changed nets are routed, and get it back
# afterwards. Returns the nets and rules taken off.
proc eco_release_rules {} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set released [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  puts "eco_wires: [dict size $released] nets keep their wires without their non-default rule"
  return $released
}

proc eco_restore_rules {released} {
  set block [ord::get_db_block]
  dict for {name rule} $released {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setNonDefaultRule $rule }
  }
}
