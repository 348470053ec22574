# ----------------------------------------------------------------------------
# setup.tcl
# Flow settings and libraries for every stage
# ----------------------------------------------------------------------------

set flow_dir  [file normalize [file dirname [info script]]]
set tso_root  [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(TSO_BUILD)] ? $::env(TSO_BUILD) : "$tso_root/build/tso"}]
set netlist   $build_dir/synth.v
set sdc_func  $tso_root/constraints/tso_func.sdc
set sdc_shift $tso_root/constraints/tso_shift.sdc
set threads   [expr {[info exists ::env(TSO_THREADS)] ? $::env(TSO_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilisation 53.0
set target_aspect      1.3
set slvt_limit         28.0
set target_transition       150
set target_clock_transition 110

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core at the target aspect and utilisation, where utilisation is the cell
# area after the scan swap plus the ten macros, over the core area.
set core_width    265.734
set core_height   204.390
set core_margin   1.08
set macro_halo    1.5
set channel_width 18.0
set pin_layers    {{M4 M6} M5}
set host_pin_span_margin 1.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set place_density      0.60
set max_fanout         32
set route_bottom_layer M2
set route_top_layer    M7
set clock_bottom_layer M4
set route_adjustment   0.25
set route_end_iteration 64
set route_congestion_iterations 5
set route_repair        1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_port_buffer       BUFx16f_ASAP7_75t_L
set sram_clock_buffer       BUFx4_ASAP7_75t_L
set sram_lead               50.0
set sram_own_delay          25.0
set sram_lead_tolerance     10.0
set sram_feed_weight        0.1
set cfg_delay_buffer        BUFx2_ASAP7_75t_L
set cfg_port_buffer         BUFx12f_ASAP7_75t_L
set clock_slew_limit        75
set clock_slew_span         30.0
set cfg_balance_aim         10.0
set post_tree_slew_margin   20
set hold_margin             10
set shift_hold_cell         HB1xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_core_chains 7
set scan_cfg_chains  1
set scan_exclude     {u_core_reset u_cfg_reset u_both_reset}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sram_masters {fakeram7_64x256 fakeram7_256x256 fakeram_256x64}

# The cell libraries come first: the SDC takes its units (ps, fF) from the
# first library read, and the fakeram views are in ns and pF. Stages from
# the clock tree on set tso_corners before sourcing this file and load the
# fast corner beside the slow one, so that hold is repaired where it binds.
# The fakerams have one (typical) view, which serves both corners.
if {![info exists ::tso_corners]} { set ::tso_corners {} }
if {[llength $::tso_corners]} {
  define_corners {*}$::tso_corners
}
proc read_corner_libraries {} {
  global lib_dir sram_masters
  set corners [expr {[llength $::tso_corners] ? $::tso_corners : {ss}}]
  foreach corner $corners {
    set tag [dict get {ss SS ff FF tt TT} $corner]
    set option [expr {[llength $::tso_corners] ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
        read_liberty {*}$option $lib
      }
    }
    foreach master $sram_masters {
      read_liberty {*}$option $lib_dir/$master.lib
    }
  }
}
read_corner_libraries

set_thread_count $threads

# ----------------------------------------------------------------------------
# Placement constraints
# ----------------------------------------------------------------------------

# The functional SDC as the placement stage reads it. Its messages are
# printed and returned, because names in it that match nothing are faults.
proc read_place_constraints {} {
  global sdc_func
  sta::redirect_string_begin
  read_sdc $sdc_func
  set messages [sta::redirect_string_end]
  puts -nonewline $messages

  # scan_en is left free in the flow, so that its fanout is buffered and the
  # shift paths get hold repair. Its setup is a shift-mode matter (10 ns) and
  # is cut here only, because the functional mode holds it at 0.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  return $messages
}

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------

# Host stream west, cipher lanes east, everything else south. Macros that
# stand on an edge take its pin slots, halo included.
proc place_block_pins {args} {
  global pin_layers macro_halo
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set excluded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set y0 [expr {double([$box yMin]) / $dbu - $macro_halo}]
    set y1 [expr {double([$box yMax]) / $dbu + $macro_halo}]
    if {[$box yMin] <= [$core yMin]} { lappend excluded -exclude bottom:[format %.3f-%.3f $x0 $x1] }
    if {[$box yMax] >= [$core yMax]} { lappend excluded -exclude top:[format %.3f-%.3f $x0 $x1] }
    if {[$box xMin] <= [$core xMin]} { lappend excluded -exclude left:[format %.3f-%.3f $y0 $y1] }
    if {[$box xMax] >= [$core xMax]} { lappend excluded -exclude right:[format %.3f-%.3f $y0 $y1] }
  }

  set south {}
  foreach pattern {axil_* scan_* core_clk cfg_clk core_rst_n cfg_rst_n} {
    lappend south {*}[get_ports $pattern]
  }
  set_io_pin_constraint -pin_names [get_ports host_*]   -region left:*
  set_io_pin_constraint -pin_names [get_ports cipher_*] -region right:*
  set_io_pin_constraint -pin_names $south               -region bottom:*

  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$excluded {*}$args
}

# The host pins, in the order that place_pins gave them, are spread evenly
# over the west edge above the header store, on M4 and M6 in turn. Packed
# by place_pins into the middle of the edge, their wires, input buffers,
# hold buffers and port registers overflowed every horizontal layer there.
proc spread_host_pins {} {
  global pin_layers macro_halo host_pin_span_margin
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  set bottom [expr {double([$core yMin]) / $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] > [$core xMin]} continue
    set bottom [expr {max($bottom, double([$box yMax]) / $dbu + $macro_halo)}]
  }
  set bottom [expr {$bottom + $host_pin_span_margin}]
  set top    [expr {double([$core yMax]) / $dbu - $host_pin_span_margin}]

  # Pin sizes as place_pins drew them, one for each layer
  set layers [lindex $pin_layers 0]
  set keyed {}
  set sizes [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match host_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict set sizes $layer [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    lappend keyed [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
  }
  if {![dict size $sizes]} { error "spread_host_pins: no host pins" }
  lassign [dict get $sizes [lindex [dict keys $sizes] 0]] length
  foreach layer $layers {
    if {![dict exists $sizes $layer]} {
      dict set sizes $layer [list $length [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]]
    }
  }

  set grids [dict create]
  foreach layer $layers {
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    dict set grids $layer [list [expr {double([lindex $tracks 0]) / $dbu}] \
      [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]]
  }

  set names [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set count [llength $names]
  set step  [expr {($top - $bottom) / ($count - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $grids $layer] origin pitch
    set y [expr {$bottom + $index * $step}]
    set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    lassign [dict get $sizes $layer] width height
    place_pin -pin_name [lindex $names $index] -layer $layer \
      -location [list [expr {$width / 2}] $y] -pin_size [list $width $height] -force_to_die_boundary
  }
  puts [format "host pins: %d spread over %.1f-%.1f um, %.3f um apart" $count $bottom $top $step]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# From the tree on, a mode's constraints are read with scan_en left free, so
# that shift paths are timed in either mode. Its setup is a shift-mode
# matter (10 ns), cut here only.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
