# ----------------------------------------------------------------------------
# eco_report.tcl
# Timing of the routed ECO with extracted parasitics
# ----------------------------------------------------------------------------

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl

# The constraints follow the extraction, and the parasitics them, as in the
# ECO (eco.tcl), so that the port budgets count from the register at the
# mean arrival with the extracted wires.
extract_routed $build_dir/eco_after.spef
read_mode $sdc_func
foreach corner $::tso_corners { read_spef -corner $corner $build_dir/eco_after.spef }
report_eco "after, func"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

read_mode $sdc_shift
report_eco "after, shift"
