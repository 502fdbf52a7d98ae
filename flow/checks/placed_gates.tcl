set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failed {}

# Every problem gets a line of its own, up to a bound, so that the log stays readable.
proc verdict {name problems {note ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $note"
    return
  }
  foreach problem [lrange $problems 0 49] {
    puts "FAIL $name: $problem"
  }
  if {[llength $problems] > 50} {
    puts "FAIL $name: [expr {[llength $problems] - 50}] more problems"
  }
  lappend ::failed $name
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
  return "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) um"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] \
    && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

# CONSTRAINTS
# The set_dont_use patterns of cells with no timing view match no library cell by
# design, so their warnings in the flow's log are not counted against the SDC.
proc unmatched {lines} {
  set found {}
  foreach line $lines {
    if {![regexp {WARNING|ERROR|Warning|Error} $line]} {
      continue
    }
    if {[regexp {there is no library cell '([^']*)'} $line -> pattern] && $pattern in $::dont_use_cells} {
      continue
    }
    if {[regexp {ERROR|Error} $line] || [regexp -nocase {not found|is dropped|does nothing|matches nothing|names nothing|no (library )?(cell|pin|port|net|clock|object)s?\M|empty} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

set sdc_log ""
set problems {}
if {[catch {tee -variable sdc_log "read_sdc $::env(SDC)"} message]} {
  lappend problems "reading $::env(SDC) stopped: $message"
}
puts -nonewline $sdc_log
foreach line [unmatched [split $sdc_log \n]] {
  lappend problems "$::env(SDC): $line"
}

set flow_log $::env(FLOW_LOG)
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $::env(SDC)}]
if {![file readable $flow_log]} {
  lappend problems "no log $flow_log"
} else {
  set file [open $flow_log]
  set lines [split [read $file] \n]
  close $file
  if {[lsearch -glob $lines "read $flow_sdc *"] < 0} {
    lappend problems "$flow_log does not show $flow_sdc being read"
  }
  foreach line [unmatched $lines] {
    lappend problems "[file tail $flow_log]: $line"
  }
}
verdict constraints $problems "($::env(SDC) here, $flow_sdc in [file tail $flow_log])"

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
# A spare flip-flop's clock pin stands on its cluster's tie net until an ECO uses it, so
# those pins alone are taken out of the unclocked list.
set problems {}
set summary ""
set spare_clocks 0
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*?)\.?$} $line -> summary]} {
    lappend problems $summary
  } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
    # The timer's own messages while it builds the graph are not findings of the check.
    continue
  } elseif {$summary ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    if {[string match "*unclocked register*" $summary] && [regexp {^(spare_(x\d+y\d+)_\w+)/CLK$} $item -> spare cluster]} {
      set clock_net [[[ord::get_db_block] findInst $spare] findITerm CLK]
      if {[$clock_net getNet] ne "NULL" && [[$clock_net getNet] getName] eq "spare_${cluster}_low"} {
        incr spare_clocks
        continue
      }
    }
    lappend problems "$summary: $item"
  } elseif {[string trim $line] ne ""} {
    lappend problems "unparsed line: $line"
  }
}
set problems [lsearch -all -inline -not -exact $problems "There are $spare_clocks unclocked register/latch pins"]
verdict endpoints $problems "(check_setup: no unconstrained endpoints, unclocked registers or ports without delays; $spare_clocks tied spare clock pins)"

# MACROS
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus], not fixed"
  }
  if {![inside $box $core]} {
    lappend problems "$name at [box_text $box] lies outside the core [box_text $core]"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name at ([um $x], [um $y]) um is off the manufacturing grid"
  }
}
foreach macro $macros {
  foreach other $macros {
    if {[$macro getName] < [$other getName] && [overlaps [$macro getBBox] [$other getBBox]]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict macros $problems "([llength $macros] macros)"

# FIXED CELLS
# Global placement leaves the movable cells off the rows until legalization, so
# only the cells fixed in the floorplan (taps and slice registers) are held to the rows here.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set row_index [dict create]
foreach row $rows {
  dict lappend row_index [lindex $row 0] $row
}
set problems {}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  lappend fixed $inst
  set box [$inst getBBox]
  set placed 0
  if {[dict exists $row_index [$box yMin]]} {
    foreach row [dict get $row_index [$box yMin]] {
      lassign $row y x0 x1 site
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $site == 0} {
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    lappend problems "[$inst getName] at [box_text $box] is off the rows or sites"
  }
  foreach macro $macros {
    if {[overlaps $box [$macro getBBox]]} {
      lappend problems "[$inst getName] overlaps macro [$macro getName]"
    }
  }
}
# Fixed cells are sorted by x within each row, so an overlap is always with a neighbour.
set by_row [dict create]
foreach inst $fixed {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y cells} $by_row {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne "" && [lindex $cell 0] < [lindex $previous 1]} {
      lappend problems "[lindex $cell 2] overlaps [lindex $previous 2]"
    }
    if {$previous eq "" || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
verdict fixed_cells $problems "([llength $fixed] fixed cells)"

# PLACEMENT CHECK
# check_placement reports every movable cell before legalization, so only its
# faults on macros and fixed cells count. Its report file caps each category, which
# the two checks above make up for.
set report [file rootname $::env(DESIGN_DB)].placement.json
file delete $report
catch {check_placement -report_file_name $report}
set problems {}
if {[file readable $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  set held [dict create]
  foreach inst [concat $macros $fixed] {
    dict set held [$inst getName] 1
  }
  foreach {match category body} [regexp -all -inline {"(\w+)": \{"description": [^\[]*\[(.*?)\]\}} $text] {
    foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]*)"} $body] {
      if {[dict exists $held $name]} {
        lappend problems "$category: $name"
      }
    }
  }
}
verdict placement $problems "(check_placement on macros and fixed cells)"

# SUPPLIES
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid -net $net: $message"
  }
}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
if {$supply_pins == 0} {
  lappend problems "no supply pins found"
}
verdict supplies $problems "(VDD and VSS grids, $supply_pins supply pins)"

# VERDICT
if {[llength $failed]} {
  puts "FAIL placed_gates: $failed"
  exit 1
}
puts "PASS placed_gates"
