set design peacock_engine
set tile_views $::env(TILE_VIEWS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_macros [expr {[info exists ::env(ASAP7_KIT)] ? $::env(ASAP7_KIT) : "$::env(FLOW_HOME)/platforms/asap7"}]
set sram_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs [concat [lmap sram $sram_masters {string cat $kit_macros/lef/$sram.lef}] [list $tile_views/peacock_tile.lef]]
set macro_libs [lmap sram $sram_masters {string cat $kit_macros/lib/NLDM/$sram.lib}]
source $flow_dir/common/kit.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/engine/scan_order.tcl

# The tile's timing view is per corner, so it is read into each corner on its own.
foreach corner $corners {
  read_liberty -corner $corner $tile_views/peacock_tile_$corner.lib
}

set_thread_count 4

# LAYERS
# M8 and M9 carry power only.
set top_layer M7
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set supply_pin_layer M9
set supply_top_layer M9

# LONG WIRES
set long_net_span 150
set long_net_layers M6-M7
set long_net_stub_span 10
set long_net_tree_sinks 8

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc long_net_rule {} {
  set long_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[net_span $net] >= $::long_net_span} {
      lappend long_nets [$net getName]
    }
  }
  puts "long wires: [llength $long_nets] nets of $::long_net_span um or more on $::long_net_layers"
  set_net_routing -layers $::long_net_layers [get_nets $long_nets]
}

# Repair rebuilds the buffering of long nets, and the nets of a rebuilt chain take no
# layers from the net that it replaced. The scan ports' chains run from the feeder's span
# to the tiles at the corners, 150 to 300 um, and lost the rule that way, so after each
# repair it is laid again on every net of a scan port's buffer tree. Holding every long
# tree so crowded M6 and M7 past what the router could clear. A short last net of such a
# tree is left free, so that the router is not held to M6 and M7 for a pin access alone.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc tree_nets {net} {
  set nets [list $net]
  set ends {}
  set ports {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend ends [$inst getLocation]
      }
    }
    foreach bterm [$current getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [$box xMin] [$box yMin]]
      lappend ports [$bterm getName]
    }
  }
  return [list $nets $ends $ports]
}

proc long_net_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  set freed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set root ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
    # The buffer after an engine chain's last flop starts a tree of its own, since the
    # flop's output also feeds its logic.
    if {$root ne "" && [is_buffer $root] && ![string match scan_out_buffer_* [$root getName]]} {
      continue
    }
    lassign [tree_nets $net] nets ends ports
    if {[llength $nets] == 1 || [llength $ends] > $::long_net_tree_sinks
        || ![llength [lsearch -all -regexp $ports {^scan_(in|out)\[}]]} {
      continue
    }
    set xs {}
    set ys {}
    if {$root ne ""} {
      lassign [$root getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach end $ends {
      lappend xs [lindex $end 0]
      lappend ys [lindex $end 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$span < $::long_net_span} {
      continue
    }
    foreach member $nets {
      set leaf 1
      foreach iterm [$member getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set leaf 0
        }
      }
      if {$leaf && [net_span $member] < $::long_net_stub_span} {
        lappend freed [$member getName]
      } else {
        lappend held [$member getName]
      }
    }
  }
  if {[llength $held]} {
    set_net_routing -layers $::long_net_layers [get_nets $held]
  }
  if {[llength $freed]} {
    set_net_routing -reset [get_nets $freed]
  }
  puts "long wires: [llength $held] nets of scan port trees of $::long_net_span um or more on $::long_net_layers,\
 [llength $freed] short last nets left free"
}

# CLOCK TREE
# Times in ps. The tile's own tree is the mean register latency of the routed tile at SS,
# and the trunk is aimed so that the tiles' registers fall beside the engine's. The SRAM
# advance is counted from the mean register arrival. It gives about 100 ps from the
# earliest driving register at SS, and so 45 ps or more at FF. The trunk takes SLVT
# buffers, because seven levels of LVT ones reach the tile pins only after 250 ps.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40
set trunk_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx4_ASAP7_75t_L
set trunk_latency_min 200
set trunk_latency_max 245
# The trunk reads about 9 ps later routed and extracted than on the placement's estimate.
set trunk_route_growth 15
set tile_tree_latency 189
set sram_advance 130
set sram_advance_least 45
set clock_insertion_limit 595
set clock_skew_limit 100

# The SRAMs' Liberty allows 0.227 ns of transition at a clock pin.
set sram_clock_slew_limit 227

# TIMING TARGETS
set setup_margin 10
set hold_margin 10
set route_least_slack -50

# The engine's timer sees the tiles as views, so its outputs count from the mean arrival
# of the engine's own registers, most of them behind gates. In flat timing the tiles'
# 22,000 registers set the mean, which the layouts at 909 ps put 19 to 36 ps earlier at
# SS, and the scan outputs missed by that. The flow times its clk outputs against budgets
# 40 ps larger. The earlier mean also takes hold margin from the inputs, about half as
# much at FF, where a stream input's hold read -0.02 ps flat against +10 ps in the flow,
# so the flow lowers their minimum delays by 20 ps.
set output_guards [dict create clk 40]
set input_hold_guards [dict create clk 20]

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# FLOORPLAN TARGETS
set utilization_target 0.52
set utilization_limit 0.65
set macro_halo 1.08
set centred_pins {}
set macro_orients {
  u_tile0 R0 u_tile1 R0 u_tile2 R0 u_tile3 R0
  u_tile4 MX u_tile5 MX u_tile6 MX u_tile7 MX
  u_rfa0.* MY u_rfa1.* MY u_rfa2.* MY u_rfa3.* MY
  u_rfb0.* R0 u_rfb1.* R0 u_rfb2.* R0 u_rfb3.* R0
  u_rfa4.* R180 u_rfa5.* R180 u_rfa6.* R180 u_rfa7.* R180
  u_rfb4.* MX u_rfb5.* MX u_rfb6.* MX u_rfb7.* MX
  u_land0.* MY u_land1.* R0 u_land2.* MY u_land3.* R0
  u_land4.* MY u_land5.* R0 u_land6.* MY u_land7.* R0
  u_eq_row.* R0 u_eq_col.* MY
}

# SCAN
set scan_chains {clk {80 81 82 83 84 85 86 87 88 89 90 91 92 93 94 95} ring_clk {96}}
set scan_max_length 400
set sync_first_stage {_sync\.stage\\?\[0\\?\]}

# PIN SIDES
# The stream pins stand between the two middle tiles of the south row.
proc feeder_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[[$block findInst u_tile1] getBBox] xMax]
  set east [[[$block findInst u_tile2] getBBox] xMin]
  return [list [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
}
set pin_sides {
  {s_axis_* south feeder_span} {clk south feeder_span} {rst_n south feeder_span}
  {chal_* east} {round_* east}
  {ring_* west} {scan_en south feeder_span}
  {{scan_*\[[0-9]\]} south feeder_span} {{scan_*\[[0-3][0-9]\]} south feeder_span} {scan_* north feeder_span}
}

# SPARES
# One cluster a 50 um square of the core that holds 500 or more of the engine's own cells
# after global placement. The scan flop is dont_use outside the scan swap, so the spare
# flip-flops are DFFHQNx1, which synthesis maps to and which stay off the chains.
set spare_square 50
set spare_least 500
set spare_kinds {
  NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2 DFFHQNx1_ASAP7_75t_L 2
}

# A square whose centre falls on a macro or its halo takes its cluster to the logic cell
# nearest the centre, often at a macro's edge, where legalization moved spares up to 10 um.
set spare_move_limit 15
