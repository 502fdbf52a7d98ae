set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed {}

proc verdict {name problems {note ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $note"
  } else {
    puts "FAIL $name: [llength $problems] problems, [join [lrange $problems 0 4] {; }]"
    foreach problem $problems {
      puts "  $name: $problem"
    }
    lappend ::failed $name
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc area_um2 {box} {
  return [expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu}]
}

# UTILIZATION
# The starting figure comes from the floorplan's DEF, because the placed database holds the
# repairs already: its cells (taps apart) and its macro and tile outlines over the core. It
# must lie within one point of the target, and the placed figure within the limit.
set utilization_band 0.01
set problems {}
set start_cells 0.0
set start_macros 0.0
set start_count 0
if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
  lappend problems "no floorplan DEF to read"
} else {
  set def [open $::env(FLOORPLAN_DEF)]
  set inside 0
  while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        lappend problems "floorplan cell master $name is unknown"
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match BLOCK* [$master getType]]} {
        set start_macros [expr {$start_macros + $area}]
      } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set start_cells [expr {$start_cells + $area}]
      }
      incr start_count
    }
  }
  close $def
  if {$start_count == 0} {
    lappend problems "no components in $::env(FLOORPLAN_DEF)"
  }
}
set start_utilization [expr {($start_cells + $start_macros) / [area_um2 $core]}]
if {$start_count > 0 && abs($start_utilization - $utilization_target) > $utilization_band + 1e-9} {
  lappend problems [format "starting %.1f%% is more than %.0f point off the target %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization_band}] [expr {100 * $utilization_target}]]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / [area_um2 $core]}]
if {$utilization > $utilization_limit} {
  lappend problems [format "placed %.1f%% over the limit %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
verdict utilization $problems [format "(starting %.1f%% against %.0f%%: cells %.0f um2, macros %.0f um2, core %.0f um2; placed %.1f%%)" \
  [expr {100 * $start_utilization}] [expr {100 * $utilization_target}] $start_cells $start_macros [area_um2 $core] \
  [expr {100 * $utilization}]]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set problems {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] within $macro_halo um of $name"
    }
  }
}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  foreach other $macros {
    lassign $other other_name u0 v0 u1 v1
    if {$name < $other_name && $x0 + $halo < $u1 - $halo && $x1 - $halo > $u0 + $halo \
        && $y0 + $halo < $v1 - $halo && $y1 - $halo > $v0 + $halo} {
      lappend problems "$name overlaps $other_name"
    }
  }
}
verdict keep_outs $problems "([llength $macros] macros, halo $macro_halo um)"

# CHANNELS
# A channel between two tiles of a row is plain when no macro stands in it,
# and its width is at most 10 um. The gap across the feeder column holds the
# landing banks, so it is not a plain channel.
set channel_limit 10.0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "peacock_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set problems {}
set plain 0
foreach tile $tiles {
  lassign $tile x0 y0 x1 y1 name
  set right {}
  foreach other $tiles {
    lassign $other u0 v0 u1 v1 other_name
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && ($right eq "" || $u0 < [lindex $right 0])} {
      set right $other
    }
  }
  if {$right eq ""} {
    continue
  }
  lassign $right u0 v0 u1 v1 right_name
  set crowded 0
  foreach macro $macros {
    lassign $macro macro_name m0 n0 m1 n1
    if {$m0 + $halo < $u0 && $m1 - $halo > $x1 && $n0 + $halo < $y1 && $n1 - $halo > $y0} {
      set crowded 1
    }
  }
  if {!$crowded} {
    incr plain
    set width [um [expr {$u0 - $x1}]]
    if {$width > $channel_limit} {
      lappend problems [format "channel %s to %s is %.2f um wide" $name $right_name $width]
    }
  }
}
if {[llength $tiles] > 0} {
  verdict channels $problems "($plain plain channels, at most $channel_limit um)"
}

# PIN SIDES
proc pin_side {box} {
  set sides {}
  if {[$box yMax] == [$::die yMax]} { lappend sides north }
  if {[$box yMin] == [$::die yMin]} { lappend sides south }
  if {[$box xMin] == [$::die xMin]} { lappend sides west }
  if {[$box xMax] == [$::die xMax]} { lappend sides east }
  return $sides
}

set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set rule ""
  foreach entry $pin_sides {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  lassign $rule pattern side span
  if {$span ne "" && [info commands $span] ne ""} {
    set span [$span]
  }
  set sides [pin_side $box]
  if {$side ni $sides} {
    lappend problems "$name on [expr {$sides eq {} ? {no edge} : $sides}], not $side"
  }
  if {$span ne ""} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$centre < [lindex $span 0] || $centre > [lindex $span 1]} {
      lappend problems "$name at x = [format %.2f $centre] um, outside $span"
    }
  }
  if {$name in $centred_pins} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    if {$offset > 1.0} {
      lappend problems "$name is [format %.2f $offset] um off the middle of its edge"
    }
  }
  incr checked
}
verdict pin_sides $problems "($checked pins)"

# MACRO ORIENTATION
set problems {}
foreach macro $macros {
  set name [lindex $macro 0]
  set inst [$block findInst $name]
  set expected ""
  foreach {pattern orient} $macro_orients {
    if {[string match $pattern $name]} {
      set expected $orient
      break
    }
  }
  if {$expected eq ""} {
    lappend problems "$name has no orientation rule"
  } elseif {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
}
verdict macro_orientation $problems "([llength $macros] macros)"

# SCAN CHAINS
proc scan_sinks {net {depth 0}} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block $inst $index]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [scan_sinks $output [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

set problems {}
set visited [dict create]
set chain_count 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set through {}
  while {$net ne "NULL" && $end eq ""} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    set blocks [lsearch -all -inline -index 0 $sinks block]
    if {[llength $flops] + [llength $blocks] > 1} {
      lappend problems "chain $index branches after $length flops"
      break
    } elseif {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      if {[dict exists $visited $last]} {
        lappend problems "chain $index meets [$last getName] twice"
        break
      }
      dict set visited $last $index
      incr length
      set clock [scan_clock_root [$last findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$last findITerm QN] getNet]
    } elseif {[llength $blocks] == 1} {
      # A hardened block's chain is checked with the block, so only its ends are followed.
      lassign [lindex $blocks 0] kind inst block_chain
      set output [$inst findITerm scan_out\[$block_chain\]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend problems "chain $index stops in [$inst getName]"
        break
      }
      lappend through [$inst getName]
      set net [$output getNet]
    } elseif {[llength $ports] > 0} {
      # A register that is also a functional output reaches that port too.
      set end [lindex $ports 0 1]
      foreach port $ports {
        if {[string match scan_out* [lindex $port 1]]} {
          set end [lindex $port 1]
        }
      }
    } else {
      break
    }
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at [expr {$end eq {} ? {nothing} : $end}] after $length flops"
  }
  if {$length > $scan_max_length} {
    lappend problems "chain $index has $length flops, over $scan_max_length"
  }
  if {[llength $clocks] > 1 || ([llength $clocks] == 0 && [llength $through] == 0)} {
    lappend problems "chain $index has clocks {$clocks}"
  }
  if {$last ne "" && $sync_first_stage ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend problems "chain $index ends on synchronizer stage [$last getName]"
  }
}
# Spare flip-flops stay off the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [[$inst getMaster] isSequential]
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $visited $inst]} {
      lappend problems "[$inst getName] is on no chain"
    }
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is not a scan flop"
  }
}
if {$chain_count == 0} {
  lappend problems "no scan_in ports"
}
verdict scan_chains $problems "($chain_count chains, $scan_flops flops, longest $longest, $spare_flops spare flops apart)"

# SCAN ENABLE
# The port drives one buffer, and no net of the tree behind it drives more than 64 pins.
set problems {}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  lappend problems "no scan_en port"
} else {
  set loads [[$enable_port getNet] getITerms]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend problems "scan_en drives [llength $loads] pins, not one buffer"
  }
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    dict set enable_nets [[$enable getNet] getName] [$enable getNet]
  }
}
set widest 0
foreach net [dict values $enable_nets] {
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set widest [expr {max($widest, $fanout)}]
  if {$fanout > 64} {
    lappend problems "[$net getName] drives $fanout pins"
  }
}
verdict scan_enable $problems "([dict size $enable_nets] leaf nets, widest $widest)"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  lappend problems "signal layers $signal_layers do not end at $top_layer"
}
if {[lindex [split $clock_layers -] end] ne $top_layer} {
  lappend problems "clock layers $clock_layers do not end at $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend problems "supply pin [$bterm getName] on [$layer getName], not $supply_pin_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {!$supply || [$layer getRoutingLevel] > [[$tech findLayer $supply_top_layer] getRoutingLevel]} {
        lappend problems "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers $problems "(signals to $top_layer, supply to $supply_top_layer)"

if {[llength $failed] > 0} {
  puts "layout check: [llength $failed] failed ($failed)"
  exit 1
}
puts "layout check: all passed"
