# ----------------------------------------------------------------------------
# b0_wires.tcl
# Detailed routing of B0
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/eco_wires.tcl

set b0_dir [expr {[info exists ::env(TSO_B0_BUILD)] ? $::env(TSO_B0_BUILD) : "$tso_root/build/tso_b0"}]
set route_memory_gb [expr {[info exists ::env(TSO_ROUTE_MEMORY_GB)] ? $::env(TSO_ROUTE_MEMORY_GB) : 38}]

read_db $b0_dir/placed.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The ECO (b0.tcl) took the wires off the nets that it changed; every other
# net keeps A0's wires. The global router takes up the guides that the
# routed database carries and routes the changed nets alone, and the
# detailed router routes them among the others' wires (A0's ECO does the
# same, flow/eco_route.tcl). Should it
# leave violations, every net is routed again from a new global route
# (route_everything), as B0 did up to run b0-6; B0's placement, which the
# ECO fixed, stays as it is either way.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set listed [split [string trim [read [set channel [open $b0_dir/changed_nets.txt]]]] "\n"]
close $channel
puts "b0_wires: [llength $unrouted] nets without wires, [llength $listed] changed by the ECO"
foreach name $unrouted {
  if {[lsearch -exact $listed $name] < 0} { puts "b0_wires: net $name has no wires and the ECO did not change it" }
}

proc route_everything {} {
  global block b0_dir route_bottom_layer route_top_layer route_adjustment route_congestion_iterations
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "b0_wires: wires of $destroyed nets removed, every net routed again"
  set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $b0_dir/logs/grt_congestion_full.rpt -verbose
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router holds the whole block in memory, about 40 GB on 12 threads in
# the flow's routing stage. It therefore waits until its own peak, less what
# the session already holds, is free.
proc available_gb {} {
  set line [lindex [split [exec free -g] "\n"] 1]
  regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> resident_kb
  return [expr {[lindex $line 6] + $resident_kb / 1048576}]
}
while {[set free [available_gb]] < $route_memory_gb} {
  puts "detailed route: $free GB available, waiting for $route_memory_gb"
  after 60000
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO left alone: that net loses its wires too, and routing starts
# again.
proc route_b0 {} {
  global block b0_dir route_end_iteration
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    lassign [eco_detailed_route -droute_end_iter $route_end_iteration -output_drc $b0_dir/logs/drt_drc.rpt \
               -drc_report_iter_step 10 -verbose 1] failed message text
    if {!$failed} return
    set pin [eco_no_access_pin $message $text]
    if {![llength $pin]} { error $message }
    lassign $pin inst_name term_name
    if {[$block findInst $inst_name] eq "NULL"} { set inst_name [string map {\\ {}} $inst_name] }
    if {[$block findInst $inst_name] eq "NULL"} { error "$message: instance $inst_name not found" }
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error $message }
    puts "b0_wires: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
    odb::dbWire_destroy [$net getWire]
  }
  error "b0_wires: detailed routing stopped on pin access four times"
}

if {[llength $unrouted]} {
  if {[catch {eco_route_changed_globally $unrouted $route_adjustment $b0_dir/logs/grt_congestion.rpt} guided] || !$guided} {
    puts "b0_wires: the incremental global route failed ($guided), every net is routed again"
    route_everything
  }
  set released [eco_release_rules]
  route_b0
  set left [detailed_route_num_drvs]
  puts "b0_wires: $left violations after routing the changed nets alone"
  if {$left > 0} {
    eco_restore_rules $released
    set released {}
    route_everything
    route_b0
    puts "b0_wires: [detailed_route_num_drvs] violations after routing every net"
  }
} else {
  puts "b0_wires: no net to route"
  set released {}
}
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  global_connect
  route_b0
}
check_antennas
eco_restore_rules $released

# Decaps first, so that the widest gaps get them, as in the flow
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# The swap stage (flow/eco_swap.tcl) and the final views follow, each in a
# session of its own, as in A0's flow.
check_placement -verbose
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    error "b0_wires: supply $net is not connected: $message"
  }
}
write_db $b0_dir/routed.odb
