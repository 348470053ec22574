# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and tracks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

read_verilog $netlist
link_design tso
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_width   [expr {$core_right + $core_margin}]
set die_height  [expr {$core_top + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The one macro instance of a kit master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {master} {
  set lib_master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$lib_master getWidth]) / $dbu}] [expr {double([$lib_master getHeight]) / $dbu}]]
}

# Every fakeram has its signal pins on M4 at its west edge, so each pair is
# placed as a mirrored (MY) west macro and an unmirrored east one, with the
# pins of both facing the channel between them.
proc place_pair {west east x y width} {
  global channel_width
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel_width}] $y] -orientation R0
  return [expr {$x + 2 * $width + $channel_width}]
}

# Staging buffer, north edge centre, one pair a bank. place_macro puts the
# M4 pins on track, so the row is set down to the M4 pitch to stay inside.
lassign [master_size fakeram7_256x256] stage_width stage_height
set m4_pitch    [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set pairs_width [expr {4 * $stage_width + 2 * $channel_width}]
set x [expr {$core_left + round(($core_width - $pairs_width) / 2 / 0.054) * 0.054}]
set y [expr {floor(($core_top - $stage_height) / $m4_pitch) * $m4_pitch}]
foreach bank {bank0 bank1} {
  set x [place_pair [find_macro fakeram7_256x256 *${bank}_low*] \
                    [find_macro fakeram7_256x256 *${bank}_high*] $x $y $stage_width]
}

# Header store, south edge from the west corner
lassign [master_size fakeram7_64x256] header_width header_height
set x $core_left
foreach {west east} {0 1 2 3} {
  set x [place_pair [find_macro fakeram7_64x256 *part${west}*] \
                    [find_macro fakeram7_64x256 *part${east}*] $x $core_bottom $header_width]
}

# SA key and counter tables, south edge, centred in the room east of the
# header store
lassign [master_size fakeram_256x64] table_width table_height
set room [expr {$core_right - $x - 2 * $table_width - $channel_width}]
set x [expr {$x + round($room / 2 / 0.054) * 0.054}]
place_pair [find_macro fakeram_256x64 *key_table*] \
           [find_macro fakeram_256x64 *counter_table*] $x $core_bottom $table_width

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels between the macros of a pair are kept free of logic during
# global placement, so that the pin escapes and the hold buffers placed
# later have room. The blockages are soft, so repair may still use them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set left   [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  create_blockage -soft -region [list $left $bottom [expr {$left + $channel_width}] $top]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut by the halo around every macro. The tap cell is also the end
# cap, so even a short row beside a macro is tapped at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed again after the first global placement, from cell positions.
place_block_pins -random

write_db $build_dir/floorplan.odb
