source [file join [file dirname [file dirname [file normalize [info script]]]] common scan.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set damage $::env(DAMAGE)

proc slice_registers {count} {
  set map [open $::env(SLICE_MAP)]
  gets $map
  set names {}
  while {[llength $names] < $count && [gets $map line] >= 0} {
    lappend names [lindex [split $line \t] 0]
  }
  close $map
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

proc first_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc scan_head {index} {
  foreach iterm [[[ord::get_db_block] findNet scan_in\[$index\]] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "scan_in\[$index\] drives no scan input"
}

switch $damage {
  slice_shift {
    set inst [lindex [slice_registers 1] 0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $dbu}] $y
  }
  slice_order {
    lassign [slice_registers 2] low high
    lassign [$low getLocation] x0 y0
    lassign [$high getLocation] x1 y1
    $low setPlacementStatus PLACED
    $high setPlacementStatus PLACED
    $low setLocation $x1 $y1
    $high setLocation $x0 $y0
  }
  pin_side {
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 0 0 $width [expr {$dbu / 4}]
  }
  pin_layer {
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] {*}$rect
  }
  utilization {
    # A floorplan copy with 3% of the core added in decap cells, read by the check as its DEF
    set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
    set core [$block getCoreArea]
    set extra [expr {int(0.03 * [$core getDX] * [$core getDY] / ([$master getWidth] * [$master getHeight]))}]
    for {set i 0} {$i < $extra} {incr i} {
      set inst [odb::dbInst_create $block $master damage_fill_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    write_def [file rootname $::env(DAMAGED_DB)].def
  }
  scan_length {
    # Join chains 0 to 2 into one: each chain's tail drives the next chain's head.
    for {set index 1} {$index <= 2} {incr index} {
      set head [scan_head $index]
      set previous [expr {$index - 1}]
      set out_buffer [$block findInst scan_out_buffer_$previous]
      $head connect [[$out_buffer findITerm A] getNet]
    }
  }
  scan_clock {
    # A ring_clk flop takes its scan input from the tail of a clk chain.
    set clk_chain [lindex $::env(DAMAGE_CHAINS) 0]
    set tail [[[$block findInst scan_out_buffer_$clk_chain] findITerm A] getNet]
    set ring_flop [lindex [dict get [scan_flops_by_clock] ring_clk] 0]
    [$ring_flop findITerm SI] connect $tail
  }
  scan_enable {
    # Every scan enable pin hangs on the port, as if no tree had been built.
    set port_net [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
      set enable [$inst findITerm SE]
      if {$enable ne "NULL"} {
        $enable connect $port_net
      }
    }
  }
  keep_out {
    set macro [first_macro *]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[string match CORE [[$inst getMaster] getType]]} {
        $inst setLocation [$box xMax] [$box yMin]
        break
      }
    }
  }
  channel_width {
    set tile [[ord::get_db_block] findInst u_tile1]
    set box [$tile getBBox]
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {[$box xMin] + round(12.0 * $dbu)}] [$box yMin]
    $tile setPlacementStatus FIRM
  }
  macro_orient {
    set macro [first_macro u_tile*]
    $macro setPlacementStatus PLACED
    $macro setOrient [expr {[$macro getOrient] eq "R0" ? "MX" : "R0"}]
    $macro setPlacementStatus FIRM
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(DAMAGED_DB)
puts "damaged: $damage"
