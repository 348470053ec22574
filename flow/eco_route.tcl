# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing and fill of the timing ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_wires.tcl

read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]

# The ECO (eco.tcl) took the wires off the nets that it changed; every
# other net keeps its wires, which the swap stage and sign-off read. The
# global router takes up the guides that the routed database carries and
# routes the changed nets alone, and the detailed router routes them among
# the others' wires.
#
# Earlier tries that routed only the changed nets failed on the guides: the
# extraction had reordered the wires in the repair's session (run
# signoff-1), or the unchanged nets had pin-box guides in place of the
# global router's, with 938 changed nets (run eco-3). The extraction now
# runs in a session of its own, the global router takes up the routed
# database's guides and makes routes for the changed nets made anew under
# it (flow/eco_wires.tcl), and the ECO changes only the nets of the few
# cells that swaps cannot mend. Should the router still leave
# violations, every net is routed again from a new global route, as the
# flow's routing stage does (route_everything below).
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set changed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set listed [split [string trim [read [set channel [open $build_dir/eco_changed.txt]]]] "\n"]
close $channel
puts "eco_route: [llength $unrouted] nets without wires, [llength $listed] changed by the ECO"
# A net without wires that the ECO did not change was unrouted before it;
# the router routes it too, and it is named here.
foreach name $unrouted {
  if {[lsearch -exact $listed $name] < 0} { puts "eco_route: net $name has no wires and the ECO did not change it" }
}

proc route_everything {} {
  global block build_dir route_bottom_layer route_top_layer route_adjustment route_congestion_iterations
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco_route: wires of $destroyed nets removed, every net routed again"
  set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/logs/eco_congestion_full.rpt -verbose
}

# The router holds the whole block, over 40 GB, so it waits until that
# much is free, less what this session already holds.
set route_memory_gb [expr {[info exists ::env(TSO_ROUTE_MEMORY_GB)] ? $::env(TSO_ROUTE_MEMORY_GB) : 42}]
proc available_gb {} {
  set line [lindex [split [exec free -g] "\n"] 1]
  regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> resident_kb
  return [expr {[lindex $line 6] + $resident_kb / 1048576}]
}
while {[set free [available_gb]] < $route_memory_gb} {
  puts "eco_route: $free GB available, waiting for $route_memory_gb"
  after 60000
}

# The fillers go back in after routing, which keeps the router's session
# smaller. Signal routing starts on M2, so their M1 shapes meet no new wire.

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO left alone. That net loses its wires too, and routing starts
# again.
proc route_eco {} {
  global block build_dir route_end_iteration
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    lassign [eco_detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/logs/eco_drc.rpt -verbose 1] failed message text
    if {!$failed} return
    set pin [eco_no_access_pin $message $text]
    if {![llength $pin]} { error $message }
    lassign $pin inst_name term_name
    if {[$block findInst $inst_name] eq "NULL"} { set inst_name [string map {\\ {}} $inst_name] }
    if {[$block findInst $inst_name] eq "NULL"} { error "$message: instance $inst_name not found" }
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error $message }
    puts "ECO: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
    odb::dbWire_destroy [$net getWire]
  }
  error "ECO: detailed routing stopped on pin access four times"
}

if {[llength $unrouted]} {
  if {[catch {eco_route_changed_globally $unrouted $route_adjustment $build_dir/logs/eco_congestion.rpt} guided] || !$guided} {
    puts "eco_route: the incremental global route failed ($guided), every net is routed again"
    route_everything
  }
  set released [eco_release_rules]
  route_eco
  set left [detailed_route_num_drvs]
  puts "eco_route: $left violations after routing the changed nets alone"
  if {$left > 0} {
    eco_restore_rules $released
    set released {}
    route_everything
    route_eco
    puts "eco_route: [detailed_route_num_drvs] violations after routing every net"
  }
} else {
  puts "eco_route: no net to route"
  set released {}
}
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  global_connect
  route_eco
}
check_antennas
eco_restore_rules $released

# Fill
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/eco.odb
