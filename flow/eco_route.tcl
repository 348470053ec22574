# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing and fill of the timing ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]

# The router does not take up the routed block: started on the wires of
# the unchanged nets (run signoff-1), its first pass read 2,977 of them as
# broken (checkConnectivity), found 17,082 pins outside the guides that the
# routed database carries, and stopped with a segmentation fault; in the
# repair's own session it counted 3.3 million violations at 80% of that
# pass. Those wires had been reordered in place by the extraction in the
# same session (junctions and pin references), which now runs in a session
# of its own (eco_extract.tcl); on unordered wires the router read no net as
# broken, but met 12,725 violations in its first pass over the 938 changed
# nets (run eco-3), and routing only the changed nets among fixed copies of
# the others (flow/eco_route_held.py) has not converged either (32
# violations left at best). Every net
# is therefore routed again from a new global route, as in the flow's own
# routing stage, and the placement of the ECO stays as it is.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco_route: wires of $destroyed nets removed"
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/logs/eco_congestion.rpt -verbose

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
    if {![catch {detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/logs/eco_drc.rpt -verbose 1} message]} return
    if {![regexp {No access point for (\S+)/([^/\s]+) \(} $message -> inst_name term_name]} { error $message }
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error $message }
    puts "ECO: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
    odb::dbWire_destroy [$net getWire]
  }
  error "ECO: detailed routing stopped on pin access four times"
}

route_eco
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  global_connect
  route_eco
}
check_antennas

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
