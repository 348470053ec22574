# ----------------------------------------------------------------------------
# timing_model.tcl
# Liberty timing model of a routed database at one corner
# ----------------------------------------------------------------------------

set corner  $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set work_dir $out_dir/work

# One corner in the session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set ::tso_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(VIEWS_DB)

# Parasitics
sta::redirect_string_begin
set failed [catch {read_spef -corner $corner $::env(VIEWS_SPEF)} message]
set messages [sta::redirect_string_end]
if {$failed || [regexp -line {^.*(not found|[Ee]rror).*$} $messages line]} {
  error "SPEF $::env(VIEWS_SPEF): [expr {$failed ? $message : $line}]"
}

# Constraints without driving cells
# write_timing_model adds the clock port's driving cell into every arc, which
# would give the top more hold than flat timing does. The functional SDC is
# therefore read with its set_driving_cell lines left out.
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {!$dropped} { error "$::env(VIEWS_SDC) has no set_driving_cell line to leave out" }
if {[lsearch -regexp $kept {^\s*source\s+[^/]}] >= 0} { error "$::env(VIEWS_SDC) still sources a project file" }
puts "timing model: $dropped set_driving_cell lines left out of [file tail $::env(VIEWS_SDC)]"
set model_sdc $work_dir/func_model_$corner.sdc
set sink [open $model_sdc w]
puts -nonewline $sink [join $kept "\n"]
close $sink

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Model
write_timing_model -library_name tso_$corner -cell_name tso $out_dir/tso_$corner.lib
