# ----------------------------------------------------------------------------
# b0_wires.tcl
# Detailed routing of B0
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] .. flow setup.tcl]

set b0_dir [expr {[info exists ::env(TSO_B0_BUILD)] ? $::env(TSO_B0_BUILD) : "$tso_root/build/tso_b0"}]
set route_memory_gb [expr {[info exists ::env(TSO_ROUTE_MEMORY_GB)] ? $::env(TSO_ROUTE_MEMORY_GB) : 38}]

read_db $b0_dir/placed.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router does not take up a routed block: started on A0's wires in A0's
# timing ECO (run signoff-1), its first pass read 2,977 unchanged nets as
# broken, found 17,082 pins outside the carried guides, and stopped with a
# segmentation fault. Every net is therefore routed again from a new global
# route; B0's placement, which the ECO fixed, stays as it is.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "b0_wires: wires of $destroyed nets removed"
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $b0_dir/logs/grt_congestion_full.rpt -verbose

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

detailed_route -droute_end_iter $route_end_iteration -output_drc $b0_dir/logs/drt_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
check_antennas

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
