source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place_detail
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every input gets a buffer ahead of its logic, which sign-off asks of each
# switching port; the outputs are driven by their registers.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Mean rising arrival at the slow corner, midway between early and late, in ps.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "clock tree: no rising clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# Puts buffers between a branch's root and the net that feeds it until the mean arrival
# at its pins reaches the target. A pad that would take the branch past its ceiling is
# taken out again, because one pad step is larger than the target's tolerance.
proc pad_branch {root pins target master {ceiling 1e9}} {
  set count 0
  set last_pad ""
  set last_arrival 0.0
  while {1} {
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    if {$last_pad ne "" && $arrival > $ceiling} {
      set input [[$last_pad findITerm A] getNet]
      set pad_net [output_net $last_pad]
      [$root findITerm A] connect $input
      odb::dbInst_destroy $last_pad
      odb::dbNet_destroy $pad_net
      incr count -1
      estimate_parasitics -placement
      puts [format "clock tree: [$root getName] pad %d would reach %.1f ps, over the ceiling of %.1f ps" \
        $count $arrival $ceiling]
      set arrival $last_arrival
      break
    }
    if {$arrival >= $target - 8 || $count >= 16} {
      break
    }
    set input [[$root findITerm A] getNet]
    lassign [$root getLocation] x y
    set last_pad [clock_buffer [$root getName]_pad$count $master $input [expr {$x - 2000}] $y]
    set last_arrival $arrival
    [$root findITerm A] connect [output_net $last_pad]
    incr count
  }
  puts [format "clock tree: [$root getName] reaches %.1f ps against %.1f ps after %d pad buffers" \
    $arrival $target $count]
  return $arrival
}

# MACRO CLOCK PINS
# The tiles come off clk before the tree, because the tree builder would give them a
# macro tree of their own, and they get the trunk. Every SRAM clock pin sits behind a
# clock gate of its own, which is found through its output and also comes off clk, so
# that the gates feed only the SRAM branches and stay out of the register tree.
set tile_pins [dict create]
set file_gates {}
set table_gates {}
set gate_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "peacock_tile"} {
    dict set tile_pins [$inst getName] $iterm
    continue
  }
  if {[$master isBlock]} {
    error "clock tree: [$inst getName] takes clk with no clock gate"
  }
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set loads {}
  set macro_loads {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    lappend loads $load
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_loads $load
    }
  }
  if {[llength $macro_loads] == 0} {
    continue
  }
  if {[llength $loads] != 1} {
    error "clock tree: gate [$inst getName] drives [llength $loads] pins, not one SRAM clock pin"
  }
  set pin [lindex $macro_loads 0]
  dict set gate_pins $inst $pin
  if {[[[$pin getInst] getMaster] getName] eq "fakeregfile_128x64"} {
    lappend file_gates $iterm
  } else {
    lappend table_gates $iterm
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    incr sram_count
  }
}
if {[llength $file_gates] != 32 || [llength $table_gates] != 10 || $sram_count != 26} {
  error "clock tree: [llength $file_gates] register-file and [llength $table_gates] other SRAM gates for $sram_count SRAMs"
}
foreach iterm [concat [dict values $tile_pins] $file_gates $table_gates] {
  $iterm disconnect
}
puts "clock tree: [dict size $tile_pins] tile pins, [llength $file_gates] register-file gates, [llength $table_gates] other SRAM gates"

# Each gate stands beside the macro pin that it drives, on the side away from the macro.
proc place_beside_pin {gate pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$pin getInst] getBBox]
  lassign [pin_centre $pin] pin_x pin_y
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set width [[$gate getMaster] getWidth]
  set x [expr {$side > 0 ? $pin_x + 3 * $dbu : $pin_x - 3 * $dbu - $width}]
  $gate setLocation [expr {round($x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
}
dict for {gate pin} $gate_pins {
  place_beside_pin $gate $pin
}

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every tenth register stands in for all of them in the mean.
set register_pins {}
set index 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match SDFH* [get_property [$pin instance] ref_name]] && [incr index] % 10 == 0} {
    lappend register_pins $pin
  }
}
set register_arrival [mean_arrival $register_pins]
puts [format "clock tree: clk registers, mean arrival %.1f ps" $register_arrival]

# TRUNK
# A balanced trunk runs from the clk pin up the feeder column to the spine, then west and
# east along it to a node in each tile column, which drives the two tiles' clock pins.
set column_x {}
set south_y {}
set north_y {}
for {set column 0} {$column < 4} {incr column} {
  lassign [pin_centre [dict get $tile_pins u_tile$column]] x y
  lassign [pin_centre [dict get $tile_pins u_tile[expr {$column + 4}]]] - y_north
  lappend column_x $x
  lappend south_y $y
  lappend north_y $y_north
}
set spine_y [expr {([lindex $south_y 0] + [lindex $north_y 0]) / 2}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_land0* [$inst getName]]} {
    set centre_y [expr {[[$inst getBBox] yMax] + 4 * $dbu}]
  }
}

set trunk_root [clock_buffer clk_trunk_root $trunk_buffer $clock_net $port_x [expr {[[$block getCoreArea] yMin] + 3 * $dbu}]]
set trunk_centre [clock_buffer clk_trunk_centre $trunk_buffer [output_net $trunk_root] $port_x $centre_y]
set column_nodes {}
foreach {side first} {west 0 east 2} {
  set half_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
  set leg [clock_buffer clk_trunk_${side}_leg $trunk_buffer [output_net $trunk_centre] \
    [expr {($port_x + $half_x) / 2}] [expr {($centre_y + $spine_y) / 2}]]
  set half [clock_buffer clk_trunk_${side} $trunk_buffer [output_net $leg] $half_x $spine_y]
  foreach column [list $first [expr {$first + 1}]] {
    set node [clock_buffer clk_trunk_column$column $trunk_buffer [output_net $half] [lindex $column_x $column] $spine_y]
    lappend column_nodes $node
    foreach tile [list $column [expr {$column + 4}]] pin_y [list [lindex $south_y $column] [lindex $north_y $column]] {
      set offset [expr {$tile < 4 ? 3 * $dbu : -3 * $dbu}]
      set driver [clock_buffer clk_trunk_tile$tile $trunk_buffer [output_net $node] [lindex $column_x $column] \
        [expr {$pin_y + $offset}]]
      [dict get $tile_pins u_tile$tile] connect [output_net $driver]
    }
  }
}

# REGISTER FILES
# Each column node also feeds the gates of its two tiles' register files, so their clock
# pins run ahead of the tiles' registers by about the tiles' own tree, less the gate.
# The gate stands where the file's buffer stood, which keeps the advance of release 1.1
# but for the gate's delay over the buffer's.
foreach iterm $file_gates {
  set gate [$iterm getInst]
  set file [[dict get $gate_pins $gate] getInst]
  if {![regexp {^u_rf[ab]([0-7])\.} [$file getName] -> tile]} {
    error "clock tree: [$file getName] belongs to no tile"
  }
  $iterm connect [output_net [lindex $column_nodes [expr {$tile % 4}]]]
}

# The trunk is padded at its root to reach the tile pins within the window that puts the
# tiles' registers beside the engine's own.
set tile_clock_pins [lmap tile {0 1 2 3 4 5 6 7} {get_pins u_tile$tile/clk}]
set trunk_target [expr {min($trunk_latency_max, max($trunk_latency_min, $register_arrival - $tile_tree_latency))}]
set trunk_arrival [pad_branch $trunk_root $tile_clock_pins $trunk_target $pad_buffer \
  [expr {$trunk_latency_max - $trunk_route_growth}]]

# Where the register tree is shorter than the trunk and the tiles' trees, its root is
# padded in the same way. The trunk's own pad buffers stand on clk beside it.
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^clk_trunk_root(_pad[0-9]+)?$} [[$iterm getInst] getName]]} {
    lappend register_roots [$iterm getInst]
  }
}
if {[llength $register_roots] != 1} {
  error "clock tree: clk feeds [llength $register_roots] register tree roots"
}
set register_arrival [pad_branch [lindex $register_roots 0] $register_pins \
  [expr {$trunk_arrival + $tile_tree_latency}] $pad_buffer]

# LANDING AND TABLE SRAMS
# Their gates take a tree of their own, padded so that the macro pins behind the gates
# run ahead of the engine's registers by the advance that hold into the macros needs.
set table_net [odb::dbNet_create $block sram_clock]
$table_net setSigType CLOCK
set table_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] sram_clock_root]
[$table_root findITerm A] connect $clock_net
[$table_root findITerm Y] connect $table_net
$table_root setLocation [expr {round($port_x)}] [expr {round($centre_y)}]
$table_root setPlacementStatus PLACED
foreach iterm $table_gates {
  $iterm connect $table_net
}
clock_tree_synthesis -clk_nets sram_clock -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
set table_pins [lmap iterm $table_gates {dict get $gate_pins [$iterm getInst]}]
set table_clock_pins [lmap iterm $table_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
# The branch may come out short of its target but never past it: a pad that overshot it
# by 12 ps, on a register tree that had overshot its own by 13 ps, left the landing
# SRAMs 41 ps ahead of their drivers at FF, under the 45 ps that hold into them needs.
set table_target [expr {$register_arrival - $sram_advance}]
set table_arrival [pad_branch $table_root $table_clock_pins $table_target $pad_buffer $table_target]

# The SRAM gates keep their cell and place through the repairs below.
dict for {gate pin} $gate_pins {
  set_dont_touch [get_cells [$gate getName]]
  set_dont_touch [get_nets [[$pin getNet] getName]]
}

# The trunk and the SRAM branches are kept as built by the repairs below.
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk_|sram_clock_root|.*_pad[0-9]+$)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[output_net $inst] getName]]
  }
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree marked as built and its wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
align_output_budgets {estimate_parasitics -placement}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
long_net_trees
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "clock tree: registers %.1f ps, tile pins %.1f ps, SRAMs %.1f ps at ss" \
  [mean_arrival $register_pins] [mean_arrival $tile_clock_pins] [mean_arrival $table_clock_pins]]
save_stage 5_clock
report_stage 5_clock
