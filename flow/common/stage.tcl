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

# Every stage from global placement on counts the spares before it writes.
proc save_stage {stage} {
  if {$stage ni {1_floorplan 2_power}} {
    set spares [spare_check $stage]
  }
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  if {$stage eq "final"} {
    spare_table $spares $::results/spares.tsv
  }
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
  read_stage_parasitics $stage
}

proc read_stage_parasitics {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/$stage.spef
  }
}

# OUTPUT BUDGETS
# The router's timer checks an output's setup against the early arrival at its reference
# register, sign-off against the late one, about 50 ps later on the engine's tree at SS.
# Each maximum output delay is therefore lowered by its reference register's spread at the
# slow corner, after the constraints are read again so that the register is chosen on the
# parasitics at hand. A level may raise them again by a guard for each clock
# (output_guards), which the flow then must meet beyond sign-off, and lower its minimum
# input delays by a hold guard (input_hold_guards).
set output_guards [dict create]
set input_hold_guards [dict create]
proc align_output_budgets {parasitics} {
  read_constraints
  set_propagated_clock [all_clocks]
  set corner [lindex $::corners 0]
  set written $::results/output_budgets.sdc
  write_sdc -no_timestamp $written
  set spreads [dict create]
  set counts [dict create]
  set source [open $written]
  while {[gets $source line] >= 0} {
    if {[string match "set_input_delay *-min *-reference_pin *" $line] && [dict size $::input_hold_guards]} {
      if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
          $line -> value clock pin port]} {
        close $source
        error "input budgets: cannot read '$line'"
      }
      if {[dict exists $::input_hold_guards $clock]} {
        set_input_delay [expr {$value - [dict get $::input_hold_guards $clock]}] -clock [get_clocks $clock] -min \
          -reference_pin [get_pins $pin] [get_ports $port]
      }
      continue
    }
    if {![string match "set_output_delay *-reference_pin *" $line]} {
      continue
    }
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
        $line -> value clock side pin port]} {
      close $source
      error "output budgets: cannot read '$line'"
    }
    if {$side ne "max"} {
      continue
    }
    if {![dict exists $spreads $pin]} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        close $source
        error "output budgets: no rising $clock arrival at $pin"
      }
      dict set spreads $pin [expr {$late - $early}]
    }
    set guard [expr {[dict exists $::output_guards $clock] ? [dict get $::output_guards $clock] : 0}]
    set_output_delay [expr {$value - [dict get $spreads $pin] + $guard}] -clock [get_clocks $clock] -max \
      -reference_pin [get_pins $pin] [get_ports $port]
    dict incr counts $pin
  }
  close $source
  dict for {pin spread} $spreads {
    puts [format "output budgets: %d against %s, its spread %.1f ps at %s, guards %s" [dict get $counts $pin] $pin $spread \
      $corner $::output_guards]
  }
  uplevel #0 $parasitics
}
