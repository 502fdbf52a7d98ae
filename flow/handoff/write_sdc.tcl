set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_db $::env(DESIGN_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# REFERENCE PINS
# The flow's SDC counts port budgets from the register nearest the mean clock arrival,
# which the sign-off helper finds in the layout. Here it is found once, with every corner
# loaded, and written into the hand-off SDC as a reference pin. The functional SDC decides,
# because with the kit's clock-gate view a held scan_en stops the clock at every gate, and
# the tree is the same in both modes.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set source_text [read [set handle [open $::env(FUNC_SDC)]]]
close $handle
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $source_text] {set clock}]]
if {![llength $clocks]} {
  error "no at_mean_arrival in $::env(FUNC_SDC)"
}

set references [dict create]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $clock: the clock has no propagated arrival"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  dict set references $clock $name
  foreach corner $corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
      error "no rising $clock arrival at $name in $corner"
    }
    set mean [mean_clock_arrival $clock $corner]
    puts [format "reference %s %s: %s at %.2f ps, mean %.2f ps, off by %.2f ps" \
      $clock $corner $name [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
  }
}

# HAND-OFF SDC
# Each mode's SDC is copied line by line, with the helper's source line and calls replaced.
foreach {mode flow_sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  set handle [open $flow_sdc]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set output [open $::env(OUT_DIR)/peacock_${level}_$mode.sdc w]
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      puts $output "# Budgets count from the clock arrival at the register nearest the mean"
      puts $output "# arrival of its clock at SS, TT and FF in the final layout."
      continue
    }
    foreach clock $clocks {
      set reference [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock [dict get $references $clock]]
      set line [string map [list "\[at_mean_arrival $clock\]" $reference] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      error "$flow_sdc: cannot stand alone: $line"
    }
    puts $output $line
  }
  close $output
  puts "wrote $::env(OUT_DIR)/peacock_${level}_$mode.sdc"
}
