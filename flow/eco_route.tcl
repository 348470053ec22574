# ----------------------------------------------------------------------------
# eco_route.tcl
# Incremental detailed routing and fill of the timing ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco_route: eco_placed.odb holds no global routes" }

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

# The fillers go back in after routing. With them, the router's session on
# the routed block outgrew the machine's 47 GB. Signal routing starts on
# M2, so their M1 shapes meet no new wire.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer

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
