source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) setup.tcl]
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [spare_check final]

# LOGIC CELL
# The own cell nearest the core's centre whose output drives a plain signal net, or the
# cell named in TRIAL_CELL. Every trial input joins that net as an extra load.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set chosen {}
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst] || [$inst isDoNotTouch]} {
    continue
  }
  if {[info exists ::env(TRIAL_CELL)] && [$inst getName] ne $::env(TRIAL_CELL)} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} {
    continue
  }
  lassign [spare_centre $inst] x y
  set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$chosen eq "" || $gap < [lindex $chosen 0]} {
    set chosen [list $gap $inst $net $x $y]
  }
}
if {$chosen eq ""} {
  error "spare trial: no logic cell to take spares to"
}
lassign $chosen - logic_cell signal_net logic_x logic_y
puts [format "spare trial: %s (%s) at (%.2f, %.2f) um, output net %s" [$logic_cell getName] \
  [[$logic_cell getMaster] getName] [expr {double($logic_x) / $dbu}] [expr {double($logic_y) / $dbu}] [$signal_net getName]]

# NEAREST SPARES
# Tie cells have no input, so every other kind takes part.
set nearest [dict create]
foreach cell $spares {
  lassign $cell name master x y cluster
  if {[string match TIE* $master]} {
    continue
  }
  set gap [expr {abs($x - $logic_x) + abs($y - $logic_y)}]
  if {![dict exists $nearest $master] || $gap < [lindex [dict get $nearest $master] 0]} {
    dict set nearest $master [list $gap $name $cluster]
  }
}

# ROUTING RULES
# The router reworks the long nets of the placement's layer rule on every call, so the
# rule is dropped and only the trial's nets are routed again.
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
set_net_routing -reset [get_nets $signal_nets]

# REWIRE
# The wires of every touched net are removed, and the router draws them again.
global_route -start_incremental
set touched [dict create [$signal_net getName] $signal_net]
set trials {}
dict for {master entry} $nearest {
  lassign $entry gap name cluster
  set spare [spare_take $name]
  set tie_net [$block findNet spare_${cluster}_low]
  set input [$spare findITerm [expr {[$spare findITerm D] ne "NULL" ? "D" : "A"}]]
  if {$input eq "NULL"} {
    set input [$spare findITerm A1]
  }
  $input disconnect
  $input connect $signal_net
  dict set touched [$tie_net getName] $tie_net
  lappend trials [list $name $master [[$input getMTerm] getName] [expr {double($gap) / $dbu}]]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $trial_dir/spare_trial_drc.rpt
spare_hold

write_db $trial_dir/spare_trial.odb
write_def $trial_dir/spare_trial.def

# VERDICT
# Each touched net must carry a wire and be named in no violation of the router's report.
set violations [dict create]
set total 0
set source [open $trial_dir/spare_trial_drc.rpt]
while {[gets $source line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr total
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
    foreach name $names {
      set name [string map {net: {}} $name]
      dict incr violations $name
    }
  }
}
close $source

set report [open $trial_dir/spare_trial.rpt w]
puts $report [format "logic cell %s, net %s, %d violations in the router's report" \
  [$logic_cell getName] [$signal_net getName] $total]
puts $report [format "%-28s %-22s %-4s %8s  %s" spare master pin um result]
set failed 0
foreach trial $trials {
  lassign $trial name master pin gap
  set problems {}
  foreach net [list $signal_net [$block findNet spare_[lindex [dict get $nearest $master] 2]_low]] {
    if {[$net getWire] eq "NULL"} {
      lappend problems "[$net getName] has no wire"
    }
    if {[dict exists $violations [$net getName]]} {
      lappend problems "[$net getName] in [dict get $violations [$net getName]] violations"
    }
  }
  set result [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "routed clean"}]
  incr failed [expr {[llength $problems] > 0}]
  puts $report [format "%-28s %-22s %-4s %8.1f  %s" $name $master $pin $gap $result]
}

# The count must pass over the spares taken and find the rest as built.
if {[catch {spare_check spare_trial} message]} {
  puts $report "FAIL $message"
  incr failed
} elseif {[llength [spare_used]] != [llength $trials]} {
  puts $report "FAIL [llength [spare_used]] spares listed as taken, not [llength $trials]"
  incr failed
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict spare_trial: [expr {[llength $trials] - $failed}] of [llength $trials] kinds routed clean"
close $report
puts "$verdict spare_trial: [llength $trials] kinds, report $trial_dir/spare_trial.rpt"
if {$failed} {
  exit 1
}
