# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set design [expr {[info exists ::env(TSO_CHECK_DESIGN)] ? $::env(TSO_CHECK_DESIGN) : "$build_dir/place.odb"}]
set swapped [expr {[info exists ::env(TSO_CHECK_SCAN)] ? $::env(TSO_CHECK_SCAN) : "$build_dir/scan.odb"}]
set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Utilisation after the scan swap
# ----------------------------------------------------------------------------

# Cells are counted before taps, repair and the clock tree, as the outline
# was sized.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $swapped
set dbu [[$scan_db getTech] getDbUnitsPerMicron]
set block [[$scan_db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]])} {
    set used [expr {$used + [area_of $inst]}]
  }
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
result [expr {abs($utilisation - $target_utilisation) <= 1.0}] utilisation \
  [format "%.2f%% against %.1f%%" $utilisation $target_utilisation]
odb::dbDatabase_destroy $scan_db

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

if {[string match *.def $design]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Outline
set width  [microns [$core dx]]
set height [microns [$core dy]]
result [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] outline \
  [format "core %.2f x %.2f um, settings %.2f x %.2f um" $width $height $core_width $core_height]
result [expr {abs($width / $height - $target_aspect) <= 0.01}] aspect [format "%.3f" [expr {$width / $height}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros"

# Every fakeram has its pins on its west edge, so a pair is a mirrored west
# macro whose pins face an unmirrored east one across the channel.
set paired 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {$inside && $status in {FIRM LOCKED COVER}}] placed "$name [$inst getOrient] $status"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      result 0 overlap "$name and [$other getName]"
    }
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"
        && [[$inst getMaster] getName] eq [[$other getMaster] getName]
        && [$other_box yMin] == [$box yMin]
        && abs([microns [expr {[$other_box xMin] - [$box xMax]}]] - $channel_width) < 0.01} {
      incr paired
    }
  }
}
result [expr {$paired == 5}] orientation "$paired of 5 pairs face each other (MY west, R0 east)"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set channels 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY" && [$area xMin] == [$box xMax] && [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]
        && abs([microns [$area getDX]] - $channel_width) < 0.01} {
      incr channels
    }
  }
}
result [expr {$channels == 5}] channel_keepouts "$channels of 5 channels"

set halo [expr {int($macro_halo * $dbu) - 1}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruding
    }
  }
}
result [expr {$intruding == 0}] macro_halos "$intruding rows inside a halo of $macro_halo um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set expected supply
  } elseif {[string match host_* $name]} {
    set expected west
  } elseif {[string match cipher_* $name]} {
    set expected east
  } else {
    set expected south
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high $name }
      switch $expected {
        west   { set ok [expr {[$box xMin] == [$die xMin]}] }
        east   { set ok [expr {[$box xMax] == [$die xMax]}] }
        south  { set ok [expr {[$box yMin] == [$die yMin]}] }
        supply { set ok [expr {[[$box getTechLayer] getName] eq "M7"}] }
      }
      if {!$ok} { lappend misplaced $name }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength [lsort -unique $misplaced]] misplaced [lrange [lsort -unique $misplaced] 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "" : [$wire getTechLayer]}]
      if {$layer ne "" && [$layer getRoutingLevel] > $top_layer} { lappend high [$net getName] }
    }
  }
}
result [expr {[llength $high] == 0 && $route_top_layer eq "M7"}] routing_layers \
  "[llength [lsort -unique $high]] nets or pins above M7, flow limit $route_top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan pins that a net reaches, through any buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The port that clocks a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set scan_enable [$block findNet scan_en]
set flops 0
set loose_enable 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  set enable [$inst findITerm SE]
  set enable_net [$enable getNet]
  while {$enable_net ne "NULL" && $enable_net ne $scan_enable} {
    set driver [$enable_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set enable_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$enable_net ne $scan_enable} { incr loose_enable }
}
result [expr {$loose_enable == 0}] scan_enable "$loose_enable of $flops SE pins not on scan_en"

set lengths [dict create core_clk {} cfg_clk {}]
set chained 0
set chain_count 0
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 scan_chain_$index "no scan_in\[$index\]"
    continue
  }
  set clocks {}
  set length 0
  set ended 0
  set net [$port getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [expr {[$load getName] eq "scan_out\[$index\]"}]
      break
    }
    set flop [$load getInst]
    lappend clocks [clock_port [$flop findITerm CLK]]
    incr length
    if {$length > 100000} break
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$ended && [llength $clocks] == 1 && $length > 0}]
  result $ok scan_chain_$index "$length flops, clock [join $clocks ,], [expr {$ended ? "ends on scan_out\[$index\]" : "broken"}]"
  if {$ok} {
    dict lappend lengths [lindex $clocks 0] $length
    incr chained $length
    incr chain_count
  }
}
result [expr {$chained == $flops}] scan_coverage "$chained of $flops scan flops in chains"

set core_lengths [dict get $lengths core_clk]
set cfg_lengths  [dict get $lengths cfg_clk]
result [expr {[llength $core_lengths] == $scan_core_chains && [llength $cfg_lengths] == $scan_cfg_chains}] scan_clocks \
  "[llength $core_lengths] chains on core_clk, [llength $cfg_lengths] on cfg_clk"
if {[llength $core_lengths]} {
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  result [expr {$longest <= 1.1 * $shortest}] scan_balance "core_clk chains $shortest to $longest flops"
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]

# ----------------------------------------------------------------------------
# Transition limits in the constraints
# ----------------------------------------------------------------------------

# OpenSTA keeps no -clock_path limit, so both values are read from the text.
proc sdc_transition {sdc pattern} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set value ""
  foreach line [split $text "\n"] {
    regexp "^\\s*set_max_transition\\s+(\\S+)\\s+$pattern" $line -> value
  }
  return $value
}

set sdc_checked [expr {[info exists ::env(TSO_CHECK_SDC)] ? $::env(TSO_CHECK_SDC) : [list $sdc_func $sdc_shift]}]
foreach sdc $sdc_checked {
  set design_limit [sdc_transition $sdc {\[current_design\]}]
  set clock_limit  [sdc_transition $sdc {-clock_path\s}]
  set ok [expr {[string is double -strict $design_limit] && [string is double -strict $clock_limit]}]
  if {$ok} {
    set ok [expr {$design_limit == $target_transition && $clock_limit == $target_clock_transition}]
  }
  result $ok transition_limits \
    "[file tail $sdc]: design $design_limit ps, clock paths $clock_limit ps, targets $target_transition and $target_clock_transition ps"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
