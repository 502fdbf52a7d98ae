source [file join [file dirname [info script]] setup.tcl]
read_def [file normalize $::env(DESIGN_DEF)]

# Wires and straps hide the cells at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$kind false]
}

# UNITS
# Highlight groups: adder tree, lane staging, ring master, round sequencer, weight
# broadcast, rest of the feeder, clock trunk and SRAM branches, job control.
set groups {
  0 {^u_adder_tree\.}
  1 {^u_feeder\.gen_stage}
  2 {^u_ring_master\.}
  3 {^u_round_sequencer\.}
  4 {^u_eq_broadcast\.}
  5 {^u_feeder\.(tdata|land|read|group|block|beats)}
  6 {^(clk_trunk|sram_clock)}
  7 {^u_job_control\.}
}
foreach {group pattern} $groups {
  select -type Inst -name $pattern -highlight $group
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution 0.3 {*}$options [file normalize $::env(PICTURE)]
