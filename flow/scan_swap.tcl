# ----------------------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for their SDFH scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold under the same name. Both have only QN, so the
# data path keeps its polarity and the chains invert from SI to QN.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { dict incr kept $master }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string first $pattern $name] >= 0} { set excluded 1 }
  }
  if {$excluded} {
    dict incr kept "$master (reset synchroniser)"
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan swap: kept $count $master"
}

# ----------------------------------------------------------------------------
# Utilisation after the swap
# ----------------------------------------------------------------------------

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "scan swap: cells %.1f um2, macros %.1f um2, core %.1f um2, utilisation %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/scan.odb
