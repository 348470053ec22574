# ----------------------------------------------------------------------------
# eco.tcl
# Cells changed and moved by an ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
start_check eco

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Changed cells are counted against the start's logic instances, taps,
# fillers and decaps left out.
set change_limit [setting ECO_LIMIT 4.0]
set move_limit   [setting ECO_MOVE 2.0]
set start_path   [setting START_DB $tso_root/build/tso/final.odb]
set database     [setting DB $tso_root/build/tso_b0/final.odb]

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------

proc logic_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set start_block [open_block $start_path]
set final_block [open_block $database]
set dbu   [$start_block getDbUnitsPerMicron]
set start [logic_cells $start_block]
set final [logic_cells $final_block]
if {![dict size $start]} { verdict 0 "no logic cells in $start_path" }

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added   0
set removed {}
set resized 0
set moved   0
set changed 0
set largest [list 0.0 ""]
set masters [dict create]
dict for {name row} $start {
  if {![dict exists $final $name]} {
    lappend removed $name
    continue
  }
  lassign $row master x y orient
  lassign [dict get $final $name] final_master final_x final_y final_orient
  set is_resized [expr {$master ne $final_master}]
  set distance [expr {(abs($final_x - $x) + abs($final_y - $y)) / double($dbu)}]
  set is_moved [expr {$distance > 0 || $orient ne $final_orient}]
  if {$is_resized} { incr resized; dict incr masters "$master -> $final_master" }
  if {$is_moved} { incr moved }
  if {$is_resized || $is_moved} { incr changed }
  if {$distance > [lindex $largest 0]} { set largest [list $distance $name] }
}
set new_masters [dict create]
dict for {name row} $final {
  if {[dict exists $start $name]} continue
  incr added
  dict incr new_masters [lindex $row 0]
}
incr changed $added
set share [expr {100.0 * $changed / [dict size $start]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Start            $start_path"
report "Final            $database"
report ""
report "Logic cells, taps, fillers and decaps left out"
report [format "%-28s %8d" "start" [dict size $start]]
report [format "%-28s %8d" "final" [dict size $final]]
report [format "%-28s %8d" "added" $added]
report [format "%-28s %8d" "resized" $resized]
report [format "%-28s %8d" "moved" $moved]
report [format "%-28s %8d" "removed" [llength $removed]]
report [format "%-28s %8d  %.2f%% of start, limit %.1f%%" "added, resized or moved" $changed $share $change_limit]
report [format "%-28s %8.3f um  %s" "largest move" {*}$largest]
report ""
report "Added cells by master"
foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $new_masters] {
  report [format "  %-34s %6d" $name $count]
}
report "Resizes"
foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $masters] 0 39] {
  report [format "  %-60s %6d" $name $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
if {$share > $change_limit} {
  lappend misses [format "%d cells changed, %.2f%% of %d, over the limit of %.1f%%" $changed $share [dict size $start] $change_limit]
}
if {[lindex $largest 0] > $move_limit} {
  lappend misses [format "%s moved %.3f um, over the limit of %.1f um" [lindex $largest 1] [lindex $largest 0] $move_limit]
}
if {[llength $removed]} {
  lappend misses "[llength $removed] start cells removed: [lrange $removed 0 4]"
}
set summary [format "%d added, %d resized, %d moved, %.2f%% of %d, largest move %.3f um" \
  $added $resized $moved $share [dict size $start] [lindex $largest 0]]
if {[llength $misses]} {
  verdict 0 "[join $misses ", "] ($summary)"
}
verdict 1 $summary
