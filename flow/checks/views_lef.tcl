# ----------------------------------------------------------------------------
# views_lef.tcl
# Reads the abstract LEF back into OpenROAD
# ----------------------------------------------------------------------------

set views   $::env(VIEWS)
set out_dir $::env(CHECK_OUT)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/tso.lef

set master [[ord::get_db] findMaster tso]
if {$master eq "NULL"} { error "tso.lef holds no macro tso" }
if {[$master getType] ne "BLOCK"} { error "tso is of class [$master getType], not BLOCK" }
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Pins
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {![llength $layers]} { error "pin $name has no shape" }
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique $layers]
    if {$layers ne "M7"} { error "supply pin $name is on [join $layers {, }], not on M7 alone" }
    dict set supplies $name $type
  } else {
    lappend signals $name
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    error "no $type pin $name"
  }
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} { lappend blocked [[$box getTechLayer] getName] }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} { error "no obstruction on $layer" }
}

# Pin list and size for the other views
set sink [open $out_dir/lef_pins.txt w]
puts $sink [join [lsort $signals] "\n"]
close $sink
set sink [open $out_dir/lef_size.txt w]
puts $sink "$width $height"
close $sink

puts [format "read: macro tso %.3f x %.3f um, %d signal pins, VDD and VSS on M7, M1 to M7 blocked" \
  $width $height [llength $signals]]
