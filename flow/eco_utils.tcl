# ----------------------------------------------------------------------------
# eco_utils.tcl
# Extraction and reports of the timing ECO
# ----------------------------------------------------------------------------

# The same rules as sign-off's extraction, whose SPEF is one file for every
# corner. The technology LEF has no cut resistance, so the platform's
# figures from its RC settings (ohm per cut) are set on the layers first.
set eco_cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {spef} {
  global platform_dir eco_cut_resistance
  dict for {layer ohms} $eco_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::tso_corners { read_spef -corner $corner $spef }
}

proc report_eco {title} {
  puts "ECO $title:"
  tso_report_clock_latency
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
