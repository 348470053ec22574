# ----------------------------------------------------------------------------
# finish.tcl
# Final database, netlist and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# FINISH_INPUT names the last routed stage in the build folder (TSO_BUILD):
# A0's swap stage unless set (B0 sets its own).
read_db $build_dir/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco_swap.odb"}]
set block [ord::get_db_block]

check_placement -verbose

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    error "finish: supply $net is not connected: $message"
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
# Fillers, decaps and taps have no Liberty view, so they are named by master.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v
