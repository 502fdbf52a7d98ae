read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set damage $::env(DAMAGE)

# The first NAND2 of the first cluster takes the damage.
set plan [odb::dbStringProperty_find $block spare_plan]
if {$plan eq "NULL"} {
  error "spare damage: no spare plan in the database"
}
set cluster [lindex [$plan getValue] 0]
set spare [$block findInst spare_${cluster}_NAND2x1_0]
if {$spare eq "NULL"} {
  error "spare damage: no spare_${cluster}_NAND2x1_0"
}
set tie_net [$block findNet spare_${cluster}_low]

# The spare's hold must go first, since odb refuses to edit a dont_touch cell or net.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

switch $damage {
  removed {
    odb::dbInst_destroy $spare
  }
  resized {
    $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
  }
  moved {
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + 20 * $dbu}] $y
  }
  used {
    # Input A joins the output net of the nearest logic cell.
    lassign [$spare getLocation] x y
    set best {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] cx cy
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [$output getNet]]
      }
    }
    set input [$spare findITerm A]
    $input disconnect
    $input connect [lindex $best 1]
    puts "spare damage: [$spare getName]/A on [[lindex $best 1] getName]"
  }
  default {
    error "spare damage: unknown damage $damage"
  }
}
if {$damage ne "removed"} {
  $spare setDoNotTouch 1
}
$tie_net setDoNotTouch 1
write_db $::env(DAMAGED_DB)
