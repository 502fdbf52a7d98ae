source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
# The outline is fixed at the one of the RTL freeze. Utilization at the start counts the
# cells with their scan flops, before the tree and repair.
set die_width 81.054
set die_height 70.200
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_(.*)$} $name -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Every pin stands on the north edge on M5. From west to east: RF_A, ring and scan, lanes,
# clk at the middle, weight, commands, sums and RF_B, so each bus faces its neighbour in
# the engine.
set west_groups {op_* rst_n scan_* node_* rfa_*}
set east_groups {bc_* cmd_* sum_* rfb_*}
set track_pitch 0.048
set track_offset 0.012
set group_gap 4

proc pins_of {pattern} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
      lappend pins [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  set names {}
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lappend names [lindex $pin 2]
  }
  return $names
}

proc count_pins {groups} {
  set count 0
  foreach group $groups {
    incr count [llength [pins_of $group]]
  }
  return $count
}

set centre_track [expr {round(($die_width / 2 - $track_offset) / $track_pitch)}]
set side_tracks [expr {$centre_track - round(2.0 / $track_pitch)}]
set widest [expr {max([count_pins $west_groups] + $group_gap * [llength $west_groups], \
  [count_pins $east_groups] + $group_gap * [llength $east_groups])}]
set pin_step [expr {max(2, $side_tracks / $widest)}]
puts "pins: one every $pin_step tracks"

proc place_side {groups direction} {
  set track [expr {$::centre_track + $direction * $::group_gap}]
  foreach group $groups {
    set names [pins_of $group]
    if {$direction < 0} {
      set names [lreverse $names]
    }
    foreach name $names {
      set x [expr {$::track_offset + $track * $::track_pitch}]
      place_pin -pin_name $name -layer $::pin_layer -location [list $x $::die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
      incr track [expr {$direction * $::pin_step}]
    }
    incr track [expr {$direction * $::group_gap * $::pin_step}]
  }
}

place_pin -pin_name clk -layer $pin_layer \
  -location [list [expr {$track_offset + $centre_track * $track_pitch}] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_side $west_groups -1
place_side $east_groups 1

# SCAN FLOPS
scan_swap_flops scan_en

# SLICE COLUMNS
source $flow_dir/common/slices.tcl
# The stage-1 product packs five partial products, at weights 0, 7, 13, 19 and 25.
set slice_fields {product_stage1 {{0 37 0} {38 74 7} {75 111 13} {112 148 19} {149 185 25}}}

# The multipliers, each followed by the accumulator of the same index, share the two lower
# bands, and the staging registers take the upper one.
set multipliers {}
foreach inst [$block getInsts] {
  if {[regexp {(?:^|[./])u_mult(\d+)[./]} [$inst getName] -> index]} {
    lappend multipliers $index
  }
}
set multipliers [lsort -integer -unique $multipliers]
set per_band [expr {([llength $multipliers] + 1) / 2}]
set datapath_bands {{} {}}
foreach index $multipliers {
  set band [expr {[lsearch $multipliers $index] / $per_band}]
  lset datapath_bands $band [concat [lindex $datapath_bands $band] \
    [list "(g_mult$index\[./\])?u_mult$index\[./\].*" "u_acc$index\[./\]accumulator"]]
}
set slice_bands [list {0.70 {{u_stage[./].*}}} \
  [list 0.36 [lindex $datapath_bands 0]] [list 0.03 [lindex $datapath_bands 1]]]
place_slices $slice_bands $slice_fields $results/slices.tsv

save_stage 1_floorplan
