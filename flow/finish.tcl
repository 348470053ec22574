# ----------------------------------------------------------------------------
# finish.tcl
# Final database, netlist and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/route.odb
set block [ord::get_db_block]

check_placement -verbose

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    error "finish: supply $net is not connected: $message"
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $build_dir/final.v
