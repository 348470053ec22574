# ----------------------------------------------------------------------------
# drt.tcl
# Fill, detailed routing and antenna repair
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/grt.odb
if {![grt::have_routes]} { error "drt: grt.odb holds no global routes" }

# Decaps and fillers go in ahead of the router, which then keeps clear of
# their M1 shapes. Decaps first, so that the widest gaps get them.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set route_options [list \
  -droute_end_iter      $route_end_iteration \
  -output_drc           $build_dir/logs/drt_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# Each antenna repair needs another pass of the router.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  global_connect
  detailed_route {*}$route_options
}
check_antennas

write_db $build_dir/route.odb
