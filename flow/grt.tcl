# ----------------------------------------------------------------------------
# grt.tcl
# Global routing, incremental repair and antennas
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl

read_db $build_dir/cts.odb
read_mode $sdc_func

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Any overflow left is handed to the detailed router, and the report keeps
# the congested cells.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/logs/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Global route, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------

# Clock edits made on the database here, routed incrementally, left the
# resizer without parasitics for the new nets (EST-0104). The cfg_clk
# balance and the clock nets are therefore only measured here and mended
# with the extracted wires in the ECO, as is shift-mode hold on the scan
# inputs.
puts "Clock arrivals with the global routes:"
tso_cfg_gap
tso_report_clock_latency

# Each incremental round resolves any overflow again, which took over half
# an hour a round while the west edge was congested (route_repair 0 then
# leaves the repair to the clock-tree stage).
if {$route_repair} {
  repair_design -slew_margin $post_tree_slew_margin -cap_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {500 200}
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/logs/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  global_route -start_incremental
  detailed_placement -max_displacement {500 200}
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/logs/grt_congestion_timing.rpt
  global_connect
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
tso_report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_antennas

write_db $build_dir/grt.odb

if {[catch {check_placement -verbose} message]} {
  file rename -force $build_dir/grt.odb $build_dir/grt.failed.odb
  error "grt: check_placement: $message"
}
