read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set damage $::env(DAMAGE)

proc first_inst {test} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[apply [list inst $test] $inst]} {
      return $inst
    }
  }
  error "no instance for damage $::damage"
}

proc move_macro {macro x y} {
  $macro setPlacementStatus PLACED
  $macro setLocation $x $y
  $macro setPlacementStatus LOCKED
}

switch $damage {
  sdc_port {
    # The damage is in the SDC copy alone.
  }
  supply_pin {
    [[$block findInst scan_enable_root] findITerm VDD] disconnect
  }
  unclocked {
    # The flop's clock pin moves to a net of its own that nothing drives.
    set flop [first_inst {string match SDFH* [[$inst getMaster] getName]}]
    [$flop findITerm CLK] connect [odb::dbNet_create $block damage_floating_clock]
  }
  macro_core {
    set die [$block getDieArea]
    move_macro [$block findInst u_tile0] [$die xMin] [$die yMin]
  }
  macro_overlap {
    set tile [$block findInst u_tile0]
    set file [first_inst {string match u_rfa0.* [$inst getName]}]
    move_macro $file [[$tile getBBox] xMin] [[$tile getBBox] yMin]
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(DAMAGED_DB)
puts "damaged: $damage"
