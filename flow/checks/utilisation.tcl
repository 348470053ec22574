# ----------------------------------------------------------------------------
# utilisation.tcl
# Core utilisation and aspect after the scan swap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check utilisation

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Percent of the core and width over height, each with its tolerance
set utilisation_target    [setting UTILISATION_TARGET 53.0]
set utilisation_tolerance [setting UTILISATION_TOLERANCE 1.0]
set aspect_target         [setting ASPECT_TARGET 1.3]
set aspect_tolerance      [setting ASPECT_TOLERANCE 0.01]
set database              [setting DB $tso_root/build/tso/scan.odb]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# The outline was sized on the cells after the scan swap, before taps,
# repair and the clock tree, so scan.odb is the database to measure.
set block [open_block $database]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set cell_count 0
set macro_area 0.0
set left_out   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_standard_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } else {
    dict incr left_out [$master getType]
  }
}

set core        [$block getCoreArea]
set width       [expr {double([$core dx]) / $dbu}]
set height      [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$width * $height}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {$width / $height}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Database         $database"
report [format "Core             %.3f x %.3f um, %.1f um2" $width $height $core_area]
report [format "Standard cells   %d, %.1f um2" $cell_count $cell_area]
report [format "Macros           %.1f um2" $macro_area]
dict for {type count} $left_out {
  report [format "Left out         %d %s" $count $type]
}
report [format "Utilisation      %.2f%% (target %.1f +/- %.1f)" $utilisation $utilisation_target $utilisation_tolerance]
report [format "Aspect           %.4f (target %.2f +/- %.2f)" $aspect $aspect_target $aspect_tolerance]

set misses {}
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
  lappend misses [format "utilisation %.2f%% is outside %.1f +/- %.1f" $utilisation $utilisation_target $utilisation_tolerance]
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend misses [format "aspect %.4f is outside %.2f +/- %.2f" $aspect $aspect_target $aspect_tolerance]
}
if {[llength $misses]} {
  verdict 0 [join $misses ", "]
}
verdict 1 [format "utilisation %.2f%%, aspect %.4f" $utilisation $aspect]
