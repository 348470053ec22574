# ----------------------------------------------------------------------------
# eco_extract.tcl
# Extraction of a routed database for the ECO, in a session of its own
# ----------------------------------------------------------------------------
#
# The extraction orders the database's wires in place, and the detailed
# router does not take such wires up, so the ECO reads this SPEF and never
# extracts in its own session. ECO_INPUT and ECO_SPEF name the database
# and the SPEF in the build folder (route.odb and eco_before.spef if unset).

set ::tso_corners {}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_utils.tcl

set input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route.odb"}]
set output [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "eco_before.spef"}]
read_db $build_dir/$input
extract_routed $build_dir/$output
