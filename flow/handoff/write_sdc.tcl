set level $::env(LEVEL)
set corner $::env(CORNER)
set tag [string toupper $corner]
set kit_dir $::env(FLOW_HOME)/platforms/asap7

# DESIGN
# One corner alone is loaded, as in sign-off's session for that corner, because with
# several loaded the helper picks the register that is nearest the mean at all of them.
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# REFERENCE PINS
# The flow's SDC counts port budgets from the register nearest the mean clock arrival,
# which the sign-off helper finds in the layout. The functional SDC decides, because
# with the kit's clock-gate view a held scan_en stops the clock at every gate, and the
# tree is the same in both modes.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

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
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    error "no rising $clock arrival at $name in $corner"
  }
  set mean [mean_clock_arrival $clock]
  puts [format "reference %s %s: %s early %.2f late %.2f ps, midway %.2f ps, mean %.2f ps, off by %.2f ps" \
    $clock $corner $name $early $late [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
}

# HAND-OFF SDC
# Each mode's SDC is copied line by line, with the helper's source line and calls replaced.
# The functional SDC reads the grade's clk period from CLK_PERIOD_PS, so the variable, the
# check after it and the comments above it give way to the period of this grade.
set grade $::env(GRADE)
set period $::env(CLK_PERIOD_PS)
set period_line {(?n)^(#[^\n]*\n)*set clk_period \$::env\(CLK_PERIOD_PS\)\n(if \{\$clk_period [^\n]*\n[^\n]*\n\}\n)?}
set grade_text "# SPEED GRADE\n# The $grade grade, at a clk period of $period ps. The layout and every\n# other hand-off file serve both grades.\nset clk_period $period\n"
foreach {mode flow_sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  set handle [open $flow_sdc]
  set text [read -nonewline $handle]
  close $handle
  if {![regsub $period_line $text [string map {\\ \\\\ & \\&} $grade_text] text]} {
    if {$mode eq "func"} {
      error "$flow_sdc: no 'set clk_period \$::env(CLK_PERIOD_PS)' to write out"
    }
    set text "# SPEED GRADE\n# The $grade grade. Shift mode is the same in both grades.\n\n$text"
  }
  set path $::env(OUT_DIR)/$::env(SDC_NAME)_${mode}_$corner.sdc
  set output [open $path w]
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      puts $output "# Budgets count from the clock arrival at the register nearest the mean"
      puts $output "# arrival of its clock at $tag in the final layout, so this file serves $tag only."
      continue
    }
    foreach clock $clocks {
      set reference [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock [dict get $references $clock]]
      set line [string map [list "\[at_mean_arrival $clock\]" $reference] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|::env|CLK_PERIOD_PS} $line]} {
      error "$flow_sdc: cannot stand alone: $line"
    }
    puts $output $line
  }
  close $output
  puts "wrote $path"
}
