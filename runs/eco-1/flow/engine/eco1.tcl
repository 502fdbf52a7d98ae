source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(START_DB)
read_constraints
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# FLAG REGISTER
# Bit 95 of round_data has a flip-flop of its own whose D is a tie-low cell. Only its
# D net changes, so the stage stops if the netlist is not as read.
set flag [$block findInst {u_round_sequencer.round_data[95]$_DFF_P_}]
if {$flag eq "NULL"} {
  error "eco1: no flip-flop u_round_sequencer.round_data\[95\]"
}
set flag_d [$flag findITerm D]
set tie_net [$flag_d getNet]
set tie_iterms [$tie_net getITerms]
if {[llength $tie_iterms] != 2} {
  error "eco1: the flag's D net [$tie_net getName] has [llength $tie_iterms] pins, not a tie and the D"
}
set tie_cell {}
foreach iterm $tie_iterms {
  if {[$iterm getInst] ne $flag} {
    set tie_cell [$iterm getInst]
    set tie_iterm $iterm
  }
}
if {![string match TIELO* [[$tie_cell getMaster] getName]]} {
  error "eco1: the flag's D is driven by [[$tie_cell getMaster] getName], not a tie-low cell"
}
puts "eco1: flag [$flag getName] ([[$flag getMaster] getName]), D on [$tie_net getName] from [$tie_cell getName]"

# FINAL WORD
# final_word's flip-flop has only QN. Its fan-out is followed through buffers and
# inverters, and the flag takes the true copy with a pin nearest to its D.
set final_word [$block findInst {u_round_sequencer.final_word$_SDFFE_PP0P_}]
if {$final_word eq "NULL"} {
  error "eco1: no flip-flop u_round_sequencer.final_word"
}
set start_net [[$final_word findITerm QN] getNet]
set true_nets {}
set queue [list [list $start_net 1]]
set seen [dict create [$start_net getName] 1]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {!$inverted} {
    lappend true_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name]} {
      set flip 0
    } elseif {[string match INV* $name]} {
      set flip 1
    } else {
      continue
    }
    foreach output [output_iterms [$iterm getInst]] {
      set next [$output getNet]
      if {![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue [list $next [expr {$inverted ^ $flip}]]
      }
    }
  }
}
if {[llength $true_nets] == 0} {
  error "eco1: no true copy of final_word in its fan-out"
}
set flag_point [pin_point $flag_d]
set best_net {}
set best_distance {}
foreach net $true_nets {
  foreach iterm [$net getITerms] {
    set gap [distance [pin_point $iterm] $flag_point]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best_distance $gap
      set best_net $net
    }
  }
}
puts [format "eco1: %d true copies of final_word, the nearest %s at %.1f um from the flag" \
  [llength $true_nets] [$best_net getName] [expr {double($best_distance) / $dbu}]]

# ROUTING RULES
# The router reworks the long nets of the placement's layer rule on every call, seven of
# which miss it, and moves their neighbours. The ECO's wires are short, so the rule is
# dropped and no other net is routed again.
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
set_net_routing -reset [get_nets $signal_nets]

# REWIRE
# The tie cell stays in place on its net, now without a load, so that no cell, place or
# base layer changes.
global_route -start_incremental
odb::dbWire_destroy [$tie_net getWire]
odb::dbWire_destroy [$best_net getWire]
$flag_d disconnect
$flag_d connect $best_net
global_route -end_incremental
detailed_route -output_drc $results/eco1_drc.rpt
check_antennas
global_connect

save_stage final
write_verilog $results/final.v

# FINAL TIMING
extract_stage final
align_output_budgets {read_stage_parasitics final}
report_stage final
report_power -corner ss >> $results/final.rpt

# FLAG PATHS
set flag_d_pin [get_pins "[$flag getName]/D"]
report_checks -to $flag_d_pin -path_delay max -corner ss -format full_clock_expanded >> $results/final.rpt
report_checks -to $flag_d_pin -path_delay min -corner ff -format full_clock_expanded >> $results/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/final.rpt
