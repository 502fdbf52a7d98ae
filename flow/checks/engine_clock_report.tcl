source [file join [file dirname [file dirname [file normalize [info script]]]] engine setup.tcl]
set ::clock_tree_built 1
read_db $::env(DESIGN_DB)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[[$block findNet clk] getWire] ne "NULL"} {
  extract_stage engine_clock_report
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# TILE TREE
# The tile's Liberty gives the delay of its own tree as min and max clock tree paths. The
# least and the largest value of each table bound the tile's registers behind its pin.
proc tile_tree {corner} {
  set handle [open $::tile_views/peacock_tile_$corner.lib]
  set text [read $handle]
  close $handle
  set bounds {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $text -> values]} {
      error "clock report: no ${kind}_clock_tree_path in peacock_tile_$corner.lib"
    }
    set numbers [split $values ,]
    lappend bounds [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$numbers] : [tcl::mathfunc::max {*}$numbers]}]
  }
  return $bounds
}

# ARRIVALS
proc arrival {corner pin clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    error "clock report: no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# The larger of the rising and falling slews at a pin, in ps.
proc pin_slew {corner pin} {
  with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if {[llength $values] == 0} {
    error "clock report: no slew at [get_full_name $pin] in $corner"
  }
  set largest 0.0
  foreach {-> value} $values {
    set largest [expr {max($largest, $value)}]
  }
  return $largest
}

proc spread {corner pins clock} {
  set middles {}
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    lassign [arrival $corner $pin $clock] early late
    lappend middles [expr {($early + $late) / 2}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set least [tcl::mathfunc::min {*}$middles]
  set most [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [list $least $most $mean [expr {$most - $least}] $earliest $latest]
}

# SINKS
set registers [dict create clk {} ring_clk {}]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      dict lappend registers $clock $pin
    }
  }
}
set tile_pins [lmap tile {0 1 2 3 4 5 6 7} {get_pins u_tile$tile/clk}]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "peacock_tile"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# SRAM DRIVERS
# Each SRAM is held against the registers that drive its inputs. A register file is
# driven by its tile, whose registers stand behind the tile's clock pin.
proc sram_drivers {sram} {
  set inputs [get_pins -of_objects $sram -filter "direction==input"]
  set drivers {}
  set tiles {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    set instance [$start instance]
    set ref [get_property $instance ref_name]
    if {$ref eq "peacock_tile"} {
      lappend tiles [get_pins [get_full_name $instance]/clk]
    } elseif {[string match SDFH* $ref]} {
      lappend drivers [get_pins [get_full_name $instance]/CLK]
    }
  }
  return [list [lsort -unique $drivers] [lsort -unique $tiles]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "engine clock tree, $wires wires, arrivals in ps from the clock pins, derates included"
puts $report ""
set failed {}
foreach corner {ss ff} {
  lassign [tile_tree $corner] tile_least tile_most
  puts $report "corner $corner (tile tree $tile_least to $tile_most ps behind its pin)"
  puts $report [format "  %-26s %6s %9s %9s %9s %9s %9s %9s" group pins min max mean skew early late]
  set windows {}
  foreach {group pins clock} [list "clk registers" [dict get $registers clk] clk \
                                   "ring_clk registers" [dict get $registers ring_clk] ring_clk \
                                   "tile clock pins" $tile_pins clk \
                                   "SRAM clock pins" $sram_pins clk] {
    lassign [spread $corner $pins $clock] least most mean skew earliest latest
    puts $report [format "  %-26s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] \
      $least $most $mean $skew $earliest $latest]
    dict set windows $group [list $least $most]
  }
  lassign [dict get $windows "tile clock pins"] pin_least pin_most
  set tile_low [expr {$pin_least + $tile_least}]
  set tile_high [expr {$pin_most + $tile_most}]
  puts $report [format "  %-26s %6d %9.1f %9.1f" "tile registers" 8 $tile_low $tile_high]
  lassign [dict get $windows "clk registers"] engine_low engine_high
  set low [expr {min($engine_low, $tile_low)}]
  set high [expr {max($engine_high, $tile_high)}]
  puts $report [format "  clk registers with the tiles' own: %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
  if {$corner eq "ss"} {
    if {$high > $clock_insertion_limit} {
      lappend failed "$corner insertion [format %.1f $high] ps over $clock_insertion_limit"
    }
    if {$pin_least < $trunk_latency_min || $pin_most > $trunk_latency_max} {
      lappend failed [format "$corner trunk %.1f to %.1f ps outside %d to %d" $pin_least $pin_most \
        $trunk_latency_min $trunk_latency_max]
    }
  }
  if {$high - $low > $clock_skew_limit} {
    lappend failed "$corner skew [format %.1f [expr {$high - $low}]] ps over $clock_skew_limit"
  }

  puts $report ""
  puts $report [format "  %-22s %9s %9s %9s %9s" "SRAM clock pin" arrival drivers advance slew]
  set least_advance 1e9
  set worst_slew 0.0
  foreach pin $sram_pins {
    lassign [arrival $corner $pin clk] early late
    set sram_arrival [expr {($early + $late) / 2}]
    lassign [sram_drivers [$pin instance]] drivers tiles
    set starts {}
    foreach driver $drivers {
      lassign [arrival $corner $driver clk] early late
      lappend starts [expr {$early}]
    }
    foreach tile $tiles {
      lassign [arrival $corner $tile clk] early late
      lappend starts [expr {$early + $tile_least}]
    }
    if {[llength $starts] == 0} {
      lappend failed "[get_full_name $pin] has no driving register"
      continue
    }
    set first [tcl::mathfunc::min {*}$starts]
    set advance [expr {$first - $sram_arrival}]
    set least_advance [expr {min($least_advance, $advance)}]
    set slew [pin_slew $corner $pin]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $sram_clock_slew_limit} {
      lappend failed [format "$corner slew %.1f ps at [get_full_name $pin] over %d" $slew $sram_clock_slew_limit]
    }
    puts $report [format "  %-22s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $sram_arrival $first $advance $slew]
  }
  puts $report [format "  least SRAM advance at $corner: %.1f ps" $least_advance]
  puts $report [format "  largest SRAM clock-pin slew at $corner: %.1f ps (limit %d ps)" $worst_slew $sram_clock_slew_limit]
  if {$corner eq "ff" && $least_advance < $sram_advance_least} {
    lappend failed [format "ff SRAM advance %.1f ps under %d" $least_advance $sram_advance_least]
  }
  puts $report ""
}

puts $report "Latency is the midway of the early and late arrival. A driver's arrival is its earliest,"
puts $report "and a tile's registers are taken at the least delay of its own tree."
if {[llength $failed] == 0} {
  puts $report "PASS engine clock"
} else {
  foreach item $failed {
    puts $report "FAIL engine clock: $item"
  }
}
close $report
if {[llength $failed] > 0} {
  error "engine clock report: [llength $failed] failed"
}
