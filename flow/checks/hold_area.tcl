# ----------------------------------------------------------------------------
# hold_area.tcl
# Area of hold-repair buffers against standard-cell area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check hold_area

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The specification's limit is for B0, and A0 is measured against it.
# repair_timing -hold names its buffers hold<N>.
set hold_limit   [setting HOLD_LIMIT 8.0]
set hold_pattern [setting HOLD_PATTERN hold*]
set database     [setting DB $tso_root/build/tso/final.odb]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set block [open_block $database]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {![string match $hold_pattern [$inst getName]]} continue

  # A name that matches on a cell other than a buffer means the pattern
  # has caught something that hold repair did not insert.
  set name [$master getName]
  if {![regexp {^(BUF|HB)} $name]} { lappend strangers "[$inst getName] ($name)" }
  set hold_area [expr {$hold_area + $area}]
  dict incr hold_masters $name
}

if {$cell_area == 0.0} { verdict 0 "no standard cells in $database" }
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set share [expr {100.0 * $hold_area / $cell_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Database         $database"
report [format "Standard cells   %.1f um2 (taps, fillers and decaps left out)" $cell_area]
report [format "Hold buffers     %d named %s, %.1f um2" $hold_count $hold_pattern $hold_area]
foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $hold_masters] {
  report [format "  %-28s %6d" $name $count]
}
if {!$hold_count} {
  report "No instance is named $hold_pattern, so the database has had no hold repair."
}

if {[llength $strangers]} {
  verdict 0 "[llength $strangers] instances named $hold_pattern are not buffers: [lrange $strangers 0 4]"
}
verdict [expr {$share < $hold_limit}] [format "hold buffers %.2f%% of cell area (%d, %.1f um2), limit %.1f%%" \
  $share $hold_count $hold_area $hold_limit]
