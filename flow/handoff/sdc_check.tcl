set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set top peacock_$level
set report $::env(REPORT)

proc fail {message} {
  puts "FAIL sdc_check $::level $::mode $::corner: $message"
  exit 1
}

set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$level eq "engine"} {
  lappend inputs $::env(TILE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The SDC must stand alone, so nothing of the sign-off installation or of the flow's
# environment may be in reach.
set sdc_text [read [set handle [open $::env(SDC)]]]
close $handle
foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival {(?n)^\s*source\s} {::env\(\w+\)}} {
  if {[regexp $pattern $sdc_text match]} {
    fail "the SDC still uses '[string trim $match]'"
  }
}

# LIBRARIES
# SEQ_LIB_DIR holds copies of the kit's sequential views whose clock-gate arcs have no
# 'when' condition. The kit's own ICG view turns its clock arc off while SE is held at 1,
# so shift mode would leave every gated register unclocked.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(SEQ_LIB_DIR)
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $seq_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
}
if {$level eq "engine"} {
  foreach sram {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
  }
  read_liberty $::env(TILE_LIB)
}

# DESIGN
read_verilog $::env(NETLIST)
if {![link_design $top]} {
  fail "link of $top failed"
}
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]

# RESULTS
set setup [expr {[worst_slack -max] * 1.0}]
set hold [expr {[worst_slack -min] * 1.0}]
set file [open $report w]
puts $file [format "sdc_check %s %s %s setup_ps=%.3f hold_ps=%.3f" $level $mode $corner $setup $hold]
foreach {delay label} {max setup min hold} {
  puts $file "\n[string toupper $label] PATH"
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded -digits 3]
  if {![string match "*Startpoint:*" $text]} {
    fail "no worst $label path in the report"
  }
  puts $file $text
}
close $file
puts [format "sdc_check %s %s %s setup_ps=%.3f hold_ps=%.3f" $level $mode $corner $setup $hold]
