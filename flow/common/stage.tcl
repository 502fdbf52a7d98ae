set results $::env(RESULTS)
file mkdir $results

proc read_constraints {} {
  read_sdc $::env(SDC)
  set_kit_wire_rc
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  puts "saved $stage"
}

proc report_stage {stage} {
  set report $::results/$stage.rpt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -corner ff -group_path_count 2 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "report $report"
}

# Extraction reaches the timer through a SPEF, read for each corner.
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::results/$stage.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$stage.spef
  }
}
