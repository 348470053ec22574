# ----------------------------------------------------------------------------
# slvt.tcl
# Share of SLVT cells among standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check slvt

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Percent of standard cells, counted by instance
set slvt_limit [setting SLVT_LIMIT 28.0]
set database   [setting DB $tso_root/build/tso/final.odb]

# ----------------------------------------------------------------------------
# Count by threshold flavour
# ----------------------------------------------------------------------------

# Fillers and decaps come in all three flavours, so they are left out
# with the taps.
set block [open_block $database]
set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
set left_out {}
set masters  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![is_standard_cell $master]} {
    dict incr left_out [$master getType]
    continue
  }
  set name [$master getName]
  switch -glob -- $name {
    *_SL    { set flavour SLVT; dict incr masters $name }
    *_L     { set flavour LVT }
    *_R     { set flavour RVT }
    default { set flavour other }
  }
  dict incr flavours $flavour
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {!$cells} { verdict 0 "no standard cells in $database" }
set share [expr {100.0 * [dict get $flavours SLVT] / $cells}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Database         $database"
report [format "Standard cells   %d" $cells]
dict for {flavour count} $flavours {
  report [format "  %-14s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {type count} $left_out {
  report [format "Left out         %d %s" $count $type]
}
report "Most used SLVT masters"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $masters]
foreach {name count} [lrange $ranked 0 19] {
  report [format "  %-28s %6d" $name $count]
}

verdict [expr {$share <= $slvt_limit}] [format "SLVT %.2f%% of %d cells, limit %.1f%%" $share $cells $slvt_limit]
