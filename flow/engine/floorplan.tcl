source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# OUTLINE
# The outline is fixed at the one of the RTL freeze. Its width is the four tiles, two
# channels and the feeder column, and its height the two tile rows and the spine.
# Tile origins sit on 0.432 um in x, a common multiple of the site and of the M5 track
# pitch, so that the tiles' M5 pins stay on the engine's tracks.
set die_width 451.008
set die_height 283.230
set tile_grid 0.432
set row_height 0.270
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Utilization at the start counts the cells with their scan flops and the macro and tile
# outlines.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_(.*)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign [master_size peacock_tile] tile_width tile_height
set channel 8.64
set feeder_width [expr {$core_width - 4 * $tile_width - 2 * $channel}]
lassign [master_size fakeram_256x128] land_width land_height
if {$feeder_width < 4 * $land_width + 28} {
  error [format "feeder column of %.1f um cannot hold the landing banks" $feeder_width]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.2f:1), feeder %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $feeder_width \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set left $margin
set right [expr {$margin + $core_width}]
set bottom $margin
set top [expr {$margin + $core_height}]

# TILES
# Two rows of four face the spine: the south row at R0 with its pins on the north edge,
# the north row mirrored.
set tile_x [list [expr {$tile_grid * ceil($left / $tile_grid - 1e-9)}] \
  [snap [expr {$left + $tile_width + $channel}] $tile_grid] \
  [snap [expr {$right - 2 * $tile_width - $channel}] $tile_grid] \
  [snap [expr {$right - $tile_width}] $tile_grid]]
set north_y [snap [expr {$top - $tile_height}] $row_height]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tile_x $column]
  place_macro -macro_name u_tile$column -location [list $x $bottom] -orientation R0
  place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $north_y] -orientation MX
}
set feeder_west [expr {[lindex $tile_x 1] + $tile_width}]
set feeder_east [lindex $tile_x 2]

# REGISTER FILES
# Each tile's two files stand in the spine in front of its pin edge, RF_A at the west end
# and RF_B at the east end, with their pins turned towards the middle of the tile.
lassign [master_size fakeregfile_128x64] file_width file_height
set file_gap 4.32
set south_file_y [snap [expr {$bottom + $tile_height + $file_gap}] 0.048]
set north_file_y [snap [expr {$north_y - $file_gap - $file_height}] 0.048]
for {set tile 0} {$tile < 8} {incr tile} {
  set x [lindex $tile_x [expr {$tile % 4}]]
  set south [expr {$tile < 4}]
  set y [expr {$south ? $south_file_y : $north_file_y}]
  place_macro -macro_name [macro_named u_rfa$tile.*] -location [list [snap [expr {$x + 2}] 0.054] $y] \
    -orientation [expr {$south ? "MY" : "R180"}]
  place_macro -macro_name [macro_named u_rfb$tile.*] \
    -location [list [snap [expr {$x + $tile_width - 2 - $file_width}] 0.054] $y] \
    -orientation [expr {$south ? "R0" : "MX"}]
}

# LANDING BANKS
# Bank A stands above the stream input strip at the south edge and bank B flush with the
# north edge. In each bank two pairs of macros face a logic channel between them.
set strip 15.12
set bank_channel 14.04
set bank_margin [expr {($feeder_width - 4 * $land_width - 2 * $bank_channel) / 3}]
set bank_a_y [snap [expr {$bottom + $strip}] 0.048]
set bank_b_y [snap [expr {$top - $land_height}] 0.048]
set pair_x [list [expr {$feeder_west + $bank_margin}] \
  [expr {$feeder_west + 2 * $bank_margin + 2 * $land_width + $bank_channel}]]
foreach {bank y} [list 0 $bank_a_y 4 $bank_b_y] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [lindex $pair_x $pair]
    set first [expr {$bank + 2 * $pair}]
    place_macro -macro_name [macro_named u_land$first.*] -location [list [snap $x 0.054] $y] -orientation MY
    place_macro -macro_name [macro_named u_land[expr {$first + 1}].*] \
      -location [list [snap [expr {$x + $land_width + $bank_channel}] 0.054] $y] -orientation R0
  }
}

# EQUALITY TABLES
# Both tables stand back to back at the centre of the feeder column, where the weight
# broadcast starts, with their pins facing east and west.
lassign [master_size fakeram7_256x32] table_width table_height
set centre_x [expr {($feeder_west + $feeder_east) / 2}]
set table_y [snap [expr {($bottom + $top - $table_height) / 2}] 0.048]
place_macro -macro_name [macro_named u_eq_row.*] \
  -location [list [snap [expr {$centre_x - $table_width - 0.54}] 0.054] $table_y] -orientation R0
place_macro -macro_name [macro_named u_eq_col.*] \
  -location [list [snap [expr {$centre_x + 0.54}] 0.054] $table_y] -orientation MY

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short row pieces between macros get no tap from tapcell, so each gets one at its start.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered && [$box getDX] >= [$tap_master getWidth]} {
    set tap [odb::dbInst_create $block $tap_master short_row_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $added added in short rows"

# PINS
# The stream, clk, rst_n and scan_en enter in the feeder column on the south edge, the
# challenge and round ports on the east edge beside the adder tree, the ring ports on the
# west edge beside the ring master, and the scan chains on both edges of the feeder
# column.
set spine_low [expr {$bottom + $tile_height}]
set spine_high $north_y
place_pin -pin_name clk -layer M5 -location [list [snap $centre_x 0.048] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$feeder_west + 2}] [expr {$feeder_east - 2}]] \
  -pin_names [concat [get_ports s_axis_*] [get_ports rst_n] [get_ports scan_en]]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $spine_low $spine_high] \
  -pin_names [concat [get_ports chal_*] [get_ports round_*]]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_low $spine_high] \
  -pin_names [get_ports ring_*]

# The tiles' chains pass straight from these pins to the tiles, so each column's chains
# take the end of the span nearest to it, the south row's on the south edge and the north
# row's on the north edge. The engine's own chains take the middle of the north edge.
proc chain_ports {first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return [get_ports $ports]
}
set scan_span [expr {($feeder_east - $feeder_west - 4) / 5}]
for {set slot 0} {$slot < 5} {incr slot} {
  set low [expr {$feeder_west + 2 + $slot * $scan_span}]
  set span [format "%.3f-%.3f" $low [expr {$low + $scan_span}]]
  if {$slot == 2} {
    set_io_pin_constraint -region top:$span -pin_names [chain_ports 80 96]
    continue
  }
  set column [expr {$slot < 2 ? $slot : $slot - 1}]
  foreach tile [list $column [expr {$column + 4}]] edge {bottom top} {
    set_io_pin_constraint -region $edge:$span -pin_names [chain_ports [expr {10 * $tile}] [expr {10 * $tile + 9}]]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
scan_swap_flops scan_en

# PLACEMENT REGIONS
# Registers are held to the part of the spine that their data flow asks for, and the
# logic between them is left free. Regions are made after the scan swap, because the
# swap rebuilds every flop.
set file_top [expr {$south_file_y + $file_height}]
set middle_low [expr {$file_top + 0.5}]
set middle_high [expr {$north_file_y - 0.5}]
set middle [expr {($middle_low + $middle_high) / 2}]
set region_rules {}

# Adder tree: each column sum in front of its two tiles' sum pins, each column pair
# between its columns, the total with the round sequencer at the east end. The buses
# are flattened, lane major, so a column's bits are picked by index.
proc index_pattern {prefix stride offset width} {
  set indices {}
  foreach lane {0 1 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend indices [expr {$stride * $lane + $offset + $bit}]
    }
  }
  return [format {^%s\[(%s)\]} $prefix [join $indices |]]
}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tile_x $column]
  lappend region_rules adder_spine$column \
    [list [expr {$x + 34}] [expr {$middle - 18}] [expr {$x + 64}] [expr {$middle + 18}]] \
    [index_pattern {u_adder_tree\.spine_sum} 124 [expr {31 * $column}] 31]
}
for {set half 0} {$half < 2} {incr half} {
  set west [lindex $tile_x [expr {2 * $half}]]
  set east [lindex $tile_x [expr {2 * $half + 1}]]
  lappend region_rules adder_pair$half \
    [list [expr {$west + 64}] [expr {$middle - 18}] [expr {$east + 34}] [expr {$middle + 18}]] \
    [index_pattern {u_adder_tree\.column_raw} 64 [expr {32 * $half}] 32]
}
set east_end [list [expr {[lindex $tile_x 3] + 64}] $middle_low $right $middle_high]
lappend region_rules east_end $east_end {^u_adder_tree\.total_}
lappend region_rules east_end $east_end {^u_round_sequencer\.(?!cmd_valid)}

# Ring master at the west end
lappend region_rules west_end [list $left $middle_low [expr {$left + 34}] $middle_high] {^u_ring_master\.}

# Lane staging in front of each tile's operand pins, the weight broadcast of each lane
# group between its two tiles.
for {set tile 0} {$tile < 8} {incr tile} {
  set x [lindex $tile_x [expr {$tile % 4}]]
  if {$tile < 4} {
    set box [list [expr {$x + 28}] [expr {$spine_low + 1}] [expr {$x + 46}] [expr {$spine_low + 36}]]
  } else {
    set box [list [expr {$x + 28}] [expr {$spine_high - 36}] [expr {$x + 46}] [expr {$spine_high - 1}]]
  }
  set group [expr {$tile / 2}]
  set lanes [expr {2 * ($tile % 2)}]
  lappend region_rules staging$tile $box \
    [format {^u_feeder\.gen_stage\[%d\]\.gen_lane\[(%d|%d)\]\.word} $group $lanes [expr {$lanes + 1}]]
}
for {set group 0} {$group < 4} {incr group} {
  set west [lindex $tile_x [expr {2 * ($group % 2)}]]
  set east [lindex $tile_x [expr {2 * ($group % 2) + 1}]]
  if {$group < 2} {
    set box [list [expr {$west + 46}] $middle_low [expr {$east + 40}] [expr {$middle_low + 8}]]
  } else {
    set box [list [expr {$west + 46}] [expr {$middle_high - 8}] [expr {$east + 40}] $middle_high]
  }
  set bits {}
  for {set bit 0} {$bit < 31} {incr bit} {
    lappend bits [expr {31 * $group + $bit}]
  }
  lappend region_rules broadcast$group $box [format {^u_eq_broadcast\.bc_group\[(%s)\]} [join $bits |]]
}

# Stream port registers and the clk reset synchronizer in the south band. The rest of
# the feeder, the table access and the job control find the feeder column by their
# macros, and a region there only piled them against its walls.
set south_band [list $feeder_west $bottom $feeder_east [expr {$bottom + $strip}]]
lappend region_rules south_band $south_band {^u_feeder\.(tdata_q|tvalid_q|tlast_q|tready_q)}
lappend region_rules south_band $south_band {^u_reset_sync\.}

set regions [dict create]
foreach {name box pattern} $region_rules {
  if {![dict exists $regions $name]} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    dict set regions $name [odb::dbGroup_create $region $name]
  }
}
set assigned [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region box pattern} $region_rules {
    if {[regexp $pattern $name]} {
      [dict get $regions $region] addInst $inst
      dict incr assigned $region
      break
    }
  }
}
dict for {region count} $assigned {
  puts "region $region: $count registers"
}

save_stage 1_floorplan
