set kind $::env(KIND)
set corner $::env(CORNER)
set work $::env(WORK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
}

# DESIGN
# The flat engine holds every copy of the tile as its netlist with the tile's parasitics.
# The view stands alone in a top with the engine's ports.
if {$kind eq "flat"} {
  foreach sram {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
  }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(ENGINE_NETLIST)
  link_design peacock_engine
  read_spef $::env(ENGINE_SPEF)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "peacock_tile"} {
      read_spef -path [get_full_name $cell] $::env(TILE_SPEF)
    }
  }
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design view_top
}

# CONSTRAINTS
# Both sides take the hand-off SDC with its budgets counted from the clock edge at the
# port, since a reference register inside the block is not in the view. The view keeps
# what names ports, clocks and the design, the derates on every cell among them, as a
# chip's SDC would. What names inner pins or the SRAMs is left out.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set lines {}
foreach line [split $text \n] {
  if {$kind eq "view" && [regexp {get_pins|get_lib_cells|set_max_delay|set_false_path|\$macros} $line]} {
    continue
  }
  lappend lines $line
}
set context $work/context_${kind}_$corner.sdc
set handle [open $context w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_sdc $context
set_propagated_clock [all_clocks]

# PORT SLACKS
# The worst slack of the paths through a port; an untimed port reads as infinite.
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

set report [open $::env(REPORT) w]
puts $report "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $report "[get_full_name $port]\t[get_property $port direction]\t[slack $port max]\t[slack $port min]"
}
close $report
puts "view_compare $kind $corner: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
