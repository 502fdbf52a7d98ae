set mode $::env(MODE)
set corner $::env(CORNER)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_spef $::env(ENGINE_SPEF)
set sdc $::env(SDC)
set report $::env(REPORT)
set top peacock_engine
set tile_module peacock_tile
set path_count 10

proc fail {message} {
  puts "FAIL flat_timing $::mode $::corner: $message"
  if {[info exists ::report_file]} {
    puts $::report_file "FAIL flat_timing $::mode $::corner: $message"
    close $::report_file
  }
  exit 1
}

proc step {label script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$label: $message"
  }
}

foreach file [list $tile_netlist $tile_spef $engine_netlist $engine_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir [file dirname $report]
set report_file [open $report w]

# LIBRARIES
# One corner a session, so the fast corner never takes the slow clock-to-output. The SRAMs
# have a typical view only, which the SDC derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
step libraries {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
  }
  foreach sram {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
  }
}

# NETLISTS
# No LEF is read, so the design links from Liberty and keeps the tile as a module. Fill and
# tap cells have no Liberty and become empty boxes, which is checked below.
step netlists {
  read_verilog $tile_netlist
  read_verilog $engine_netlist
  if {![link_design $top]} {
    error "link of $top failed"
  }
}

set physical_pattern {^(FILLER|TAPCELL|DECAP)}
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_module} {
    lappend copies [get_full_name $cell]
  }
}
set unlinked {}
dict for {name count} $references {
  if {$name eq $tile_module || [regexp $physical_pattern $name]} continue
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend unlinked "$name ($count)"
  }
}
if {[llength $unlinked]} {
  fail "cells without a library view: [join $unlinked {, }]"
}
if {![llength $copies]} {
  fail "no instance of $tile_module in $top"
}
set tile_cells [llength [get_cells [lindex $copies 0]/*]]
if {$tile_cells == 0} {
  fail "$tile_module is empty, so it was linked as a box"
}

# PARASITICS
# The tile's copies, mirrored ones included, share one extraction. A list in TILE_COPIES
# reads a part of them only.
set spef_copies [expr {[info exists ::env(TILE_COPIES)] ? $::env(TILE_COPIES) : $copies}]
step "engine parasitics" {
  read_spef $engine_spef
}
foreach copy $spef_copies {
  step "parasitics of $copy" {
    read_spef -path $copy $tile_spef
  }
}

# A driver with no load has no net in the SPEF, so only unannotated drivers of loaded nets fail.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}
set loaded {}
set floating 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$pins > 1} {
    lappend loaded $name
  } else {
    incr floating
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
step constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OUTPUT BUDGETS
# The timer counts an output's setup budget from the early clock arrival at its reference
# register, where sign-off counts it from the late arrival, about 50 ps later at SS. Each
# maximum output delay against a reference register is lowered by that register's spread,
# as the layout stages do, so that both count the same budget from the same arrival.
set budgets [file rootname $report]_budgets.sdc
write_sdc -no_timestamp $budgets
set spreads [dict create]
set source [open $budgets]
while {[gets $source line] >= 0} {
  if {![string match "set_output_delay *-reference_pin *" $line]} {
    continue
  }
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> value clock side pin port]} {
    fail "output budgets: cannot read '$line'"
  }
  if {$side ne "max"} {
    continue
  }
  if {![dict exists $spreads $pin]} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "output budgets: no rising $clock arrival at $pin"
    }
    dict set spreads $pin [expr {$late - $early}]
  }
  set_output_delay [expr {$value - [dict get $spreads $pin]}] -clock [get_clocks $clock] -max \
    -reference_pin [get_pins $pin] [get_ports $port]
}
close $source
if {![dict size $spreads]} {
  fail "output budgets: no output delay against a reference register"
}
dict for {pin spread} $spreads {
  puts $report_file [format "Output budgets against %s lowered by its spread, %.1f ps" $pin $spread]
}

# RESULTS
proc field {value} {
  format %.2f $value
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

puts $report_file "Flat timing of $top, mode $mode, corner $corner"
puts $report_file ""
puts $report_file "Netlists: $engine_netlist, $tile_netlist"
puts $report_file "Parasitics: $engine_spef; $tile_spef at [join $spef_copies {, }]"
puts $report_file "Constraints: $sdc"
puts $report_file "Copies of $tile_module: [llength $copies], each of $tile_cells cells"
puts $report_file "Unannotated drivers: $unannotated ($floating without load), partially unannotated: $partial"
puts $report_file ""
puts $report_file [format "%-6s %10s %10s %10s" check wns tns endpoints]
puts $report_file [format "%-6s %10s %10s %10d" setup [field $setup_wns] [field $setup_tns] $setup_count]
puts $report_file [format "%-6s %10s %10s %10d" hold [field $hold_wns] [field $hold_tns] $hold_count]

# WORST PATHS
# Each path group gives its own worst paths, so the ten worst over all groups are taken
# from the sorted list.
foreach {kind delay} {setup max hold min} {
  puts $report_file "\n[string toupper $kind] PATHS"
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
  puts $report_file [format "%10s  %-60s %s" slack startpoint endpoint]
  foreach end $ends {
    puts $report_file [format "%10s  %-60s %s" [field [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  flush $report_file
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    with_output_to_variable text {
      report_checks -path_delay $delay -from $startpoint -to $endpoint -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 2
    }
    puts $report_file $text
  }
}

# WORST INSIDE EACH COPY
set copy_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> copy] && $copy in $copies} {
    dict lappend copy_pins $copy $pin
  }
}
puts $report_file "\nWORST ENDPOINT INSIDE EACH COPY"
puts $report_file [format "%-8s %10s %10s  %s" copy setup hold "hold endpoint"]
foreach copy $copies {
  if {![dict exists $copy_pins $copy]} {
    fail "no register inside $copy"
  }
  set slacks {}
  set endpoint ""
  foreach delay {max min} {
    set end [lindex [find_timing_paths -path_delay $delay -to [dict get $copy_pins $copy] -group_path_count 1] 0]
    if {$end eq ""} {
      lappend slacks none
    } else {
      lappend slacks [field [get_property $end slack]]
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  puts $report_file [format "%-8s %10s %10s  %s" $copy {*}$slacks $endpoint]
}

# ENDPOINT LIST
# With ENDPOINTS set, every setup endpoint under ENDPOINT_SLACK_MAX ps (default 40) is
# written with its startpoint, for flow/checks/path_classes.py to sort into classes.
if {[info exists ::env(ENDPOINTS)]} {
  set slack_max [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 40}]
  set list_file [open $::env(ENDPOINTS) w]
  puts $list_file "slack\tstartpoint\tendpoint"
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $slack_max -sort_by_slack] {
    puts $list_file [format "%.2f\t%s\t%s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $list_file
}

# SUMMARY
set figures "setup_wns=[field $setup_wns] setup_tns=[field $setup_tns] setup_endpoints=$setup_count\
 hold_wns=[field $hold_wns] hold_tns=[field $hold_tns] hold_endpoints=$hold_count"
set problems {}
if {[llength $loaded]} {
  lappend problems "[llength $loaded] unannotated drivers of loaded nets (first [lindex $loaded 0])"
}
if {$partial > 0} {
  lappend problems "$partial partially unannotated drivers"
}
if {$setup_wns < 0} {
  lappend problems "negative setup slack"
}
if {$hold_wns < 0} {
  lappend problems "negative hold slack"
}
if {[llength $problems]} {
  fail "[join $problems {, }]; $figures"
}
puts $report_file "\nPASS flat_timing $mode $corner: $figures"
close $report_file
puts "PASS flat_timing $mode $corner: $figures"
